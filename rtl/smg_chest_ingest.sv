// ----------------------------------------------------------------------------
// smg_chest_ingest.sv  Channel-estimate blocks into the channel banks
// ----------------------------------------------------------------------------

module smg_chest_ingest (
  input  logic        clk,
  input  logic        rst_n,

  // estimate stream
  input  logic [31:0] chest_data,
  input  logic        chest_valid,
  output logic        chest_ready,
  input  logic [6:0]  chest_slot,
  input  logic        chest_first,
  input  logic        chest_last,

  // channel bank writes, port 0, bank = 2*side + antenna parity
  output logic [3:0]  bank_en,
  output logic [8:0]  bank_addr,
  output logic [31:0] bank_wdata,

  // side table towards the sequencer
  output logic        full_valid,
  output logic        full_side,
  output logic [6:0]  full_slot,
  input  logic        side_activate,
  input  logic        side_release,
  input  logic        command_side,

  output logic [1:0]  chest_lost,
  output logic        lost_block_valid,
  output logic [6:0]  lost_block_slot,
  output logic        lost_beat_valid,
  output logic [6:0]  lost_beat_slot,
  output logic [1:0]  side_taken,
  output logic [13:0] side_slots
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL    = 2'd2;
  localparam logic [1:0] ACTIVE  = 2'd3;

  logic [1:0] side_state   [2];
  logic [1:0] side_state_n [2];
  logic [6:0] side_slot    [2];
  logic       first_full;

  logic       in_block;
  logic       fill_side;
  logic [9:0] beat;
  logic       after_reset;

  logic       accept;
  logic       start_block;
  logic       new_side;
  logic       write_side;
  logic [9:0] write_beat;
  logic       block_done;
  logic       block_broken;
  logic       double_loss;
  logic       drop_after_reset;
  logic       in_block_n;
  logic       any_free_n;

  assign accept = chest_valid & chest_ready;

  // ---------------------------------------------------------------------------
  // Block framing
  // ---------------------------------------------------------------------------
  assign new_side    = (side_state[0] == FREE) ? 1'b0 : 1'b1;
  assign start_block = accept & chest_first;
  assign write_side  = (start_block & ~in_block) ? new_side : fill_side;
  assign write_beat  = chest_first ? 10'd0 : beat;

  // A first beat inside a block breaks the old block and reuses its side.
  always_comb begin
    block_done   = 1'b0;
    block_broken = 1'b0;
    if (accept && (chest_first || in_block)) begin
      if (chest_first && in_block) begin
        block_broken = 1'b1;
      end
      if (write_beat == 10'd1023) begin
        block_done = chest_last;
        if (!chest_last) begin
          block_broken = 1'b1;
        end
      end else if (chest_last) begin
        block_broken = 1'b1;
      end
    end
  end

  assign drop_after_reset = accept & ~chest_first & ~in_block & after_reset;

  // A one-beat block that breaks the block in flight loses two blocks at once
  assign double_loss = accept & chest_first & chest_last & in_block;

  always_comb begin
    in_block_n = in_block;
    if (accept) begin
      if (chest_first) begin
        in_block_n = ~chest_last;
      end else if (in_block && (chest_last || beat == 10'd1023)) begin
        in_block_n = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block    <= 1'b0;
      fill_side   <= 1'b0;
      beat        <= 10'd0;
      after_reset <= 1'b1;
      chest_lost  <= 2'd0;
    end else begin
      in_block   <= in_block_n;
      chest_lost <= 2'(drop_after_reset | block_broken) + 2'(double_loss);
      if (accept) begin
        after_reset <= 1'b0;
        if (chest_first) begin
          fill_side <= write_side;
          beat      <= 10'd1;
        end else if (in_block) begin
          beat <= beat + 10'd1;
        end
      end
    end
  end

  // Carrier-slots of lost blocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_block_valid <= 1'b0;
      lost_beat_valid  <= 1'b0;
    end else begin
      lost_block_valid <= accept & in_block & (chest_first | (chest_last != (beat == 10'd1023)));
      lost_beat_valid  <= accept & chest_first & chest_last;
    end
  end

  always_ff @(posedge clk) begin
    lost_block_slot <= side_slot[fill_side];
    lost_beat_slot  <= chest_slot;
  end

  // ---------------------------------------------------------------------------
  // Side table
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < 2; s++) begin : g_side
    always_comb begin
      side_state_n[s] = side_state[s];

      if (side_activate && command_side == 1'(s)) begin
        side_state_n[s] = ACTIVE;
      end else if (side_activate && side_state[s] == ACTIVE) begin
        side_state_n[s] = FREE;
      end else if (side_release && command_side == 1'(s) && side_state[s] == FULL) begin
        side_state_n[s] = FREE;
      end

      if (accept && write_side == 1'(s) && (chest_first || in_block)) begin
        if (block_done) begin
          side_state_n[s] = FULL;
        end else if (block_broken && !(chest_first && !chest_last)) begin
          side_state_n[s] = FREE;
        end else begin
          side_state_n[s] = FILLING;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        side_state[s] <= FREE;
      end else begin
        side_state[s] <= side_state_n[s];
      end
    end

    always_ff @(posedge clk) begin
      if (start_block && write_side == 1'(s)) begin
        side_slot[s] <= chest_slot;
      end
    end
  end

  // Oldest full side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_full <= 1'b0;
    end else if (side_state_n[0] == FULL && side_state[0] != FULL) begin
      first_full <= (side_state_n[1] == FULL);
    end else if (side_state_n[1] == FULL && side_state[1] != FULL) begin
      first_full <= (side_state_n[0] != FULL);
    end
  end

  always_comb begin
    full_valid = (side_state[0] == FULL) | (side_state[1] == FULL);
    if (side_state[0] == FULL && side_state[1] == FULL) begin
      full_side = first_full;
    end else begin
      full_side = (side_state[1] == FULL);
    end
    full_slot = side_slot[full_side];
  end

  // ---------------------------------------------------------------------------
  // Bank write request
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_en <= 4'd0;
    end else begin
      bank_en <= 4'd0;
      if (accept && (chest_first || in_block)) begin
        bank_en[{write_side, write_beat[7]}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_addr  <= {write_beat[9:8], write_beat[6:0]};
    bank_wdata <= chest_data;
  end

  // Sides in use
  assign side_taken = {side_state[1] != FREE, side_state[0] != FREE};
  assign side_slots = {side_slot[1], side_slot[0]};

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // Outside a block the next beat may open one, so a free side is required.
  assign any_free_n = (side_state_n[0] == FREE) | (side_state_n[1] == FREE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chest_ready <= 1'b0;
    end else begin
      chest_ready <= in_block_n | any_free_n;
    end
  end

endmodule
