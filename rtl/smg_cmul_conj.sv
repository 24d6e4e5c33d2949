// ----------------------------------------------------------------------------
// smg_cmul_conj.sv  Two-stage conjugate complex multiplier
// ----------------------------------------------------------------------------

module smg_cmul_conj #(
  parameter bit ROUND = 1'b0
) (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [16:0] a_im_neg,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [32:0] p_re,
  output logic signed [32:0] p_im
);

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // Each product is split at bit 8 of b, because a full 16 x 16 product and
  // its final carry chain do not fit one cycle at the slow corner. The upper
  // byte of b is signed, the lower byte unsigned.
  logic signed [8:0]  b_re_low;
  logic signed [8:0]  b_im_low;
  logic signed [23:0] rr_high;
  logic signed [24:0] rr_low;
  logic signed [23:0] ii_high;
  logic signed [24:0] ii_low;
  logic signed [23:0] ri_high;
  logic signed [24:0] ri_low;
  logic signed [24:0] ir_high;
  logic signed [25:0] ir_low;

  assign b_re_low = signed'({1'b0, b_re[7:0]});
  assign b_im_low = signed'({1'b0, b_im[7:0]});

  always_ff @(posedge clk) begin
    rr_high <= a_re * signed'(b_re[15:8]);
    rr_low  <= a_re * b_re_low;
    ii_high <= a_im * signed'(b_im[15:8]);
    ii_low  <= a_im * b_im_low;
    ri_high <= a_re * signed'(b_im[15:8]);
    ri_low  <= a_re * b_im_low;
    ir_high <= a_im_neg * signed'(b_re[15:8]);
    ir_low  <= a_im_neg * b_re_low;
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------
  // With ROUND set, two of the four addends carry a low bit of 1, which adds
  // one to the sum after the shift, so the rounding costs no further adder.
  logic [33:0] rr_high_term;
  logic [33:0] rr_low_term;
  logic [33:0] ii_high_term;
  logic [33:0] ii_low_term;
  logic [33:0] ri_high_term;
  logic [33:0] ri_low_term;
  logic [33:0] ir_high_term;
  logic [33:0] ir_low_term;
  logic [33:0] sum_re;
  logic [33:0] sum_im;

  assign rr_high_term = {rr_high[23], rr_high, 8'd0, ROUND};
  assign rr_low_term  = {{8{rr_low[24]}}, rr_low, ROUND};
  assign ii_high_term = {ii_high[23], ii_high, 9'd0};
  assign ii_low_term  = {{8{ii_low[24]}}, ii_low, 1'b0};
  assign ri_high_term = {ri_high[23], ri_high, 8'd0, ROUND};
  assign ri_low_term  = {{8{ri_low[24]}}, ri_low, ROUND};
  assign ir_high_term = {ir_high, 9'd0};
  assign ir_low_term  = {{7{ir_low[25]}}, ir_low, 1'b0};

  assign sum_re = rr_high_term + rr_low_term + ii_high_term + ii_low_term;
  assign sum_im = ri_high_term + ri_low_term + ir_high_term + ir_low_term;

  always_ff @(posedge clk) begin
    p_re <= sum_re[33:1];
    p_im <= sum_im[33:1];
  end

endmodule
