diff -ru a/tb/smg_tb.sv b/tb/smg_tb.sv
--- a/tb/smg_tb.sv	2026-12-30 03:11:44.856075144 +0000
+++ b/tb/smg_tb.sv	2026-12-30 03:11:44.859221654 +0000
@@ -128,6 +128,7 @@
 
   localparam int FLAG_CHEST_LOST   = 0;
   localparam int FLAG_WEIGHT_LOST  = 1;
+  localparam int FLAG_GRAM_SAT     = 2;
   localparam int FLAG_BEAM_REFUSED = 3;
   localparam int FLAG_SLOT_SKIPPED = 4;
 
@@ -155,6 +156,13 @@
   int          gram_lanes;
   int          ready_mode = 0;
   int          ready_percent;
+  int          ready_credits = 0;
+
+  // B1: a single-beam grant waits for the band of its own carrier-slot
+  // (+hold=0 when the arbitration change is left out)
+  bit          hold_expected = 1'b1;
+  bit          allow_late = 1'b0;
+  bit          exp_gram_sat;
 
   // sampled at the falling core edge, used at the next rising edge
   logic        s_chest_ready;
@@ -311,8 +319,11 @@
                  band_pair !== prev_band_pair || band_last !== prev_band_last)
           fail("band beat changed before it was accepted");
       end
-      if (band_valid === 1'b1 && band_ready === 1'b1)
+      if (band_valid === 1'b1 && band_ready === 1'b1) begin
         take_beat();
+        if (ready_credits > 0)
+          ready_credits--;
+      end
     end
     if (axi_quiet) begin
       if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
@@ -397,6 +408,7 @@
 
     r.seen[m] = 1'b1;
     r.beats++;
+    r.last_beat_cycle = core_cycle;
     r.remaining--;
     rebuilt[2 * m]     = even_word;
     rebuilt[2 * m + 1] = odd_word;
@@ -428,6 +440,8 @@
       full_done_seen++;
     end
     exp_sat_entries += r.saturated_entries(c);
+    if (r.saturated_entries(c) > 0)
+      exp_gram_sat = 1'b1;
     if (r.measured && r.start_cycle >= 0) begin
       cycles = core_cycle - r.start_cycle;
       $display("NOTE update slot %0d kind %0d took %0d cycles", r.slot, r.beam, cycles);
@@ -449,6 +463,7 @@
     case (ready_mode)
       0:       band_ready <= 1'b1;
       1:       band_ready <= ($urandom_range(99) < ready_percent);
+      3:       band_ready <= (ready_credits > 0);
       default: band_ready <= 1'b0;
     endcase
   end
