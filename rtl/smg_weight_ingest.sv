// ----------------------------------------------------------------------------
// smg_weight_ingest.sv  Weight sets, beam buffer and single-beam copy
// ----------------------------------------------------------------------------

module smg_weight_ingest (
  input  logic        clk,
  input  logic        rst_n,

  // weight stream
  input  logic [31:0] bw_data,
  input  logic        bw_valid,
  output logic        bw_ready,
  input  logic [6:0]  bw_slot,
  input  logic [3:0]  bw_code,
  input  logic        bw_single,
  input  logic        bw_first,
  input  logic        bw_last,

  // weight memory writes, port 0, memory = antenna parity
  output logic [1:0]  weight_en,
  output logic [7:0]  weight_addr,
  output logic [31:0] weight_wdata0,
  output logic [31:0] weight_wdata1,

  // set table towards the sequencer
  input  logic [6:0]  query_slot,
  output logic        query_hit,
  output logic [1:0]  query_set,
  output logic        ready_any,
  output logic        filling_any,
  input  logic        set_activate,
  input  logic [1:0]  activate_set,
  input  logic        set_discard,
  input  logic        side_skip,
  output logic        skip_wait,
  input  logic        channel_lost,
  input  logic        lost_block_valid,
  input  logic [6:0]  lost_block_slot,
  input  logic        lost_beat_valid,
  input  logic [6:0]  lost_beat_slot,
  output logic        lost_hit,

  // sides and AXI reset state, for the record of sets that a core reset clears
  input  logic [1:0]  side_taken,
  input  logic [13:0] side_slots,
  input  logic        config_reset,

  // last full update
  input  logic        last_full_valid,
  input  logic [6:0]  last_full_slot,
  input  logic [15:0] last_full_mask,

  // beam buffer
  output logic        beam_pending,
  output logic [3:0]  beam_code,
  input  logic        beam_grant,
  output logic        beam_copied,

  output logic [1:0]  weight_lost,
  output logic        beam_refused
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] READY   = 2'd2;
  localparam logic [1:0] ACTIVE  = 2'd3;

  logic [1:0]  set_state   [4];
  logic [1:0]  set_state_n [4];
  logic [6:0]  set_slot    [4];
  logic [3:0]  older       [4];

  logic        in_block;
  logic        block_single;
  logic [1:0]  fill_set;
  logic [6:0]  beat;
  logic [6:0]  block_slot;
  logic [3:0]  block_code;
  logic        after_reset;

  logic [31:0] beam_word [8];
  logic [6:0]  beam_slot;
  logic        copying;
  logic [1:0]  copy_index;
  logic [1:0]  active_set;
  logic        active_valid;

  logic        accept;
  logic [31:0] in_data;
  logic        in_valid;
  logic [6:0]  in_slot;
  logic [3:0]  in_code;
  logic        in_single;
  logic        in_first;
  logic        in_last;

  logic        port_accept;
  logic        port_start;
  logic        port_single;
  logic [6:0]  port_beat;
  logic        port_end;
  logic        port_block;
  logic        port_seek;
  logic        any_free_n;
  logic [6:0]  beat_n;
  logic        block_single_n;
  logic        beam_pending_n;
  logic        copying_n;
  logic        reuse_set;
  logic        any_free;
  logic [1:0]  free_set;
  logic        start_ok;
  logic        open_block;
  logic        cur_single;
  logic [1:0]  cur_set;
  logic [6:0]  write_beat;
  logic        end_beat;
  logic        block_done;
  logic        block_broken;
  logic        old_broken;
  logic        drop_after_reset;
  logic        in_block_n;
  logic        beam_ok_last;
  logic        beam_ok_grant;

  logic        block_stale;
  logic        stale_open;
  logic        stale_now;
  logic        stale_done;
  logic        stale_seek;
  logic        skip_known;
  logic        skip_late;
  logic        late_room;
  logic        late_skip;
  logic        reset_window;
  logic        set_owed;
  logic [2:0]  fresh_count;
  logic        fill_known_lost;
  logic        kept_offer;
  logic        block_marked;
  logic        beat_marked;
  logic [3:0]  block_match;
  logic [3:0]  beat_match;
  logic [3:0]  stale_mark;
  logic [3:0]  set_stale;
  logic [71:0] skipped;
  logic        lost_old;
  logic [71:0] set_lost;
  logic [71:0] side_lost;
  logic [71:0] side_cut;
  logic [71:0] side_has_set;
  logic [71:0] side_cleared;

  logic [71:0] offer_is;
  logic [71:0] block_is;
  logic [71:0] query_is;
  logic [71:0] lost_block_is;
  logic [71:0] lost_beat_is;
  logic        first_broken;
  logic        cont_broken;
  logic [71:0] open_stale;
  logic [71:0] lost_now;
  logic        kept_new;
  logic        kept_waiting;
  logic        keep_mark;
  logic        mark_hit;
  logic        block_later;
  logic        beat_later;
  logic [3:0]  mark_later;
  logic [3:0]  mark_set;

  logic [3:0]  cleared;
  logic [6:0]  cleared_slot [4];
  logic [3:0]  cleared_take;
  logic [3:0]  cleared_match;
  logic [3:0]  cleared_first;
  logic [3:0]  cleared_lost;
  logic [3:0]  cleared_cut;
  logic        cleared_hit;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  // Every beat is taken into this register first and handled one cycle later,
  // since the weight inputs leave only part of the cycle. bw_ready is formed
  // from the state that the handling of the registered beat leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      accept    <= 1'b0;
      in_single <= 1'b0;
      in_first  <= 1'b0;
      in_last   <= 1'b0;
    end else begin
      in_valid  <= bw_valid;
      accept    <= bw_valid & bw_ready;
      in_single <= bw_single;
      in_first  <= bw_first;
      in_last   <= bw_last;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= bw_data;
    in_slot <= bw_slot;
    in_code <= bw_code;
  end

  // Carrier-slot decodes
  for (genvar i = 0; i < 72; i++) begin : g_slot
    assign offer_is[i]      = (in_slot == 7'(i));
    assign block_is[i]      = (block_slot == 7'(i));
    assign query_is[i]      = (query_slot == 7'(i));
    assign lost_block_is[i] = (lost_block_slot == 7'(i));
    assign lost_beat_is[i]  = (lost_beat_slot == 7'(i));
  end

  // ---------------------------------------------------------------------------
  // Set selection
  // ---------------------------------------------------------------------------
  always_comb begin
    any_free = 1'b0;
    free_set = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (set_state[i] == FREE) begin
        any_free = 1'b1;
        free_set = 2'(i);
      end
    end
  end

  always_comb begin
    active_valid = 1'b0;
    active_set   = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (set_state[i] == ACTIVE) begin
        active_valid = 1'b1;
        active_set   = 2'(i);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block framing
  // ---------------------------------------------------------------------------
  // A full set may start only on a free set, or on the set of a full block
  // that the new first beat breaks. A block that finds neither is dropped.
  assign reuse_set  = in_block & ~block_single;
  assign start_ok   = in_single ? ~beam_pending : (reuse_set | any_free);
  assign open_block = accept & in_first & start_ok;

  assign cur_single = in_first ? in_single : block_single;
  assign cur_set    = (in_first && !reuse_set) ? free_set : fill_set;
  assign write_beat = in_first ? 7'd0 : beat;
  assign end_beat   = cur_single ? (write_beat == 7'd7) : (write_beat == 7'd127);

  always_comb begin
    old_broken   = accept & in_first & in_block;
    block_done   = 1'b0;
    block_broken = 1'b0;
    if (open_block || (accept && !in_first && in_block)) begin
      if (end_beat) begin
        block_done   = in_last;
        block_broken = ~in_last;
      end else begin
        block_broken = in_last;
      end
    end
    if (accept && in_first && !start_ok) begin
      block_broken = 1'b1;
    end
  end

  assign drop_after_reset = accept & ~in_first & ~in_block & after_reset;

  // ---------------------------------------------------------------------------
  // Late weights of skipped sides
  // ---------------------------------------------------------------------------
  // The sequencer skips a side when another slot's set is READY and none is
  // FILLING. Late weights can undo that skip only while every READY or
  // FILLING set may be stale: none beyond the sets whose channel block is
  // known to be lost and, until the first full update after a core reset,
  // three sets of blocks that came before the reset. A fourth such set would
  // show the weight stream past the skipped slot, and the slot's next set
  // follows four others, so a kept slot's next set is always its late one.
  // A pending lost mark shows that the weight stream has passed the skipped
  // slot as well. Such skips are kept per slot, and a full set of a kept slot
  // is a late set. It frees every READY set at its first beat, or while that
  // beat waits with no set FREE, and is itself freed at its last beat.
  assign fill_known_lost = (block_slot < 7'd72) && side_lost[block_slot];

  always_comb begin
    fresh_count = 3'd0;
    for (int s = 0; s < 4; s++) begin
      if (set_state[s] == READY && !set_stale[s]) begin
        fresh_count = fresh_count + 3'd1;
      end
    end
    if (in_block && !block_single && !block_stale && !fill_known_lost &&
        !(skip_late && block_slot == query_slot)) begin
      fresh_count = fresh_count + 3'd1;
    end
  end

  assign late_room  = (fresh_count <= {1'b0, reset_window, reset_window}) & ~(|set_lost);
  assign late_skip  = skip_late & late_room;
  assign kept_offer = |(offer_is & skipped);

  assign open_stale = {72{open_block & ~in_single}} & offer_is & (skipped | ({72{late_skip}} & query_is));
  assign stale_open = |open_stale;
  assign stale_now  = late_skip & in_block & ~block_single & (block_slot == query_slot);
  assign stale_done = block_stale | stale_now;
  assign stale_seek = kept_offer & ~any_free & ~in_block & in_valid & in_first & ~in_single & ~accept;

  // After a lost channel block, a core reset or a kept skip, a further skip
  // waits until the weight stream presents a full set, and while that set is
  // a late one, until it has freed the stale sets.
  assign skip_wait = (set_owed | kept_waiting) & (|skipped);
  assign kept_new  = late_skip & ~stale_now & ~stale_open & ~set_activate & ~set_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipped      <= '0;
      set_owed     <= 1'b1;
      kept_waiting <= 1'b0;
      reset_window <= 1'b1;
      block_stale  <= 1'b0;
    end else begin
      if (!late_room || set_activate || set_discard) begin
        skipped <= '0;
      end else begin
        for (int i = 0; i < 72; i++) begin
          if (kept_new && query_is[i]) begin
            skipped[i] <= 1'b1;
          end
          if (open_stale[i]) begin
            skipped[i] <= 1'b0;
          end
        end
      end

      if (channel_lost || kept_new) begin
        set_owed <= 1'b1;
      end else if (in_valid && in_first && !in_single) begin
        set_owed <= 1'b0;
      end

      kept_waiting <= in_valid & in_first & ~in_single & kept_offer & ~accept;

      if (set_activate || stale_open || stale_seek) begin
        reset_window <= 1'b0;
      end

      if (open_block && !in_single) begin
        block_stale <= stale_open;
      end else if (stale_now) begin
        block_stale <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lost weight sets
  // ---------------------------------------------------------------------------
  // A full set lost to a length error marks its carrier-slot, and the
  // sequencer skips that side at once. The mark is removed when a side of the
  // slot is decided or the slot's channel block is lost. A set whose channel
  // block was lost before it, or a late set, leaves none. side_lost keeps a
  // lost channel block's slot until a full set of that slot ends. A channel
  // block lost after its set arrived marks that READY set stale instead.
  // A READY set of the slot that is older than the mark belongs to an
  // earlier channel block (mark_later), which takes that set and leaves the
  // mark to the side after it.
  assign lost_old     = old_broken & ~block_single & ~block_stale & ~stale_now;
  assign first_broken = block_broken & accept & in_first & ~in_single;
  assign cont_broken  = block_broken & ~in_first & ~block_single & ~stale_done;
  assign lost_now     = ({72{first_broken}} & offer_is & ~open_stale) | ({72{cont_broken}} & block_is);
  assign mark_hit     = query_hit & mark_later[query_set] & ~set_stale[query_set];
  assign lost_hit     = (|(set_lost & query_is) & ~mark_hit) | cleared_hit;
  assign block_marked = |(set_lost & lost_block_is);
  assign beat_marked  = |(set_lost & lost_beat_is);
  assign block_later  = |(block_match & mark_later);
  assign beat_later   = |(beat_match & mark_later);
  assign keep_mark    = (set_activate & mark_later[activate_set] & ~set_stale[activate_set]) | (set_discard & mark_hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_known <= 1'b0;
    end else begin
      skip_known <= lost_hit;
    end
  end

  assign skip_late = side_skip & ~skip_known;

  // Oldest unmarked READY set of a lost channel block's slot
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      block_match[s] = lost_block_valid & (~block_marked | mark_later[s]) & (set_state[s] == READY) &
                       ~set_stale[s] & (set_slot[s] == lost_block_slot);
      beat_match[s]  = lost_beat_valid & (~beat_marked | mark_later[s]) & (set_state[s] == READY) &
                       ~set_stale[s] & (set_slot[s] == lost_beat_slot);
    end
    for (int s = 0; s < 4; s++) begin
      stale_mark[s] = block_match[s] | beat_match[s];
      for (int j = 0; j < 4; j++) begin
        if ((block_match[s] && block_match[j] && older[j][s]) || (beat_match[s] && beat_match[j] && older[j][s])) begin
          stale_mark[s] = 1'b0;
        end
      end
    end
  end

  // A core reset keeps side_lost, since the sets of those carrier-slots still
  // follow on the weight stream and are stale when they come, and adds the
  // carrier-slots of the channel sides that it clears without a set of their
  // own in the table or a lost mark: their sets still follow as well and
  // have no channel block left. A set that the reset cuts, its first beat
  // still in the port register included, ends its slot's entry. An AXI reset clears side_lost, as at power-up.
  always_comb begin
    for (int i = 0; i < 72; i++) begin
      side_cut[i]     = (in_block & ~block_single & block_is[i]) |
                        (accept & in_first & ~in_single & (in_slot == 7'(i)));
      side_has_set[i] = side_cut[i];
      for (int s = 0; s < 4; s++) begin
        if (set_state[s] != FREE && set_slot[s] == 7'(i)) begin
          side_has_set[i] = 1'b1;
        end
      end
      side_cleared[i] = ((side_taken[0] && side_slots[6:0] == 7'(i)) ||
                         (side_taken[1] && side_slots[13:7] == 7'(i))) &&
                        !side_has_set[i] && !set_lost[i];
    end
  end

  always_ff @(posedge clk) begin
    if (config_reset) begin
      side_lost <= '0;
    end else if (!rst_n) begin
      side_lost <= (side_lost & ~side_cut) | side_cleared;
    end else begin
      for (int i = 0; i < 72; i++) begin
        if ((lost_block_valid && lost_block_is[i] && !(|block_match)) ||
            (lost_beat_valid && lost_beat_is[i] && !(|beat_match))) begin
          side_lost[i] <= ~set_lost[i];
        end
        if ((block_done && !block_single && block_is[i]) || lost_now[i]) begin
          side_lost[i] <= 1'b0;
        end
        if (lost_old && block_is[i]) begin
          side_lost[i] <= 1'b0;
        end
      end
    end
  end

  // The marks see no AXI reset, since a marked side is still owed its skip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_lost <= '0;
    end else begin
      for (int i = 0; i < 72; i++) begin
        if ((set_activate || set_discard || side_skip) && query_is[i] && !keep_mark) begin
          set_lost[i] <= 1'b0;
        end
        if (lost_old && block_is[i]) begin
          set_lost[i] <= ~side_lost[i];
        end
        if (lost_now[i]) begin
          set_lost[i] <= ~side_lost[i];
        end
        if ((lost_block_valid && lost_block_is[i] && !block_later) ||
            (lost_beat_valid && lost_beat_is[i] && !beat_later)) begin
          set_lost[i] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sets cleared by a core reset
  // ---------------------------------------------------------------------------
  // A READY or FILLING set that a core reset clears leaves its carrier-slot,
  // unless a side of that slot was taken too. The next side of the slot is
  // skipped on it, and the first update after the reset ends every such
  // record, since the slot's later blocks follow four others. A lost channel
  // block of the slot ends its record too, since that block was the side
  // that the record was for, and so does a later core reset that cuts or
  // clears a channel side of the slot, which loses that block. These flops
  // see no core reset, so an AXI reset clears them, as at power-up.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      cleared_take[s] = ((set_state[s] == READY && !set_stale[s]) ||
                         (set_state[s] == FILLING && !block_stale && !fill_known_lost)) &&
                        !(side_taken[0] && side_slots[6:0] == set_slot[s]) &&
                        !(side_taken[1] && side_slots[13:7] == set_slot[s]);
      cleared_match[s] = cleared[s] & (cleared_slot[s] == query_slot);
      cleared_lost[s]  = cleared[s] & ((lost_block_valid && cleared_slot[s] == lost_block_slot) ||
                                       (lost_beat_valid && cleared_slot[s] == lost_beat_slot));
      cleared_cut[s]   = cleared[s] & ((side_taken[0] && side_slots[6:0] == cleared_slot[s]) ||
                                       (side_taken[1] && side_slots[13:7] == cleared_slot[s]));
    end
    cleared_first = cleared_match & ~(cleared_match << 1) & ~(cleared_match << 2) & ~(cleared_match << 3);
  end

  assign cleared_hit = |cleared_match;

  always_ff @(posedge clk) begin
    if (config_reset) begin
      cleared <= '0;
    end else if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        if (cleared_cut[s]) begin
          cleared[s] <= 1'b0;
        end
        if (cleared_take[s]) begin
          cleared[s]      <= 1'b1;
          cleared_slot[s] <= set_slot[s];
        end
      end
    end else if (set_activate) begin
      cleared <= '0;
    end else begin
      cleared <= cleared & ~(side_skip ? cleared_first : 4'd0) & ~cleared_lost;
    end
  end

  always_comb begin
    in_block_n = in_block;
    if (accept && (in_first || in_block)) begin
      in_block_n = (in_first ? start_ok : 1'b1) & ~block_done & ~block_broken;
    end
  end

  always_comb begin
    beat_n         = beat;
    block_single_n = block_single;
    if (accept) begin
      if (in_first) begin
        block_single_n = in_single;
        beat_n         = 7'd1;
      end else if (in_block) begin
        beat_n = beat + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block     <= 1'b0;
      block_single <= 1'b0;
      fill_set     <= 2'd0;
      beat         <= 7'd0;
      after_reset  <= 1'b1;
      weight_lost  <= 2'd0;
    end else begin
      in_block     <= in_block_n;
      block_single <= block_single_n;
      beat         <= beat_n;
      weight_lost  <= 2'(drop_after_reset | old_broken | block_broken) + 2'(old_broken & block_broken);
      if (accept) begin
        after_reset <= 1'b0;
        if (in_first) begin
          fill_set <= cur_set;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && in_first) begin
      block_slot <= in_slot;
      block_code <= in_code;
    end
  end

  // ---------------------------------------------------------------------------
  // Set table
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < 4; s++) begin : g_set
    always_comb begin
      set_state_n[s] = set_state[s];

      if ((stale_open || stale_now || stale_seek) && set_state[s] == READY) begin
        set_state_n[s] = FREE;
      end

      if (set_activate) begin
        if (activate_set == 2'(s)) begin
          set_state_n[s] = ACTIVE;
        end else if (set_state[s] == ACTIVE) begin
          set_state_n[s] = FREE;
        end else if (set_state[s] == READY && older[s][activate_set]) begin
          set_state_n[s] = FREE;
        end
      end

      // A skipped carrier-slot never uses its weights
      if (set_discard && set_state[s] == READY && set_slot[s] == query_slot) begin
        set_state_n[s] = FREE;
      end

      if (old_broken && !block_single && fill_set == 2'(s)) begin
        set_state_n[s] = FREE;
      end

      if (accept && !cur_single && cur_set == 2'(s) && (open_block || (!in_first && in_block))) begin
        if (block_done) begin
          set_state_n[s] = stale_done ? FREE : READY;
        end else if (block_broken) begin
          set_state_n[s] = FREE;
        end else begin
          set_state_n[s] = FILLING;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_state[s] <= FREE;
      end else begin
        set_state[s] <= set_state_n[s];
      end
    end

    always_ff @(posedge clk) begin
      if (open_block && !in_single && cur_set == 2'(s)) begin
        set_slot[s] <= in_slot;
      end
    end

    // Known stale: the channel block of its carrier-slot was lost
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_stale[s] <= 1'b0;
      end else if (open_block && !in_single && cur_set == 2'(s)) begin
        set_stale[s] <= 1'b0;
      end else if (stale_mark[s] || (block_done && !cur_single && cur_set == 2'(s) && fill_known_lost)) begin
        set_stale[s] <= 1'b1;
      end
    end

    // Older than a lost mark of its carrier-slot
    assign mark_set[s] = (set_state[s] == READY) & ~set_stale[s] &
                         (((lost_old | cont_broken) & (set_slot[s] == block_slot)) |
                          (first_broken & ~stale_open & (set_slot[s] == in_slot)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mark_later[s] <= 1'b0;
      end else if (open_block && !in_single && cur_set == 2'(s)) begin
        mark_later[s] <= 1'b0;
      end else if (mark_set[s]) begin
        mark_later[s] <= 1'b1;
      end
    end

    // Arrival order, older[i][j] = set i was opened before set j
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        older[s] <= 4'd0;
      end else if (open_block && !in_single) begin
        if (cur_set == 2'(s)) begin
          older[s] <= 4'd0;
        end else begin
          older[s][cur_set] <= 1'b1;
        end
      end
    end
  end

  // Oldest ready set of a carrier-slot
  always_comb begin
    logic [3:0] match;
    ready_any   = 1'b0;
    filling_any = 1'b0;
    for (int i = 0; i < 4; i++) begin
      match[i]    = (set_state[i] == READY) && (set_slot[i] == query_slot);
      ready_any   = ready_any | (set_state[i] == READY);
      filling_any = filling_any | (set_state[i] == FILLING);
    end
    query_hit = |match;
    query_set = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (match[i] && !(|(match & ~older[i] & ~(4'd1 << i)))) begin
        query_set = 2'(i);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beam buffer
  // ---------------------------------------------------------------------------
  assign beam_ok_last  = last_full_valid & (block_slot == last_full_slot) & last_full_mask[block_code];
  assign beam_ok_grant = last_full_valid & (beam_slot == last_full_slot) & last_full_mask[beam_code] & active_valid;

  always_ff @(posedge clk) begin
    if (accept && cur_single && (open_block || (!in_first && in_block))) begin
      beam_word[write_beat[2:0]] <= in_data;
    end
  end

  always_comb begin
    beam_pending_n = beam_pending;
    copying_n      = copying;
    if (block_done && cur_single) begin
      beam_pending_n = beam_ok_last;
    end
    if (beam_grant && beam_pending) begin
      copying_n      = beam_ok_grant;
      beam_pending_n = 1'b0;
    end else if (copying && copy_index == 2'd3) begin
      copying_n = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_pending <= 1'b0;
      beam_refused <= 1'b0;
      beam_copied  <= 1'b0;
      copying      <= 1'b0;
      copy_index   <= 2'd0;
    end else begin
      beam_pending <= beam_pending_n;
      copying      <= copying_n;
      beam_refused <= 1'b0;
      beam_copied  <= 1'b0;

      if (block_done && cur_single) begin
        beam_refused <= ~beam_ok_last;
      end

      if (beam_grant && beam_pending) begin
        beam_refused <= ~beam_ok_grant;
        copy_index   <= 2'd0;
      end else if (copying) begin
        copy_index <= copy_index + 2'd1;
        if (copy_index == 2'd3) begin
          beam_copied <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_done && cur_single) begin
      beam_slot <= block_slot;
      beam_code <= block_code;
    end
  end

  // ---------------------------------------------------------------------------
  // Weight memory write request
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_en <= 2'd0;
    end else begin
      weight_en <= 2'd0;
      if (copying) begin
        weight_en <= 2'b11;
      end else if (accept && !cur_single && (open_block || (!in_first && in_block))) begin
        weight_en[write_beat[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copying) begin
      weight_addr   <= {active_set, beam_code, copy_index};
      weight_wdata0 <= beam_word[{copy_index, 1'b0}];
      weight_wdata1 <= beam_word[{copy_index, 1'b1}];
    end else begin
      weight_addr   <= {cur_set, write_beat[6:3], write_beat[2:1]};
      weight_wdata0 <= in_data;
      weight_wdata1 <= in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // The port beat is framed against the state that the registered beat
  // leaves, which is the state that will handle it. Between blocks the
  // waiting beat shows what it needs, because a stream source holds a beat
  // until it is taken. Ready then rises one cycle later.
  always_comb begin
    any_free_n = 1'b0;
    for (int i = 0; i < 4; i++) begin
      any_free_n = any_free_n | (set_state_n[i] == FREE);
    end
  end

  assign port_accept = bw_valid & bw_ready;
  assign port_start  = bw_single ? ~beam_pending_n : ((in_block_n & ~block_single_n) | any_free_n);
  assign port_single = bw_first ? bw_single : block_single_n;
  assign port_beat   = bw_first ? 7'd0 : beat_n;
  assign port_end    = port_single ? (port_beat == 7'd7) : (port_beat == 7'd127);
  assign port_block  = (port_accept && (bw_first || in_block_n)) ?
                       ((bw_first ? port_start : 1'b1) & ~port_end & ~bw_last) : in_block_n;
  assign port_seek   = ~port_accept & bw_valid & ~beam_pending_n & ~copying_n &
                       (~bw_first | bw_single | any_free_n);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bw_ready <= 1'b0;
    end else begin
      bw_ready <= port_block | port_seek;
    end
  end

endmodule
