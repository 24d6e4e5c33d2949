// ----------------------------------------------------------------------------
// smg_sequencer.sv  Full and single-beam update arbitration
// ----------------------------------------------------------------------------

module smg_sequencer (
  input  logic          clk,
  input  logic          rst_n,

  // configuration, AXI-domain flops
  input  logic [127:0]  table_entry,
  input  logic [6:0]    table_slot,
  input  logic          table_read,
  input  logic [287:0]  scramble_table,
  input  logic [71:0]   slot_enable,
  input  logic [4:0]    control_shift,
  input  logic          config_clear,

  // channel sides
  input  logic          full_valid,
  input  logic          full_side,
  input  logic [6:0]    full_slot,
  output logic          side_activate,
  output logic          side_release,
  output logic          command_side,

  // weight sets
  output logic [6:0]    query_slot,
  input  logic          query_hit,
  input  logic [1:0]    query_set,
  input  logic          ready_any,
  input  logic          filling_any,
  output logic          set_activate,
  output logic [1:0]    activate_set,
  output logic          set_discard,
  output logic          side_skip,
  input  logic          skip_wait,
  input  logic          lost_hit,
  output logic          config_reset,

  // single-beam requests
  input  logic          beam_pending,
  input  logic [3:0]    beam_code,
  output logic          beam_grant,
  input  logic          beam_copied,
  input  logic          beam_refused,
  output logic          last_full_valid,
  output logic [6:0]    last_full_slot,
  output logic [15:0]   last_full_mask,

  // engine command
  output logic          upd_start,
  output logic          upd_beam,
  output logic [6:0]    upd_slot,
  output logic          upd_side,
  output logic [1:0]    upd_set,
  output logic [3:0]    upd_code,
  output logic [15:0]   upd_mask,
  output logic [63:0]   upd_code_num,
  output logic [47:0]   upd_window,
  output logic [15:0]   upd_scramble,
  output logic [4:0]    band_shift,
  input  logic          upd_idle,

  output logic          slot_skipped
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    DECIDE,
    BEAM,
    HOLD
  } state_t;

  state_t       state;
  logic [1:0]   hold_count;
  logic         axi_reset_seen;
  logic         fetch_side;

  logic [127:0] entry_q;
  logic [15:0]  scramble_q;
  logic         enable_q;
  logic [4:0]   shift_q;

  logic [15:0]  fetched_scramble;
  logic         capture;

  logic         engine_idle;
  logic         sequencer_idle;
  logic         full_request;

  // ---------------------------------------------------------------------------
  // AXI reset state
  // ---------------------------------------------------------------------------
  // config_clear rises one axi_clk edge before the tables clear, so a
  // capture taken while this copy is low always holds the old entry whole.
  always_ff @(posedge clk) begin
    axi_reset_seen <= config_clear;
  end

  // ---------------------------------------------------------------------------
  // Grant terms
  // ---------------------------------------------------------------------------
  assign sequencer_idle = (state == IDLE);
  assign engine_idle    = upd_idle;

  assign beam_grant   = beam_pending & engine_idle & sequencer_idle & ~axi_reset_seen;
  assign full_request = full_valid & engine_idle & sequencer_idle & ~axi_reset_seen & ~beam_pending;

  // ---------------------------------------------------------------------------
  // Entry capture
  // ---------------------------------------------------------------------------
  // query_slot holds the examined carrier-slot. The table read port's select
  // register follows it at axi_clk edges, and FETCH takes the whole entry at
  // one core edge once the select holds this slot.
  always_ff @(posedge clk) begin
    if (full_request) begin
      query_slot <= full_slot;
      fetch_side <= full_side;
    end
  end

  assign capture = (state == FETCH) & ~table_read & (table_slot == query_slot);

  always_comb begin
    fetched_scramble = 16'd0;
    for (int c = 0; c < 18; c++) begin
      if (query_slot[6:2] == 5'(c)) begin
        fetched_scramble = scramble_table[16*c +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      entry_q    <= table_entry;
      scramble_q <= fetched_scramble;
      enable_q   <= slot_enable[query_slot];
      shift_q    <= control_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      hold_count      <= 2'd0;
      upd_start       <= 1'b0;
      side_activate   <= 1'b0;
      side_release    <= 1'b0;
      set_activate    <= 1'b0;
      set_discard     <= 1'b0;
      side_skip       <= 1'b0;
      slot_skipped    <= 1'b0;
      last_full_valid <= 1'b0;
    end else begin
      upd_start     <= 1'b0;
      side_activate <= 1'b0;
      side_release  <= 1'b0;
      set_activate  <= 1'b0;
      set_discard   <= 1'b0;
      side_skip     <= 1'b0;
      slot_skipped  <= 1'b0;

      case (state)
        IDLE: begin
          if (beam_grant) begin
            state <= BEAM;
          end else if (full_request) begin
            state <= FETCH;
          end
        end

        FETCH: begin
          if (axi_reset_seen) begin
            state <= IDLE;
          end else if (capture) begin
            state <= DECIDE;
          end
        end

        // A side whose weight set broke is skipped at once, even if a later
        // set of its carrier-slot is READY, since that set belongs to the
        // slot's next channel block. The enable is judged only once the
        // slot's weight set is READY, so a slot can still be enabled while
        // its weights are arriving. Weights arrive in the order of the
        // channel blocks, so a finished set of another carrier-slot with none
        // in progress means that this side's weights were lost. skip_wait can
        // hold such a skip while late weights may still undo an earlier one
        // (weight ingest).
        // The side and set commands land one edge later, and HOLD keeps the
        // table from being examined again before they have taken effect.
        DECIDE: begin
          hold_count <= 2'd0;
          if (lost_hit) begin
            side_release <= 1'b1;
            side_skip    <= 1'b1;
            slot_skipped <= 1'b1;
            state        <= HOLD;
          end else if (query_hit && !enable_q) begin
            side_release <= 1'b1;
            set_discard  <= 1'b1;
            slot_skipped <= 1'b1;
            state        <= HOLD;
          end else if (query_hit) begin
            upd_start       <= 1'b1;
            side_activate   <= 1'b1;
            set_activate    <= 1'b1;
            last_full_valid <= 1'b1;
            state           <= HOLD;
          end else if (ready_any && !filling_any && !skip_wait) begin
            side_release <= 1'b1;
            side_skip    <= 1'b1;
            slot_skipped <= 1'b1;
            state        <= HOLD;
          end else begin
            state <= IDLE;
          end
        end

        BEAM: begin
          hold_count <= 2'd0;
          if (beam_copied) begin
            upd_start <= 1'b1;
            state     <= HOLD;
          end else if (beam_refused) begin
            state <= IDLE;
          end
        end

        // The engine drops upd_idle within two cycles of upd_start.
        HOLD: begin
          hold_count <= hold_count + 2'd1;
          if (hold_count == 2'd2) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Update command
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (state == DECIDE && enable_q && query_hit && !lost_hit) begin
      upd_beam     <= 1'b0;
      upd_slot     <= query_slot;
      upd_side     <= fetch_side;
      upd_set      <= query_set;
      upd_code     <= 4'd0;
      upd_mask     <= entry_q[15:0];
      upd_code_num <= entry_q[79:16];
      upd_window   <= entry_q[127:80];
      upd_scramble <= scramble_q;
      band_shift   <= shift_q;
    end else if (state == BEAM && beam_copied) begin
      upd_beam <= 1'b1;
      upd_code <= beam_code;
    end
  end

  assign config_reset    = axi_reset_seen;
  assign command_side    = fetch_side;
  assign activate_set    = upd_set;
  assign last_full_slot  = upd_slot;
  assign last_full_mask  = upd_mask;

endmodule
