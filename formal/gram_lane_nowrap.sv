// ----------------------------------------------------------------------------
// gram_lane_nowrap.sv  Gram lane accumulator no-wrap properties
// ----------------------------------------------------------------------------

module smg_gram_lane_nowrap (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               accumulate,
  input  logic               select,
  input  logic               clear,
  input  logic signed [35:0] acc_re0,
  input  logic signed [35:0] acc_re1,
  input  logic signed [35:0] acc_im0,
  input  logic signed [35:0] acc_im1,
  input  logic signed [32:0] prod_re,
  input  logic signed [32:0] prod_im,
  input  logic signed [35:0] sum_re,
  input  logic signed [35:0] sum_im
);

  localparam logic signed [36:0] TERM_MAX = 37'sd1 <<< 30;

  // ---------------------------------------------------------------------------
  // Start in reset
  // ---------------------------------------------------------------------------
  // The lane's control flops have a synchronous reset and no initial value,
  // so the proof starts with rst_n low. Later resets are left free.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Terms since the last clear
  // ---------------------------------------------------------------------------
  logic [1:0] cleared = 2'b00;
  logic [5:0] count0  = 6'd0;
  logic [5:0] count1  = 6'd0;

  // The operand pipeline holds no defined operation before the first reset,
  // so counting starts once the reset has been applied.
  always_ff @(posedge clk) begin
    if (!started) begin
      cleared <= 2'b00;
    end else if (accumulate && clear) begin
      cleared[select] <= 1'b1;
    end
    if (started && accumulate && !select) begin
      count0 <= clear ? 6'd1 : count0 + 6'd1;
    end
    if (started && accumulate && select) begin
      count1 <= clear ? 6'd1 : count1 + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Exact sums
  // ---------------------------------------------------------------------------
  logic signed [36:0] term_re;
  logic signed [36:0] term_im;
  logic signed [36:0] base_re;
  logic signed [36:0] base_im;
  logic signed [36:0] exact_re;
  logic signed [36:0] exact_im;
  logic signed [36:0] bound0;
  logic signed [36:0] bound1;

  assign term_re  = 37'(signed'(prod_re[32:1]));
  assign term_im  = 37'(signed'(prod_im[32:1]));
  assign base_re  = clear ? 37'sd0 : (select ? 37'(acc_re1) : 37'(acc_re0));
  assign base_im  = clear ? 37'sd0 : (select ? 37'(acc_im1) : 37'(acc_im0));
  assign exact_re = base_re + term_re;
  assign exact_im = base_im + term_im;
  assign bound0   = 37'(count0) <<< 30;
  assign bound1   = 37'(count1) <<< 30;

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------
  // The proof has three parts, because the multipliers and the 36-bit sums
  // together are too slow for either engine. NOWRAP_PRODUCT proves that every
  // rounded product lies within 2^30. NOWRAP_COUNT proves that an accumulator
  // is cleared before its first term and takes at most 31 terms, which
  // depends on control alone. The default part cuts the multiplier out, takes
  // both results as assumptions and proves that the 36-bit sum equals the
  // exact sum, with bounds on the held values that make it inductive.
`ifdef NOWRAP_PRODUCT
  always_comb begin
    if (started && accumulate) begin
      product_bound_re : assert (term_re <= TERM_MAX && term_re >= -TERM_MAX);
      product_bound_im : assert (term_im <= TERM_MAX && term_im >= -TERM_MAX);
    end
  end
`elsif NOWRAP_COUNT
  always_comb begin
    if (started && accumulate) begin
      cleared_first : assert (clear || cleared[select]);
      term_count    : assert (clear || (select ? count1 : count0) <= 6'd30);
    end
    if (started && cleared[0]) begin
      count_range0  : assert (count0 >= 6'd1 && count0 <= 6'd31);
    end
    if (started && cleared[1]) begin
      count_range1  : assert (count1 >= 6'd1 && count1 <= 6'd31);
    end
  end
`else
  always_comb begin
    if (started && accumulate) begin
      product_bound_re : assume (term_re <= TERM_MAX && term_re >= -TERM_MAX);
      product_bound_im : assume (term_im <= TERM_MAX && term_im >= -TERM_MAX);
      cleared_first    : assume (clear || cleared[select]);
      term_count       : assume (clear || (select ? count1 : count0) <= 6'd30);
      no_wrap_re       : assert (37'(sum_re) == exact_re);
      no_wrap_im       : assert (37'(sum_im) == exact_im);
    end
    if (started && cleared[0]) begin
      count_range0     : assume (count0 >= 6'd1 && count0 <= 6'd31);
      acc_bound_re0    : assert (37'(acc_re0) <= bound0 && 37'(acc_re0) >= -bound0);
      acc_bound_im0    : assert (37'(acc_im0) <= bound0 && 37'(acc_im0) >= -bound0);
    end
    if (started && cleared[1]) begin
      count_range1     : assume (count1 >= 6'd1 && count1 <= 6'd31);
      acc_bound_re1    : assert (37'(acc_re1) <= bound1 && 37'(acc_re1) >= -bound1);
      acc_bound_im1    : assert (37'(acc_im1) <= bound1 && 37'(acc_im1) >= -bound1);
    end
  end
`endif

endmodule

bind smg_gram_lane smg_gram_lane_nowrap u_nowrap (
  .clk        (clk),
  .rst_n      (rst_n),
  .accumulate (sx_valid[3]),
  .select     (sx_sel[3]),
  .clear      (sx_clear[3]),
  .acc_re0    (acc_re[0]),
  .acc_re1    (acc_re[1]),
  .acc_im0    (acc_im[0]),
  .acc_im1    (acc_im[1]),
  .prod_re    (prod_re),
  .prod_im    (prod_im),
  .sum_re     (sum_re),
  .sum_im     (sum_im)
);
