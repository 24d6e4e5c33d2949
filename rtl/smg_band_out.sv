// ----------------------------------------------------------------------------
// smg_band_out.sv  Band streamer: pair order, staging reads, port buffer
// ----------------------------------------------------------------------------

module smg_band_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        beam,
  input  logic [3:0]  beam_code,
  input  logic [6:0]  slot,
  input  logic        compute_busy,
  input  logic [15:0] unit_done,
  output logic        queue_full,
  output logic        head_current,

  // staging memory
  input  logic        gram_wr_valid,
  input  logic [8:0]  gram_wr_addr,
  input  logic [31:0] gram_wr_data,
  output logic        stage_p0_en,
  output logic        stage_p0_we,
  output logic [8:0]  stage_p0_addr,
  output logic [31:0] stage_p0_wdata,
  input  logic [31:0] stage_p0_rdata,
  output logic        stage_p1_en,
  output logic [8:0]  stage_p1_addr,
  input  logic [31:0] stage_p1_rdata,

  // band port
  output logic [63:0] band_data,
  output logic        band_valid,
  input  logic        band_ready,
  output logic [6:0]  band_slot,
  output logic        band_kind,
  output logic [7:0]  band_pair,
  output logic        band_last,

  output logic        upd_done,
  output logic        band_busy,
  output logic [6:0]  band_busy_slot
);

  localparam int DEPTH = 5;

  // ===========================================================================
  // Update queue
  // ===========================================================================
  // Entry 0 is the update whose pairs are being read. At most two updates are
  // queued: one still sending and the one being computed.
  logic [1:0] queue_count;
  logic       queue_beam [2];
  logic [3:0] queue_code [2];
  logic [6:0] queue_slot [2];
  logic       push;
  logic       pop;

  assign push         = start;
  assign queue_full   = (queue_count == 2'd2);
  assign head_current = (queue_count == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  // Cleared so that the tags and the busy slot are known after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 2; q++) begin
        queue_beam[q] <= 1'b0;
        queue_code[q] <= '0;
        queue_slot[q] <= '0;
      end
    end else begin
      if (pop) begin
        queue_beam[0] <= queue_beam[1];
        queue_code[0] <= queue_code[1];
        queue_slot[0] <= queue_slot[1];
      end
      if (push) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && pop)) begin
          queue_beam[0] <= beam;
          queue_code[0] <= beam_code;
          queue_slot[0] <= slot;
        end else begin
          queue_beam[1] <= beam;
          queue_code[1] <= beam_code;
          queue_slot[1] <= slot;
        end
      end
    end
  end

  // ===========================================================================
  // Pair walk
  // ===========================================================================
  // Full update: pairs 0 to 195 in order. A lag-0 pair waits for the job of
  // its higher code, a lag-1 pair for the job max(row, odd column).
  // Single-beam update of code c: for each partner i, the lag-0 pair of
  // (min(i,c), max(i,c)), the lag-1 pair of (i, c) and, for odd i, the lag-1
  // pair of (c, i-1) and (c, i). Pairs already covered are skipped.
  logic [7:0] walk_pair;
  logic [8:0] walk_entry;
  logic [3:0] walk_row;
  logic [8:0] walk_row_last;
  logic [3:0] walk_partner;
  logic [1:0] walk_step;

  logic       cand_emit;
  logic [7:0] cand_pair;
  logic [3:0] cand_need;
  logic       cand_last;
  logic [6:0] lag1_offset;
  logic [3:0] lag1_column;
  logic [8:0] beam_entry;
  logic [3:0] code;
  logic       head_complete;
  logic [15:0] need_mask;
  logic       cand_ready;
  logic       advance;
  logic       issue;
  logic [2:0] inflight;
  logic [2:0] fifo_count;

  assign code        = queue_code[0];
  assign lag1_offset = 7'(walk_pair - 8'd68);
  assign lag1_column = {lag1_offset[2:0], 1'b1};

  always_comb begin
    cand_emit  = 1'b1;
    cand_pair  = walk_pair;
    cand_need  = 4'd15;
    cand_last  = 1'b0;
    beam_entry = '0;
    if (!queue_beam[0]) begin
      cand_last = (walk_pair == 8'd195);
      if (walk_pair < 8'd68) begin
        cand_need = walk_row;
      end else begin
        cand_need = (lag1_offset[6:3] > lag1_column) ? lag1_offset[6:3] : lag1_column;
      end
    end else begin
      cand_need = walk_partner;
      case (walk_step)
        2'd0: begin
          if (walk_partner <= code) begin
            beam_entry = 9'(triangle(code)) + 9'(walk_partner);
            cand_emit  = beam_entry[0] || (walk_partner == code);
            if (code == 4'd0) begin
              cand_need = 4'd1;
            end
          end else begin
            beam_entry = 9'(triangle(walk_partner)) + 9'(code);
            cand_emit  = !(code == 4'd0 && walk_partner == 4'd1);
          end
          cand_pair = beam_entry[8:1];
        end
        2'd1: begin
          cand_emit = (walk_partner != code);
          cand_pair = 8'd68 + {1'b0, walk_partner, code[3:1]};
        end
        default: begin
          cand_emit = walk_partner[0];
          cand_pair = 8'd68 + {1'b0, code, walk_partner[3:1]};
          cand_last = (walk_partner == 4'd15);
        end
      endcase
    end
  end

  // A pair may be read once every unit up to its need is written, or at once
  // when its update is no longer computing.
  assign head_complete = !(head_current && compute_busy);

  always_comb begin
    for (int u = 0; u < 16; u++) begin
      need_mask[u] = (4'(u) <= cand_need);
    end
  end

  assign cand_ready = head_complete || ((unit_done & need_mask) == need_mask);

  // A read never meets a staging write: the read waits for a cycle without one.
  assign issue   = (queue_count != 2'd0) && cand_emit && cand_ready && !gram_wr_valid
                && (3'(inflight) + fifo_count < 3'(DEPTH));
  assign advance = (queue_count != 2'd0) && (issue || !cand_emit);
  assign pop     = advance && cand_last;

  always_ff @(posedge clk) begin
    if (!rst_n || pop) begin
      walk_pair     <= '0;
      walk_entry    <= 9'd1;
      walk_row      <= 4'd1;
      walk_row_last <= 9'd2;
      walk_partner  <= '0;
      walk_step     <= '0;
    end else if (advance) begin
      walk_pair  <= walk_pair + 8'd1;
      walk_entry <= walk_entry + 9'd2;
      if (walk_entry + 9'd2 > walk_row_last) begin
        walk_row      <= walk_row + 4'd1;
        walk_row_last <= walk_row_last + 9'(walk_row) + 9'd2;
      end
      if (walk_step == 2'd2) begin
        walk_step    <= '0;
        walk_partner <= walk_partner + 4'd1;
      end else begin
        walk_step <= walk_step + 2'd1;
      end
    end
  end

  // ===========================================================================
  // Staging memory ports
  // ===========================================================================
  always_comb begin
    stage_p0_en    = gram_wr_valid || issue;
    stage_p0_we    = gram_wr_valid;
    stage_p0_addr  = gram_wr_valid ? gram_wr_addr : {cand_pair, 1'b1};
    stage_p0_wdata = gram_wr_data;
    stage_p1_en    = issue;
    stage_p1_addr  = {cand_pair, 1'b0};
  end

  // ===========================================================================
  // Read tags and port buffer
  // ===========================================================================
  logic [2:0] tag_valid;
  logic [7:0] tag_pair [3];
  logic [6:0] tag_slot [3];
  logic       tag_kind [3];
  logic       tag_last [3];

  logic [63:0] fifo_data [DEPTH];
  logic [7:0]  fifo_pair [DEPTH];
  logic [6:0]  fifo_slot [DEPTH];
  logic        fifo_kind [DEPTH];
  logic        fifo_last [DEPTH];
  logic [2:0]  fifo_wr_ptr;
  logic [2:0]  fifo_rd_ptr;
  logic        fifo_push;
  logic        fifo_pop;

  assign inflight = 3'(tag_valid[0]) + 3'(tag_valid[1]) + 3'(tag_valid[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_pair[0] <= cand_pair;
    tag_slot[0] <= queue_slot[0];
    tag_kind[0] <= queue_beam[0];
    tag_last[0] <= cand_last;
    for (int s = 1; s < 3; s++) begin
      tag_pair[s] <= tag_pair[s-1];
      tag_slot[s] <= tag_slot[s-1];
      tag_kind[s] <= tag_kind[s-1];
      tag_last[s] <= tag_last[s-1];
    end
  end

  assign fifo_push = tag_valid[2];
  assign fifo_pop  = (fifo_count != 3'd0) && (!band_valid || band_ready);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_wr_ptr] <= {stage_p1_rdata, stage_p0_rdata};
      fifo_pair[fifo_wr_ptr] <= tag_pair[2];
      fifo_slot[fifo_wr_ptr] <= tag_slot[2];
      fifo_kind[fifo_wr_ptr] <= tag_kind[2];
      fifo_last[fifo_wr_ptr] <= tag_last[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_ptr <= '0;
      fifo_rd_ptr <= '0;
      fifo_count  <= '0;
      band_valid  <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_wr_ptr <= (fifo_wr_ptr == 3'(DEPTH - 1)) ? 3'd0 : fifo_wr_ptr + 3'd1;
      end
      if (fifo_pop) begin
        fifo_rd_ptr <= (fifo_rd_ptr == 3'(DEPTH - 1)) ? 3'd0 : fifo_rd_ptr + 3'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (fifo_pop) begin
        band_valid <= 1'b1;
      end else if (band_ready) begin
        band_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      band_data <= fifo_data[fifo_rd_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_pair <= '0;
      band_slot <= '0;
      band_kind <= 1'b0;
      band_last <= 1'b0;
    end else if (fifo_pop) begin
      band_pair <= fifo_pair[fifo_rd_ptr];
      band_slot <= fifo_slot[fifo_rd_ptr];
      band_kind <= fifo_kind[fifo_rd_ptr];
      band_last <= fifo_last[fifo_rd_ptr];
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================
  // Cleared at once with the port so that no beat is counted during reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_done <= 1'b0;
    end else begin
      upd_done <= band_valid && band_ready && band_last;
    end
  end

  assign band_busy = (queue_count != 2'd0) || (tag_valid != 3'd0) || (fifo_count != 3'd0) || band_valid;

  always_comb begin
    band_busy_slot = queue_slot[0];
    if (band_valid) begin
      band_busy_slot = band_slot;
    end else if (fifo_count != 3'd0) begin
      band_busy_slot = fifo_slot[fifo_rd_ptr];
    end else if (tag_valid[2]) begin
      band_busy_slot = tag_slot[2];
    end else if (tag_valid[1]) begin
      band_busy_slot = tag_slot[1];
    end else if (tag_valid[0]) begin
      band_busy_slot = tag_slot[0];
    end
  end

  function automatic logic [7:0] triangle(input logic [3:0] k);
    case (k)
      4'd0:    return 8'd0;
      4'd1:    return 8'd1;
      4'd2:    return 8'd3;
      4'd3:    return 8'd6;
      4'd4:    return 8'd10;
      4'd5:    return 8'd15;
      4'd6:    return 8'd21;
      4'd7:    return 8'd28;
      4'd8:    return 8'd36;
      4'd9:    return 8'd45;
      4'd10:   return 8'd55;
      4'd11:   return 8'd66;
      4'd12:   return 8'd78;
      4'd13:   return 8'd91;
      4'd14:   return 8'd105;
      default: return 8'd120;
    endcase
  endfunction

endmodule
