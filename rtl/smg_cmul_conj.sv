// ----------------------------------------------------------------------------
// smg_cmul_conj.sv  Three-stage conjugate complex multiplier
// ----------------------------------------------------------------------------

module smg_cmul_conj #(
  parameter bit ROUND = 1'b0
) (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [32:0] p_re,
  output logic signed [32:0] p_im
);

  // ---------------------------------------------------------------------------
  // Byte products
  // ---------------------------------------------------------------------------
  // Both operands are split at bit 8, because a 16 x 8 product and its carry
  // chain do not fit one cycle at the slow corner. Lower bytes are unsigned,
  // upper bytes signed. The a_im x b_re products are subtracted in the sums,
  // so no operand is negated ahead of the multiplier.
  logic signed [8:0]  a_re_low;
  logic signed [8:0]  a_im_low;
  logic signed [8:0]  b_re_low;
  logic signed [8:0]  b_im_low;
  logic signed [7:0]  a_re_high;
  logic signed [7:0]  a_im_high;
  logic signed [7:0]  b_re_high;
  logic signed [7:0]  b_im_high;

  assign a_re_low   = signed'({1'b0, a_re[7:0]});
  assign a_im_low   = signed'({1'b0, a_im[7:0]});
  assign b_re_low   = signed'({1'b0, b_re[7:0]});
  assign b_im_low   = signed'({1'b0, b_im[7:0]});
  assign a_re_high  = a_re[15:8];
  assign a_im_high  = a_im[15:8];
  assign b_re_high  = b_re[15:8];
  assign b_im_high  = b_im[15:8];

  logic [15:0]        rr_ll;
  logic signed [15:0] rr_lh;
  logic signed [15:0] rr_hl;
  logic signed [15:0] rr_hh;
  logic [15:0]        ii_ll;
  logic signed [15:0] ii_lh;
  logic signed [15:0] ii_hl;
  logic signed [15:0] ii_hh;
  logic [15:0]        ri_ll;
  logic signed [15:0] ri_lh;
  logic signed [15:0] ri_hl;
  logic signed [15:0] ri_hh;
  logic [15:0]        ir_ll;
  logic signed [15:0] ir_lh;
  logic signed [15:0] ir_hl;
  logic signed [15:0] ir_hh;

  always_ff @(posedge clk) begin
    rr_ll <= a_re[7:0] * b_re[7:0];
    rr_lh <= a_re_low * b_re_high;
    rr_hl <= a_re_high * b_re_low;
    rr_hh <= a_re_high * b_re_high;
    ii_ll <= a_im[7:0] * b_im[7:0];
    ii_lh <= a_im_low * b_im_high;
    ii_hl <= a_im_high * b_im_low;
    ii_hh <= a_im_high * b_im_high;
    ri_ll <= a_re[7:0] * b_im[7:0];
    ri_lh <= a_re_low * b_im_high;
    ri_hl <= a_re_high * b_im_low;
    ri_hh <= a_re_high * b_im_high;
    ir_ll <= a_im[7:0] * b_re[7:0];
    ir_lh <= a_im_low * b_re_high;
    ir_hl <= a_im_high * b_re_low;
    ir_hh <= a_im_high * b_re_high;
  end

  // ---------------------------------------------------------------------------
  // Partial sums by weight
  // ---------------------------------------------------------------------------
  // With ROUND set, the low sum takes a carry-in of one, so p is the product
  // plus one and costs no further adder.
  logic [16:0]        re_low;
  logic signed [17:0] re_mid;
  logic signed [16:0] re_high;
  logic signed [17:0] im_low;
  logic signed [17:0] im_mid;
  logic signed [16:0] im_high;

  always_ff @(posedge clk) begin
    re_low  <= 17'(rr_ll) + 17'(ii_ll) + 17'(ROUND);
    re_mid  <= 18'(rr_lh) + 18'(rr_hl) + 18'(ii_lh) + 18'(ii_hl);
    re_high <= 17'(rr_hh) + 17'(ii_hh);
    im_low  <= 18'(ri_ll) - 18'(ir_ll) + 18'(ROUND);
    im_mid  <= 18'(ri_lh) + 18'(ri_hl) - 18'(ir_lh) - 18'(ir_hl);
    im_high <= 17'(ri_hh) - 17'(ir_hh);
  end

  // ---------------------------------------------------------------------------
  // Final sum
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    p_re <= (33'(re_high) <<< 16) + (33'(re_mid) <<< 8) + 33'(re_low);
    p_im <= (33'(im_high) <<< 16) + (33'(im_mid) <<< 8) + 33'(im_low);
  end

endmodule
