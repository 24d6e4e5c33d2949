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
  // its own clkinv_4 and clkinv_8. A clkinv_2 into the clkinv_8 input left
  // about 0.12 ns at its output, too slow an edge for the second stage. Two
  // inversions keep the flop at the true value.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sky130_fd_sc_hd__clkinv_4 u_first (
      .A (value[i]),
      .Y (value_n[i])
    );

    sky130_fd_sc_hd__clkinv_8 u_second (
      .A (value_n[i]),
      .Y (pin[i])
    );
  end

endmodule
