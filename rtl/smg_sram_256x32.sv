// ----------------------------------------------------------------------------
// smg_sram_256x32.sv  Registered wrapper of the 1-kbyte 1RW1R macro
// ----------------------------------------------------------------------------

module smg_sram_256x32 (
  input  logic        clk,

  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [7:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [7:0]  addr1_q;

  logic [3:0]  wmask0_pin;
  logic [7:0]  addr0_pin;
  logic [7:0]  addr1_pin;
  logic [31:0] dout0;
  logic [31:0] dout1;

  logic        read0_due;
  logic        read1_due;

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    csb0_q   <= ~p0_en;
    web0_q   <= ~p0_we;
    wmask0_q <= {4{p0_we}};
    addr0_q  <= p0_addr;
    din0_q   <= p0_wdata;
    csb1_q   <= ~p1_en;
    addr1_q  <= p1_addr;
  end

  // ---------------------------------------------------------------------------
  // Pin drivers
  // ---------------------------------------------------------------------------
  smg_pin_driver #(.WIDTH(4)) u_wmask0_drive (
    .value (wmask0_q),
    .pin   (wmask0_pin)
  );

  smg_pin_driver #(.WIDTH(8)) u_addr0_drive (
    .value (addr0_q),
    .pin   (addr0_pin)
  );

  smg_pin_driver #(.WIDTH(8)) u_addr1_drive (
    .value (addr1_q),
    .pin   (addr1_pin)
  );

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0_q),
    .web0   (web0_q),
    .wmask0 (wmask0_pin),
    .addr0  (addr0_pin),
    .din0   (din0_q),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1_q),
    .addr1  (addr1_pin),
    .dout1  (dout1)
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------
  // dout settles after the falling edge of the macro cycle, so the capture
  // flop loads on the following rising edge and only when a read was issued.
  always_ff @(posedge clk) begin
    read0_due <= ~csb0_q & web0_q;
    read1_due <= ~csb1_q;
  end

  always_ff @(posedge clk) begin
    if (read0_due) begin
      p0_rdata <= dout0;
    end
    if (read1_due) begin
      p1_rdata <= dout1;
    end
  end

endmodule
