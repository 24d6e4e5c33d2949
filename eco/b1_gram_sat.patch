--- a/rtl/smg_status.sv
+++ b/rtl/smg_status.sv
@@ -36,7 +36,7 @@
   logic [4:0]  clear_now;
 
   assign amounts     = {1'b0, beam_done, 1'b0, full_done, 1'b0, sat_event, 1'b0, slot_skipped, 1'b0, beam_refused, weight_lost, chest_lost};
-  assign flag_events = {slot_skipped, beam_refused, 1'b0, |weight_lost, |chest_lost};
+  assign flag_events = {slot_skipped, beam_refused, sat_event, |weight_lost, |chest_lost};
 
   // ---------------------------------------------------------------------------
   // Counters
