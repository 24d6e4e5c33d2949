// ----------------------------------------------------------------------------
// smg_convolver.sv  Code convolver, transposed form with chip flush
// ----------------------------------------------------------------------------

module smg_convolver (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic [63:0]        code_num,
  input  logic [15:0]        scramble,

  input  logic               tap_valid,
  input  logic [3:0]         tap_code,
  input  logic [3:0]         tap_index,
  input  logic signed [15:0] tap_re,
  input  logic signed [15:0] tap_im,

  output logic               wr_valid,
  output logic [8:0]         wr_addr,
  output logic [31:0]        wr_data,
  output logic [15:0]        written
);

  localparam int FIFO_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Tap buffer
  // ---------------------------------------------------------------------------
  // Taps of the next code arrive every fourth cycle while the 15 tail chips of
  // the current code are flushed, so at most four wait here.
  logic [3:0]         fifo_code [FIFO_DEPTH];
  logic [3:0]         fifo_index [FIFO_DEPTH];
  logic signed [15:0] fifo_re [FIFO_DEPTH];
  logic signed [15:0] fifo_im [FIFO_DEPTH];
  logic [1:0]         fifo_wr_ptr;
  logic [1:0]         fifo_rd_ptr;
  logic [2:0]         fifo_count;
  logic               fifo_pop;

  logic [3:0]         flush_left;
  logic [3:0]         flush_code;
  logic               tap_step;
  logic               flush_step;

  logic               step_valid;
  logic               step_first;
  logic [3:0]         step_code;
  logic [4:0]         step_chip;
  logic signed [16:0] head_re;
  logic signed [16:0] head_im;
  logic signed [16:0] head_re_neg;
  logic signed [16:0] head_im_neg;
  logic [1:0]         head_rot [16];
  logic [3:0]         head_code_num;

  logic signed [20:0] partial_re [15];
  logic signed [20:0] partial_im [15];
  logic signed [16:0] next_term_re [16];
  logic signed [16:0] next_term_im [16];
  logic signed [16:0] term_re [16];
  logic signed [16:0] term_im [16];

  logic               chip_valid;
  logic [3:0]         chip_code;
  logic [4:0]         chip_index;
  logic signed [20:0] chip_re;
  logic signed [20:0] chip_im;
  logic signed [20:0] chip_round_re;
  logic signed [20:0] chip_round_im;

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      fifo_code[fifo_wr_ptr]  <= tap_code;
      fifo_index[fifo_wr_ptr] <= tap_index;
      fifo_re[fifo_wr_ptr]    <= tap_re;
      fifo_im[fifo_wr_ptr]    <= tap_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr_ptr <= '0;
      fifo_rd_ptr <= '0;
      fifo_count  <= '0;
    end else begin
      fifo_wr_ptr <= fifo_wr_ptr + 2'(tap_valid);
      fifo_rd_ptr <= fifo_rd_ptr + 2'(fifo_pop);
      fifo_count  <= fifo_count + 3'(tap_valid) - 3'(fifo_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Step selection
  // ---------------------------------------------------------------------------
  // A flush step feeds zero and shifts one finished chip out; a tap step adds
  // the rotated tap into all sixteen positions.
  assign flush_step = (flush_left != 4'd0);
  assign tap_step   = !flush_step && (fifo_count != 3'd0);
  assign fifo_pop   = tap_step;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      flush_left <= 4'd0;
    end else if (flush_step) begin
      flush_left <= flush_left - 4'd1;
    end else if (tap_step && fifo_index[fifo_rd_ptr] == 4'd15) begin
      flush_left <= 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_step) begin
      flush_code <= fifo_code[fifo_rd_ptr];
    end
  end

  assign head_code_num = code_num[4*fifo_code[fifo_rd_ptr] +: 4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= tap_step | flush_step;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_step) begin
      step_first <= 1'b0;
      step_code  <= flush_code;
      step_chip  <= 5'd31 - 5'(flush_left);
    end else begin
      step_first <= (fifo_index[fifo_rd_ptr] == 4'd0);
      step_code  <= fifo_code[fifo_rd_ptr];
      step_chip  <= 5'(fifo_index[fifo_rd_ptr]);
    end
  end

  // ---------------------------------------------------------------------------
  // Chip rotation
  // ---------------------------------------------------------------------------
  // The rotated terms are registered, so that the partial sums below take one
  // 21-bit add a cycle. A flush step feeds zero terms.
  assign head_re     = flush_step ? 17'sd0 : 17'(fifo_re[fifo_rd_ptr]);
  assign head_im     = flush_step ? 17'sd0 : 17'(fifo_im[fifo_rd_ptr]);
  assign head_re_neg = -head_re;
  assign head_im_neg = -head_im;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      head_rot[q] = {(q[1] ^ (^(head_code_num & 4'(q))) ^ scramble[q]), q[0]};
      case (head_rot[q])
        2'd0: begin
          next_term_re[q] = head_re;
          next_term_im[q] = head_im;
        end
        2'd1: begin
          next_term_re[q] = head_im_neg;
          next_term_im[q] = head_re;
        end
        2'd2: begin
          next_term_re[q] = head_re_neg;
          next_term_im[q] = head_im_neg;
        end
        default: begin
          next_term_re[q] = head_im;
          next_term_im[q] = head_re_neg;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      term_re[q] <= next_term_re[q];
      term_im[q] <= next_term_im[q];
    end
  end

  // ---------------------------------------------------------------------------
  // Partial sums
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (step_valid) begin
      for (int j = 0; j < 14; j++) begin
        partial_re[j] <= (step_first ? 21'sd0 : partial_re[j+1]) + 21'(term_re[j+1]);
        partial_im[j] <= (step_first ? 21'sd0 : partial_im[j+1]) + 21'(term_im[j+1]);
      end
      partial_re[14] <= 21'(term_re[15]);
      partial_im[14] <= 21'(term_im[15]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
    end else begin
      chip_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    chip_code  <= step_code;
    chip_index <= step_chip;
    chip_re    <= (step_first ? 21'sd0 : partial_re[0]) + 21'(term_re[0]);
    chip_im    <= (step_first ? 21'sd0 : partial_im[0]) + 21'(term_im[0]);
  end

  // ---------------------------------------------------------------------------
  // Rounding by 2 and write request
  // ---------------------------------------------------------------------------
  assign chip_round_re = (chip_re + 21'sd2) >>> 2;
  assign chip_round_im = (chip_im + 21'sd2) >>> 2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= chip_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= {chip_code, chip_index};
    wr_data <= {smg_sat16(chip_round_re), smg_sat16(chip_round_im)};
  end

  // ---------------------------------------------------------------------------
  // Written codes
  // ---------------------------------------------------------------------------
  // A code counts as written one cycle after its last chip is requested, which
  // is the first cycle in which a read of it sees the new value.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      written <= '0;
    end else if (wr_valid && wr_addr[4:0] == 5'd30) begin
      written[wr_addr[8:5]] <= 1'b1;
    end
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
