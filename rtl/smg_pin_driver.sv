// ----------------------------------------------------------------------------
// smg_pin_driver.sv  Inverter pairs driving SRAM address and mask pins
// ----------------------------------------------------------------------------

module smg_pin_driver #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] pin
);

  logic [WIDTH-1:0] value_n;

  // The macro Liberty limits these pins to a 0.04 ns slew, so every pin gets
  // its own clkinv_2 and clkinv_8. Two inversions keep the flop at the true value.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sky130_fd_sc_hd__clkinv_2 u_first (
      .A (value[i]),
      .Y (value_n[i])
    );

    sky130_fd_sc_hd__clkinv_8 u_second (
      .A (value_n[i]),
      .Y (pin[i])
    );
  end

endmodule