@@ -514,11 +529,12 @@
     r = new(cs, 1'b1, code);
     r.add_candidate(m);
 
-    // earlier bands of this slot still streaming may show the new entries
+    // earlier bands of this slot still streaming may show the new entries,
+    // unless it is a full update's band that the grant waits for
     foreach (expq[q]) begin
       band_record earlier;
       earlier = expq[q];
-      if (earlier.slot == cs)
+      if (earlier.slot == cs && (earlier.beam || !hold_expected || allow_late))
         earlier.add_late_values(m, code);
     end
     expq.push_back(r);
@@ -1031,6 +1047,7 @@
     exp_sat_entries  = 0;
     exp_full_done    = 0;
     exp_beam_done    = 0;
+    exp_gram_sat     = 1'b0;
   endfunction
 
   task automatic check_counters(string where);
@@ -3406,15 +3423,16 @@
     repeat (50) core_step();
 
     read_reg(ADDR_STATUS, status);
-    check_equal("STATUS flags", status[4:0], 5'b11011);
+    check_equal("STATUS flags", status[4:0], 5'b11011 | {2'b00, exp_gram_sat, 2'b00});
     check_counters("status");
     write_reg(ADDR_STATUS, 32'h0);
     read_reg(ADDR_STATUS, status);
-    check_equal("STATUS flags after a write of 0", status[4:0], 5'b11011);
+    check_equal("STATUS flags after a write of 0", status[4:0], 5'b11011 | {2'b00, exp_gram_sat, 2'b00});
     write_reg(ADDR_STATUS, 32'h12);
     read_reg(ADDR_STATUS, status);
-    check_equal("STATUS flags after clearing two", status[4:0], 5'b01001);
+    check_equal("STATUS flags after clearing two", status[4:0], 5'b01001 | {2'b00, exp_gram_sat, 2'b00});
     write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
+    exp_gram_sat = 1'b0;
     read_reg(ADDR_STATUS, status);
     check_equal("STATUS after clearing all", status, 0);
 
@@ -3877,6 +3895,686 @@
     finish_checks("table port");
   endtask
 
+  // ==========================================================================
+  // Revision B1
+  // ==========================================================================
+  localparam int HOLD_SLOT          = 14;
+  localparam int NEXT_SLOT          = 47;
+  localparam int OTHER_SLOT         = 61;
+  localparam int HOLD_CYCLES        = 1500;
+  localparam int HOLD_RELEASE_LIMIT = 64;
+  localparam int SAT_SLOT           = 26;
+  localparam int SWEEP_SLOT         = 27;
+  localparam int SWEEP_WINDOW       = 3;
+  localparam int SWEEP_FIRST        = -4;
+  localparam int SWEEP_LAST         = 3;
+
+  // --------------------------------------------------------------------------
+  // Hold helpers
+  // --------------------------------------------------------------------------
+  // Waits until the update running has finished computing (STATUS bit 16)
+  task automatic wait_compute_done(string what);
+    logic [31:0] status;
+    int          polls;
+    repeat (100) core_step();
+    polls = 0;
+    do begin
+      read_reg(ADDR_STATUS, status);
+      polls++;
+    end while (status[16] && polls < 2000);
+    if (status[16])
+      fail($sformatf("%s still computing after %0d status reads", what, polls));
+  endtask
+
+  // Full update whose band is sent up to its last pair, which then waits at
+  // the port with band_ready low
+  task automatic full_to_last_pair(int cs, output band_record r);
+    smg_model m;
+    ready_mode    = 3;
+    ready_credits = PAIRS - 1;
+    m = new_model(0);
+    r = expect_full(cs, m);
+    fork
+      send_weights(cs, m, 0);
+      send_chest(cs, m, 0);
+    join
+    wait_beats(r, PAIRS - 1);
+    repeat (20) core_step();
+    if (band_valid !== 1'b1 || int'(band_slot) != cs || band_kind !== 1'b0 || int'(band_pair) != PAIRS - 1)
+      fail($sformatf("last pair of slot %0d not waiting at the port", cs));
+  endtask
+
+  // A single-beam block, and a second one offered behind it whose first beat
+  // shows when the first block has been granted and copied
+  task automatic beam_and_probe(int cs, int code, int probe_code, output band_record beam,
+                                output band_record probe, output stream_job probe_job);
+    logic [31:0] beam_weight  [ANTENNAS];
+    logic [31:0] probe_weight [ANTENNAS];
+    random_beam(0, beam_weight);
+    beam = expect_beam(cs, code, beam_weight);
+    send_beam(cs, code, beam_weight, 0);
+    random_beam(0, probe_weight);
+    probe = expect_beam(cs, probe_code, probe_weight);
+    probe_job = beam_block(cs, probe_code, probe_weight, 0);
+    bw_jobs.push_back(probe_job);
+  endtask
+
+  // Watches a hold for `cycles` cycles: held, nothing computes and the probe
+  // waits; without the hold the probe must be taken
+  task automatic watch_hold(string what, stream_job probe_job, int cycles);
+    logic [31:0] status;
+    longint      end_cycle;
+    bit          reported;
+    end_cycle = core_cycle + cycles;
+    reported = 1'b0;
+    while (core_cycle < end_cycle) begin
+      if (axi_quiet) begin
+        core_step();
+        continue;
+      end
+      read_reg(ADDR_STATUS, status);
+      if (hold_expected && !reported && (status[16] || status[17] || probe_job.first_cycle >= 0)) begin
+        fail($sformatf("%s: single-beam block not held (STATUS %08h, probe taken at %0d)", what, status,
+                       probe_job.first_cycle));
+        reported = 1'b1;
+      end
+      if (!status[18] && !reported) begin
+        fail($sformatf("%s: BAND_BUSY low while the last pair waits", what));
+        reported = 1'b1;
+      end
+      repeat (40) core_step();
+    end
+    if (!hold_expected && probe_job.first_cycle < 0)
+      fail($sformatf("%s: without the hold the single-beam block was not granted", what));
+    if (hold_expected && !reported)
+      $display("CHECK %s: held for %0d cycles: pass", what, cycles);
+  endtask
+
+  // Releases the last pair and checks that the grant follows it
+  task automatic release_last_pair(string what, band_record full, stream_job probe_job, longint not_before);
+    longint release_edge;
+    longint delay;
+    int     waited;
+    ready_credits = 1;
+    waited = 0;
+    while (full.remaining > 0 && waited < 100) begin
+      core_step();
+      waited++;
+    end
+    release_edge = full.last_beat_cycle;
+    ready_mode = 0;
+    waited = 0;
+    while (probe_job.first_cycle < 0 && waited < 5000) begin
+      core_step();
+      waited++;
+    end
+    if (!hold_expected)
+      return;
+    if (release_edge < not_before)
+      release_edge = not_before;
+    delay = probe_job.first_cycle - release_edge;
+    if (probe_job.first_cycle < 0 || delay <= 0 || delay > HOLD_RELEASE_LIMIT)
+      fail($sformatf("%s: probe block taken %0d cycles after the release at %0d (limit %0d)", what, delay,
+                     release_edge, HOLD_RELEASE_LIMIT));
+    else
+      $display("CHECK %s: released at cycle %0d, probe block taken %0d cycles later: pass", what,
+               release_edge, delay);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Hold across a whole band, released on its last pair
+  // --------------------------------------------------------------------------
+  task automatic test_b1_hold();
+    band_record full;
+    band_record beam;
+    band_record probe;
+    band_record next;
+    smg_model   m;
+    smg_model   next_model;
+    stream_job  probe_job;
+
+    write_shift(20);
+    configure_slot(HOLD_SLOT, random_entry(16, 16));
+    configure_slot(NEXT_SLOT, random_entry(8, 16));
+
+    // band held back from its first pair while the update computes
+    ready_mode    = 3;
+    ready_credits = 0;
+    m = new_model(0);
+    full = expect_full(HOLD_SLOT, m);
+    fork
+      send_weights(HOLD_SLOT, m, 0);
+      send_chest(HOLD_SLOT, m, 0);
+    join
+    wait_compute_done("full update");
+
+    // the next slot's weight set is in before the single-beam block and its
+    // channel block completes during the hold, so it must wait as well
+    next_model = new_model(0);
+    send_weights(NEXT_SLOT, next_model, 0);
+    beam_and_probe(HOLD_SLOT, 5, 9, beam, probe, probe_job);
+    next = full_record(NEXT_SLOT, next_model);
+    expq.push_back(next);
+    active_slot  = NEXT_SLOT;
+    active_model = next.model[0];
+    send_chest(NEXT_SLOT, next_model, 0);
+
+    // the whole band up to its last pair, one beat at a time at random moments
+    while (full.beats < PAIRS - 1) begin
+      if (ready_credits == 0 && $urandom_range(99) < 20)
+        ready_credits = 1;
+      core_step();
+    end
+    repeat (20) core_step();
+    if (band_valid !== 1'b1 || int'(band_pair) != PAIRS - 1)
+      fail("b1_hold: last pair not waiting at the port");
+    watch_hold("b1_hold", probe_job, HOLD_CYCLES);
+    release_last_pair("b1_hold release on the last pair", full, probe_job, 0);
+    finish_checks("b1_hold");
+    if (errors == 0)
+      $display("CHECK b1_hold: full band with its own values, single-beam bands and next update as modelled: pass");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Another carrier-slot: not held
+  // --------------------------------------------------------------------------
+  task automatic test_b1_other_slot();
+    band_record   first;
+    band_record   second;
+    band_record   beam;
+    band_record   probe;
+    band_record   r;
+    smg_model     m;
+    stream_job    probe_job;
+    logic [31:0]  beam_weight [ANTENNAS];
+    int           waited;
+    longint       refused_cycle;
+
+    write_shift(20);
+    configure_slot(HOLD_SLOT, random_entry(16, 16));
+    configure_slot(OTHER_SLOT, random_entry(16, 16));
+
+    // a block for another carrier-slot is refused at its last beat, and the
+    // next block is taken at once while the last pair waits
+    full_to_last_pair(HOLD_SLOT, first);
+    random_beam(0, beam_weight);
+    r = expect_beam(OTHER_SLOT, 3, beam_weight);
+    if (r != null)
+      fail("bench expected a refusal of the block for another carrier-slot");
+    send_beam(OTHER_SLOT, 3, beam_weight, 0);
+    refused_cycle = last_bw_cycle;
+    m = new_model(0);
+    probe_job = weight_block(OTHER_SLOT, m, 0);
+    bw_jobs.push_back(probe_job);
+    waited = 0;
+    while (probe_job.first_cycle < 0 && waited < 200) begin
+      core_step();
+      waited++;
+    end
+    if (probe_job.first_cycle < 0 || first.remaining != 1)
+      fail($sformatf("b1_other_slot: block for slot %0d held while slot %0d's last pair waited", OTHER_SLOT,
+                     HOLD_SLOT));
+    else
+      $display("CHECK b1_other_slot: block for slot %0d refused and the next block taken %0d cycles later: pass",
+               OTHER_SLOT, probe_job.first_cycle - refused_cycle);
+    repeat (50) core_step();
+    check_counters("block for another carrier-slot");
+    r = expect_full(OTHER_SLOT, m);
+    send_chest(OTHER_SLOT, m, 0);
+    ready_mode = 0;
+    finish_checks("b1_other_slot, refusal");
+
+    // a block whose own full band waits behind another slot's last pair is
+    // held until that band has been sent, although the pair at the port is
+    // not of its carrier-slot
+    full_to_last_pair(HOLD_SLOT, first);
+    m = new_model(0);
+    second = expect_full(OTHER_SLOT, m);
+    fork
+      send_weights(OTHER_SLOT, m, 0);
+      send_chest(OTHER_SLOT, m, 0);
+    join
+    wait_compute_done("full update of the other slot");
+    beam_and_probe(OTHER_SLOT, 3, 12, beam, probe, probe_job);
+    watch_hold("b1_other_slot with slot 14's pair at the port", probe_job, 600);
+    ready_credits = PAIRS;
+    wait_beats(second, PAIRS - 1);
+    repeat (20) core_step();
+    watch_hold("b1_other_slot with its own last pair at the port", probe_job, 300);
+    release_last_pair("b1_other_slot release on its own last pair", second, probe_job, 0);
+    finish_checks("b1_other_slot");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Resets in mid-hold
+  // --------------------------------------------------------------------------
+  task automatic test_b1_hold_reset();
+    band_record full;
+    band_record beam;
+    band_record probe;
+    band_record r;
+    stream_job  probe_job;
+    smg_model   m;
+    longint     release_edge;
+
+    // core reset: the held block, the probe and the band are gone
+    write_shift(20);
+    configure_slot(HOLD_SLOT, random_entry(16, 16));
+    full_to_last_pair(HOLD_SLOT, full);
+    beam_and_probe(HOLD_SLOT, 2, 7, beam, probe, probe_job);
+    watch_hold("b1_hold_reset before a core reset", probe_job, 300);
+    core_reset_pulse();
+    ready_mode = 0;
+    repeat (2000) core_step();
+    check_counters("core reset in mid-hold");
+    beam_update(HOLD_SLOT, 2, 0, 1'b0, r);
+    if (r != null)
+      fail("b1_hold_reset: bench expected a refusal after the core reset");
+    repeat (50) core_step();
+    check_counters("single-beam block after the core reset");
+    if (errors == 0)
+      $display("CHECK b1_hold_reset core reset: no beat after the reset, counters cleared, next block refused: pass");
+
+    // AXI reset during the hold, released while the pair still waits
+    full_to_last_pair(HOLD_SLOT, full);
+    beam_and_probe(HOLD_SLOT, 4, 11, beam, probe, probe_job);
+    watch_hold("b1_hold_reset before an AXI reset", probe_job, 300);
+    axi_reset_pulse();
+    watch_hold("b1_hold_reset after an AXI reset", probe_job, 300);
+    release_last_pair("b1_hold_reset AXI reset over before the release", full, probe_job, 0);
+    finish_checks("b1_hold_reset AXI reset");
+
+    // AXI reset held across the release of the last pair: the grant waits
+    // for the AXI domain as well
+    write_shift(20);
+    configure_slot(HOLD_SLOT, random_entry(16, 16));
+    full_to_last_pair(HOLD_SLOT, full);
+    beam_and_probe(HOLD_SLOT, 6, 13, beam, probe, probe_job);
+    watch_hold("b1_hold_reset before a long AXI reset", probe_job, 300);
+    axi_reset_begin();
+    repeat (AXI_RESET_CYCLES) axi_step();
+    ready_credits = 1;
+    while (full.remaining > 0)
+      core_step();
+    ready_mode = 0;
+    repeat (100) core_step();
+    if (hold_expected && probe_job.first_cycle >= 0)
+      fail("b1_hold_reset: single-beam block granted while the AXI domain was in reset");
+    axi_reset_end(1);
+    release_edge = core_cycle;
+    repeat (FIRST_ACCEPT_EDGE - 1) axi_step();
+    axi_quiet = 1'b0;
+    release_last_pair("b1_hold_reset grant after the AXI release", full, probe_job, release_edge);
+    finish_checks("b1_hold_reset");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // GRAM_SAT set by a saturated entry and read sticky
+  // --------------------------------------------------------------------------
+  task automatic check_gram_sat(string where);
+    logic [31:0] status;
+    read_reg(ADDR_STATUS, status);
+    if (status[FLAG_GRAM_SAT] !== exp_gram_sat)
+      fail($sformatf("%s: GRAM_SAT reads %0d, expected %0d", where, status[FLAG_GRAM_SAT], exp_gram_sat));
+    else
+      $display("CHECK GRAM_SAT %s: %0d: pass", where, exp_gram_sat);
+  endtask
+
+  task automatic test_b1_gram_sat();
+    band_record  r;
+    smg_model    m;
+    logic [31:0] beam_weight [ANTENNAS];
+    longint      write_cycle;
+    int          tries;
+
+    check_gram_sat("after reset");
+
+    // every part at full scale and shift 0: entries clip
+    write_shift(0);
+    configure_slot(SAT_SLOT, random_entry(16, 16));
+    m = new_model(1);
+    full_update(SAT_SLOT, m, 0, 1'b0, r);
+    if (r.saturated_entries(0) == 0)
+      fail("bench: the saturating update has no saturated entry");
+    wait_bands();
+    check_counters("saturating update");
+    check_gram_sat("after a saturating full update");
+
+    // sticky: an update without saturation, clears of other bits, partial
+    // strobes and an AXI reset leave it set
+    write_shift(20);
+    tries = 0;
+    do begin
+      m = new_model(2);
+      r = full_record(SAT_SLOT, m);
+      tries++;
+    end while (r.saturated_entries(0) != 0 && tries < 20);
+    expq.push_back(r);
+    active_slot  = SAT_SLOT;
+    active_model = r.model[0];
+    fork
+      send_weights(SAT_SLOT, m, 0);
+      send_chest(SAT_SLOT, m, 0);
+    join
+    wait_bands();
+    check_gram_sat("after an update without saturation");
+    write_reg(ADDR_STATUS, 32'h0000_001B);
+    check_gram_sat("after clearing the other flags");
+    axi_write(ADDR_STATUS, 32'h0000_0004, 4'h1, 0, 0, write_cycle);
+    axi_write(ADDR_STATUS, 32'h0000_0004, 4'h7, 0, 0, write_cycle);
+    check_gram_sat("after clears with partial strobes");
+    axi_reset_pulse();
+    check_gram_sat("after an AXI reset");
+
+    // cleared by its write-one-to-clear
+    write_reg(ADDR_STATUS, 32'h0000_0004);
+    exp_gram_sat = 1'b0;
+    check_gram_sat("after its clear");
+
+    // set again by a single-beam update alone, at shift 0 after small values
+    write_shift(0);
+    configure_slot(SAT_SLOT, random_entry(16, 16));
+    tries = 0;
+    do begin
+      m = new_model(2);
+      r = full_record(SAT_SLOT, m);
+      tries++;
+    end while (r.saturated_entries(0) != 0 && tries < 20);
+    expq.push_back(r);
+    active_slot  = SAT_SLOT;
+    active_model = r.model[0];
+    fork
+      send_weights(SAT_SLOT, m, 0);
+      send_chest(SAT_SLOT, m, 0);
+    join
+    wait_bands();
+    check_gram_sat("after a second update without saturation");
+    begin
+      int code;
+      do code = $urandom_range(15); while (!active_model.entry[code]);
+      random_beam(1, beam_weight);
+      r = expect_beam(SAT_SLOT, code, beam_weight);
+      if (r == null || r.saturated_entries(0) == 0)
+        fail("bench: the single-beam update has no saturated entry");
+      send_beam(SAT_SLOT, code, beam_weight, 0);
+    end
+    wait_bands();
+    check_counters("saturating single-beam update");
+    check_gram_sat("after a saturating single-beam update");
+
+    // cleared by a core reset
+    core_reset_pulse();
+    check_gram_sat("after a core reset");
+    finish_checks("b1_gram_sat");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // GRAM_SAT clear against its event, every core-cycle offset
+  // --------------------------------------------------------------------------
+  // The event is one saturated entry of a single-beam update. Its set edge T
+  // is found from STATUS reads, whose data edge D sees the flag when
+  // T <= D - 1. Reads and writes land on axi_clk edges, so the single-beam
+  // block is moved by one core cycle to reach both parities.
+  int          axi_parity;
+  longint      read_lag;
+  longint      write_lag;
+  longint      beam_lag;
+  logic [31:0] sweep_weight [ANTENNAS];
+
+  function automatic bit axi_edge(longint edge_index);
+    return int'(edge_index % 2) == axi_parity;
+  endfunction
+
+  // AR presented just after core edge `present`; returns the data edge
+  task automatic precise_read(longint present, output logic [31:0] data, output longint data_edge);
+    bit ready_before;
+    bit rvalid_before;
+    int n;
+    while (core_cycle < present)
+      core_step();
+    s_axi_araddr  = ADDR_STATUS;
+    s_axi_arvalid = 1'b1;
+    s_axi_rready  = 1'b0;
+    data_edge = -1;
+    for (n = 0; n < 40 && s_axi_arvalid; n++) begin
+      ready_before = s_axi_arready;
+      core_step();
+      if (axi_edge(core_cycle) && ready_before)
+        s_axi_arvalid = 1'b0;
+    end
+    for (n = 0; n < 40 && data_edge < 0; n++) begin
+      rvalid_before = s_axi_rvalid;
+      core_step();
+      if (!rvalid_before && s_axi_rvalid === 1'b1) begin
+        data_edge = core_cycle;
+        data = s_axi_rdata;
+      end
+    end
+    s_axi_rready = 1'b1;
+    do begin
+      rvalid_before = s_axi_rvalid;
+      core_step();
+    end while (!(axi_edge(core_cycle) && rvalid_before));
+    s_axi_rready = 1'b0;
+    if (data_edge < 0)
+      fail("bench: precise STATUS read got no data");
+  endtask
+
+  // AW and W presented together just after core edge `present`; returns the write edge
+  task automatic precise_clear(longint present, output longint write_edge);
+    bit aw_before;
+    bit w_before;
+    bit b_before;
+    int n;
+    while (core_cycle < present)
+      core_step();
+    s_axi_awaddr  = ADDR_STATUS;
+    s_axi_wdata   = 32'h0000_0004;
+    s_axi_wstrb   = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid  = 1'b1;
+    s_axi_bready  = 1'b1;
+    write_edge = -1;
+    for (n = 0; n < 40 && write_edge < 0; n++) begin
+      aw_before = s_axi_awready;
+      w_before  = s_axi_wready;
+      core_step();
+      if (axi_edge(core_cycle)) begin
+        if (s_axi_awvalid && aw_before)
+          s_axi_awvalid = 1'b0;
+        if (s_axi_wvalid && w_before) begin
+          s_axi_wvalid = 1'b0;
+          write_edge = core_cycle;
+        end
+      end
+    end
+    for (n = 0; n < 40; n++) begin
+      b_before = s_axi_bvalid;
+      core_step();
+      if (axi_edge(core_cycle) && b_before)
+        break;
+    end
+    s_axi_bready = 1'b0;
+    if (write_edge < 0)
+      fail("bench: precise STATUS clear not taken");
+  endtask
+
+  // Parity of L that puts L + k on an axi_clk edge
+  function automatic int parity_for(longint k);
+    return int'((((longint'(axi_parity) - k) % 2) + 2) % 2);
+  endfunction
+
+  // First core edge after `from` that is not an axi_clk edge
+  function automatic longint core_only_edge(longint from);
+    return axi_edge(from + 1) ? from + 2 : from + 1;
+  endfunction
+
+  // One single-beam update of the sweep slot, its last beat at an edge of
+  // the given parity; returns that edge (L)
+  task automatic sweep_beam(int parity, output longint last_edge);
+    band_record r;
+    stream_job  job;
+    longint     queued;
+    wait_bands();
+    repeat (20) core_step();
+    if (beam_lag >= 0)
+      while (int'((core_cycle + beam_lag) % 2) != parity)
+        core_step();
+    #1;
+    queued = core_cycle;
+    r = expect_beam(SWEEP_SLOT, 0, sweep_weight);
+    if (r == null || r.saturated_entries(0) != 1)
+      fail("bench: the sweep's single-beam update must saturate exactly one entry");
+    job = beam_block(SWEEP_SLOT, 0, sweep_weight, 0);
+    bw_jobs.push_back(job);
+    while (!job.done)
+      core_step();
+    last_edge = job.last_cycle;
+    if (beam_lag < 0)
+      beam_lag = last_edge - queued;
+    if (last_edge - queued != beam_lag)
+      fail("bench: the single-beam block's timing is not repeatable");
+  endtask
+
+  // Flag 0 with no event pending
+  task automatic sweep_idle();
+    wait_bands();
+    repeat (20) core_step();
+    write_reg(ADDR_STATUS, 32'h0000_0004);
+    exp_gram_sat = 1'b0;
+  endtask
+
+  // Read whose data edge is L + k; returns the flag
+  task automatic sweep_read(longint k, output bit seen);
+    longint      last_edge;
+    longint      data_edge;
+    logic [31:0] data;
+    sweep_idle();
+    sweep_beam(parity_for(k), last_edge);
+    precise_read(last_edge + k - read_lag - 1, data, data_edge);
+    seen = data[FLAG_GRAM_SAT];
+    if (data_edge != last_edge + k)
+      fail($sformatf("bench: read data edge at L + %0d, planned L + %0d", data_edge - last_edge, k));
+  endtask
+
+  task automatic test_b1_sat_clear();
+    smg_model     m;
+    band_record   r;
+    logic [127:0] e;
+    logic [31:0]  data;
+    longint       write_edge;
+    longint       data_edge;
+    longint       last_edge;
+    longint       first;
+    longint       low;
+    longint       high;
+    longint       set_offset;
+    bit           seen [longint];
+    bit           seen_now;
+    bit           flag;
+    bit           expected;
+    int           failures;
+
+    // one active code whose effective channel has a single tap: only its
+    // lag-0 diagonal is large, and it clips at shift 0
+    write_shift(0);
+    e = random_entry(1, 1);
+    e[15:0] = 16'h0001;
+    configure_slot(SWEEP_SLOT, e);
+    m = new_model(2);
+    for (int a = 0; a < ANTENNAS; a++)
+      for (int t = 0; t < WINDOW; t++)
+        m.chan[a][16 * entry_window(e, 0) + t] = 32'd0;
+    m.chan[0][16 * entry_window(e, 0)] = pack_word(3000, -1000);
+    for (int a = 0; a < ANTENNAS; a++) begin
+      m.weight[0][a]  = (a == 0) ? pack_word(16384, 16384) : 32'd0;
+      sweep_weight[a] = (a == 0) ? pack_word(16384, 16384) : 32'd0;
+    end
+    full_update(SWEEP_SLOT, m, 0, 1'b0, r);
+    wait_bands();
+
+    // lags of the precise accesses
+    axi_step();
+    axi_parity = int'(core_cycle % 2);
+    beam_lag   = -1;
+    read_lag   = 0;
+    write_lag  = 0;
+    first = core_only_edge(core_cycle + 4);
+    precise_read(first, data, data_edge);
+    read_lag = data_edge - (first + 1);
+    first = core_only_edge(core_cycle + 4);
+    precise_clear(first, write_edge);
+    write_lag = write_edge - (first + 1);
+    $display("NOTE precise access lags: read %0d, write %0d core cycles", read_lag, write_lag);
+
+    // coarse: reads back to back after the last beat
+    sweep_idle();
+    sweep_beam(0, last_edge);
+    low  = -1;
+    high = -1;
+    first = core_only_edge(core_cycle);
+    while (high < 0 && core_cycle < last_edge + 3000) begin
+      precise_read(first, data, data_edge);
+      if (data[FLAG_GRAM_SAT])
+        high = data_edge - last_edge;
+      else
+        low = data_edge - last_edge;
+      first = core_only_edge(core_cycle);
+    end
+    if (high < 0) begin
+      fail("b1_sat_clear: GRAM_SAT never read 1 after a saturating single-beam update");
+      return;
+    end
+
+    // fine: every read offset between the last 0 and the first 1
+    seen[low]  = 1'b0;
+    seen[high] = 1'b1;
+    if (low < read_lag + 2) begin
+      fail($sformatf("bench: GRAM_SAT already set at the first read, L + %0d", high));
+      return;
+    end
+    for (longint k = low + 1; k < high; k++) begin
+      sweep_read(k, seen_now);
+      seen[k] = seen_now;
+    end
+    set_offset = -1;
+    for (longint k = low; k <= high; k++) begin
+      if (seen[k] && set_offset < 0)
+        set_offset = k - 1;
+      if (!seen[k] && set_offset >= 0)
+        fail($sformatf("b1_sat_clear: the flag's set edge is not repeatable (read at L + %0d gives 0)", k));
+    end
+    $display("NOTE GRAM_SAT set at L + %0d (reads at L + %0d to L + %0d)", set_offset, low, high);
+
+    // sweep: the clear's write edge E at T + offset; set wins when T = E + 1
+    failures = 0;
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      longint k;
+      k = set_offset + offset;
+      sweep_idle();
+      sweep_beam(parity_for(k), last_edge);
+      precise_clear(last_edge + k - write_lag - 1, write_edge);
+      if (write_edge != last_edge + k)
+        fail($sformatf("bench: write edge at L + %0d, planned L + %0d", write_edge - last_edge, k));
+      wait_bands();
+      repeat (20) core_step();
+      read_reg(ADDR_STATUS, data);
+      flag     = data[FLAG_GRAM_SAT];
+      expected = (offset <= -1);
+      $display("CHECK GRAM_SAT clear at event offset %0d (write edge E = T %s %0d): flag %0d, expected %0d: %s",
+               offset, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, flag, expected,
+               flag == expected ? "pass" : "FAIL");
+      if (flag != expected) begin
+        failures++;
+        fail($sformatf("b1_sat_clear: clear at offset %0d leaves GRAM_SAT %0d, expected %0d", offset, flag,
+                       expected));
+      end
+    end
+    exp_gram_sat = 1'b1;
+    sweep_idle();
+    finish_checks("b1_sat_clear");
+  endtask
+
   // --------------------------------------------------------------------------
   // Several tests in one run
   // --------------------------------------------------------------------------
@@ -3884,7 +4582,9 @@
   // minimum length between them, since a design has at most twelve runs.
   task automatic restart_both();
     wait_bands();
-    ready_mode = 0;
+    ready_mode    = 0;
+    ready_credits = 0;
+    allow_late    = 1'b0;
     repeat (20) core_step();
     fork
       core_reset_pulse();
@@ -3898,26 +4598,31 @@
   task automatic run_test(string name);
     $display("NOTE test %s", name);
     case (name)
-      "workload":   test_workload();
-      "stalls":     test_stalls();
-      "beams":      test_beams();
-      "weights":    test_weights();
-      "lost_block": test_lost_block();
-      "codes":      test_codes();
-      "lost_order": test_lost_order();
-      "lost_both":  test_lost_both();
-      "lost_reset": test_lost_reset();
-      "lost_marks": test_lost_marks();
+      "workload":      test_workload();
+      "stalls":        test_stalls();
+      "beams":         test_beams();
+      "weights":       test_weights();
+      "lost_block":    test_lost_block();
+      "codes":         test_codes();
+      "lost_order":    test_lost_order();
+      "lost_both":     test_lost_both();
+      "lost_reset":    test_lost_reset();
+      "lost_marks":    test_lost_marks();
+      "b1_hold":       test_b1_hold();
+      "b1_other_slot": test_b1_other_slot();
+      "b1_hold_reset": test_b1_hold_reset();
+      "b1_gram_sat":   test_b1_gram_sat();
+      "b1_sat_clear":  test_b1_sat_clear();
       "config": begin
         test_config();
         test_table_port();
       end
-      "status":     test_status();
-      "core_reset": test_core_reset();
-      "axi_reset":  test_axi_reset();
-      "resets":     test_resets();
-      "table_port": test_table_port();
-      default:      fail($sformatf("unknown test %s", name));
+      "status":        test_status();
+      "core_reset":    test_core_reset();
+      "axi_reset":     test_axi_reset();
+      "resets":        test_resets();
+      "table_port":    test_table_port();
+      default:         fail($sformatf("unknown test %s", name));
     endcase
   endtask
 
@@ -3980,6 +4685,8 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if ($test$plusargs("hold=0"))
+      hold_expected = 1'b0;
     void'($urandom(seed));
 
     // watchdog
diff -ru a/tb/smg_tb_pkg.sv b/tb/smg_tb_pkg.sv
--- a/tb/smg_tb_pkg.sv	2026-12-30 03:11:44.855922818 +0000
+++ b/tb/smg_tb_pkg.sv	2026-12-30 03:11:44.859099555 +0000
@@ -342,6 +342,7 @@
     longint      start_cycle;
     bit          measured;
     int          beats;
+    longint      last_beat_cycle;
 
     function new(int slot_in, bit beam_in, int code_in);
       slot = slot_in;
@@ -353,6 +354,7 @@
       start_cycle = -1;
       measured = 0;
       beats = 0;
+      last_beat_cycle = -1;
       for (int e = 0; e < ENTRIES; e++)
         late_count[e] = 0;
       for (int m = 0; m < PAIRS; m++) begin
