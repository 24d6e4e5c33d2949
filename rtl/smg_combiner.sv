// ----------------------------------------------------------------------------
// smg_combiner.sv  Beam combiner, two conjugate MACs per cycle
// ----------------------------------------------------------------------------

module smg_combiner (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic               beam,
  input  logic [3:0]         beam_code,
  input  logic [15:0]        mask,
  input  logic [47:0]        window,
  input  logic               side,
  input  logic [1:0]         set,

  output logic [3:0]         chan_rd_en,
  output logic [35:0]        chan_rd_addr,
  input  logic [127:0]       chan_rd_data,
  output logic [1:0]         weight_rd_en,
  output logic [15:0]        weight_rd_addr,
  input  logic [63:0]        weight_rd_data,

  output logic               tap_valid,
  output logic [3:0]         tap_code,
  output logic [3:0]         tap_index,
  output logic signed [15:0] tap_re,
  output logic signed [15:0] tap_im
);

  localparam int DEPTH = 10;

  logic        running;
  logic [3:0]  code;
  logic [3:0]  tap;
  logic [1:0]  pair;
  logic        code_active;
  logic        issue;
  logic        last_read;
  logic        last_code;
  logic [2:0]  code_window;
  logic [8:0]  chan_addr;
  logic [7:0]  weight_addr;

  logic [DEPTH-1:0] stage_valid;
  logic [DEPTH-1:0] stage_first;
  logic [DEPTH-1:0] stage_last;
  logic [3:0]       stage_code [DEPTH];
  logic [3:0]       stage_tap  [DEPTH];

  logic signed [15:0] h_re [2];
  logic signed [15:0] h_im [2];
  logic signed [15:0] w_re [2];
  logic signed [15:0] w_im [2];
  logic signed [32:0] mac_re [2];
  logic signed [32:0] mac_im [2];
  logic signed [33:0] pair_re;
  logic signed [33:0] pair_im;
  logic signed [35:0] acc_re;
  logic signed [35:0] acc_im;
  logic signed [35:0] acc_next_re;
  logic signed [35:0] acc_next_im;
  logic signed [20:0] round_re;
  logic signed [20:0] round_im;

  // ---------------------------------------------------------------------------
  // Read sequence
  // ---------------------------------------------------------------------------
  // Tap-major order: the four antenna pairs of one tap are read back to back,
  // so one accumulator pair serves the whole code.
  assign code_active = mask[code];
  assign issue       = running & code_active;
  assign last_read   = (tap == 4'd15) & (pair == 2'd3);
  assign last_code   = beam | (code == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      code    <= 4'd0;
      tap     <= 4'd0;
      pair    <= 2'd0;
    end else if (start) begin
      running <= 1'b1;
      code    <= beam ? beam_code : 4'd0;
      tap     <= 4'd0;
      pair    <= 2'd0;
    end else if (running) begin
      if (!code_active || last_read) begin
        tap  <= 4'd0;
        pair <= 2'd0;
        if (last_code) begin
          running <= 1'b0;
        end else begin
          code <= code + 4'd1;
        end
      end else begin
        pair <= pair + 2'd1;
        if (pair == 2'd3) begin
          tap <= tap + 4'd1;
        end
      end
    end
  end

  assign code_window = window[3*code +: 3];
  assign chan_addr   = {pair, code_window, tap};
  assign weight_addr = {set, code, pair};

  assign chan_rd_en     = issue ? (side ? 4'b1100 : 4'b0011) : 4'b0000;
  assign chan_rd_addr   = {4{chan_addr}};
  assign weight_rd_en   = {2{issue}};
  assign weight_rd_addr = {2{weight_addr}};

  // ---------------------------------------------------------------------------
  // Tag delay line
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_first[0] <= (pair == 2'd0);
    stage_last[0]  <= (pair == 2'd3);
    stage_code[0]  <= code;
    stage_tap[0]   <= tap;
    for (int s = 1; s < DEPTH; s++) begin
      stage_first[s] <= stage_first[s-1];
      stage_last[s]  <= stage_last[s-1];
      stage_code[s]  <= stage_code[s-1];
      stage_tap[s]   <= stage_tap[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Read data retiming
  // ---------------------------------------------------------------------------
  // One register after the wrapper capture, because the banks sit at the west
  // edge and the multipliers do not.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      h_re[m]     <= side ? chan_rd_data[64+32*m+16 +: 16] : chan_rd_data[32*m+16 +: 16];
      h_im[m]     <= side ? chan_rd_data[64+32*m    +: 16] : chan_rd_data[32*m    +: 16];
      w_re[m]     <= weight_rd_data[32*m+16 +: 16];
      w_im[m]     <= weight_rd_data[32*m    +: 16];
    end
  end

  // ---------------------------------------------------------------------------
  // Multipliers, even and odd antenna
  // ---------------------------------------------------------------------------
  for (genvar m = 0; m < 2; m++) begin : g_mac
    smg_cmul_conj #(
      .ROUND (1'b0)
    ) u_cmul (
      .clk      (clk),
      .a_re     (w_re[m]),
      .a_im     (w_im[m]),
      .b_re     (h_re[m]),
      .b_im     (h_im[m]),
      .p_re     (mac_re[m]),
      .p_im     (mac_im[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Antenna sum and accumulate
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    pair_re <= 34'(mac_re[0]) + 34'(mac_re[1]);
    pair_im <= 34'(mac_im[0]) + 34'(mac_im[1]);
  end

  assign acc_next_re = (stage_first[7] ? 36'sd0 : acc_re) + 36'(pair_re);
  assign acc_next_im = (stage_first[7] ? 36'sd0 : acc_im) + 36'(pair_im);

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      acc_re <= acc_next_re;
      acc_im <= acc_next_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding by 15 and saturation
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    round_re <= 21'((acc_re + 36'sd16384) >>> 15);
    round_im <= 21'((acc_im + 36'sd16384) >>> 15);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= stage_valid[9] & stage_last[9];
    end
  end

  always_ff @(posedge clk) begin
    tap_code  <= stage_code[9];
    tap_index <= stage_tap[9];
    tap_re    <= smg_sat16(round_re);
    tap_im    <= smg_sat16(round_im);
  end

  function automatic logic signed [15:0] smg_sat16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sh7fff;
    end else if (value < -21'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
