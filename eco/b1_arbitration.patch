--- a/rtl/smg_sequencer.sv
+++ b/rtl/smg_sequencer.sv
@@ -39,6 +39,7 @@
   output logic          beam_grant,
   input  logic          beam_copied,
   input  logic          beam_refused,
+  input  logic [6:0]    beam_slot,
   output logic          last_full_valid,
   output logic [6:0]    last_full_slot,
   output logic [15:0]   last_full_mask,
@@ -56,6 +57,7 @@
   output logic [15:0]   upd_scramble,
   output logic [4:0]    band_shift,
   input  logic          upd_idle,
+  input  logic          band_busy,
 
   output logic          slot_skipped
 );
@@ -84,6 +86,7 @@
   logic         engine_idle;
   logic         sequencer_idle;
   logic         full_request;
+  logic         band_busy_same_slot;
 
   // ---------------------------------------------------------------------------
   // AXI reset state
@@ -95,12 +98,23 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Band of the same carrier-slot
+  // ---------------------------------------------------------------------------
+  // The youngest band in the band unit always belongs to the last update
+  // started, so while the unit is busy, upd_slot and upd_beam give the
+  // carrier-slot and kind of a band still being sent. band_busy is the
+  // BAND_BUSY level as the status block registers it, one cycle late. Every
+  // start is followed by three HOLD cycles, so the level has risen before the
+  // next grant, and at the end the grant comes at most one cycle late.
+  assign band_busy_same_slot = band_busy & ~upd_beam & (beam_slot == upd_slot);
+
+  // ---------------------------------------------------------------------------
   // Grant terms
   // ---------------------------------------------------------------------------
   assign sequencer_idle = (state == IDLE);
   assign engine_idle    = upd_idle;
 
-  assign beam_grant   = beam_pending & engine_idle & sequencer_idle & ~axi_reset_seen;
+  assign beam_grant   = beam_pending & engine_idle & sequencer_idle & ~axi_reset_seen & ~band_busy_same_slot;
   assign full_request = full_valid & engine_idle & sequencer_idle & ~axi_reset_seen & ~beam_pending;
 
   // ---------------------------------------------------------------------------
--- a/rtl/smg_weight_ingest.sv
+++ b/rtl/smg_weight_ingest.sv
@@ -40,6 +40,7 @@
   // beam buffer
   output logic        beam_pending,
   output logic [3:0]  beam_code,
+  output logic [6:0]  beam_slot,
   input  logic        beam_grant,
   output logic        beam_copied,
 
@@ -66,7 +67,6 @@
   logic        after_reset;
 
   logic [31:0] beam_word [8];
-  logic [6:0]  beam_slot;
   logic        copying;
   logic [1:0]  copy_index;
   logic [1:0]  active_set;
--- a/rtl/smg_top.sv
+++ b/rtl/smg_top.sv
@@ -108,6 +108,7 @@
   logic [15:0]   last_full_mask;
   logic          beam_pending;
   logic [3:0]    beam_code;
+  logic [6:0]    beam_slot;
   logic          beam_grant;
   logic          beam_copied;
   logic [1:0]     weight_lost;
@@ -299,6 +300,7 @@
     .last_full_mask   (last_full_mask),
     .beam_pending     (beam_pending),
     .beam_code        (beam_code),
+    .beam_slot        (beam_slot),
     .beam_grant       (beam_grant),
     .beam_copied      (beam_copied),
     .weight_lost      (weight_lost),
@@ -308,6 +310,8 @@
   // ---------------------------------------------------------------------------
   // Sequencer
   // ---------------------------------------------------------------------------
+  // The grant reads BAND_BUSY as registered for STATUS, since band_busy
+  // itself is formed at the band port on the far side of the die.
   smg_sequencer u_sequencer (
     .clk             (core_clk),
     .rst_n           (core_rst_sync_n),
@@ -337,6 +341,7 @@
     .beam_grant      (beam_grant),
     .beam_copied     (beam_copied),
     .beam_refused    (beam_refused),
+    .beam_slot       (beam_slot),
     .last_full_valid (last_full_valid),
     .last_full_slot  (last_full_slot),
     .last_full_mask  (last_full_mask),
@@ -352,6 +357,7 @@
     .upd_scramble    (upd_scramble),
     .band_shift      (band_shift),
     .upd_idle        (upd_idle),
+    .band_busy       (running[2]),
     .slot_skipped    (slot_skipped)
   );
 
