# ------------------------------------------------------------------------------
# rtl.patch   Saturating sweep timer of releases 1.2.1 and 1.4.1
# ------------------------------------------------------------------------------

diff -u a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -424,7 +424,7 @@
       latency_timer <= '0;
       sts_flags     <= '0;
     end else begin
-      sweep_timer   <= issue_first ? 16'd1 : sweep_timer + 16'd1;
+      sweep_timer   <= issue_first ? 16'd1 : sweep_timer + {15'd0, ~&sweep_timer};
       latency_timer <= starting ? {7'd0, wait_age} + 16'd1 : latency_timer + 16'd1;
       sts_flags     <= flag_event | (sts_flags & ~w1c_edge);
     end
