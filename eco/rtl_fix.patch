--- a/rtl/qdm_ahb_slave.sv
+++ b/rtl/qdm_ahb_slave.sv
@@ -71,9 +71,12 @@
         .q     (ack_sync)
     );
 
+    // Leave the core's reset flag synchronizer out of the fabric reset. The
+    // core half holds that flag until it returns through here, so a fabric
+    // reset must not stop it.
     qdm_sync u_core_reset_sync (
         .clk   (hclk),
-        .rst_n (hresetn),
+        .rst_n (1'b1),
         .d     (core_reset_flag),
         .q     (core_reset_seen)
     );
--- a/rtl/qdm_equalizer.sv
+++ b/rtl/qdm_equalizer.sv
@@ -74,6 +74,7 @@
     localparam int ROUND_FORWARD = 9;
     localparam int ROUND_FEEDBACK = 11;
     localparam int HISTORY_SHIFT = 11;
+    localparam int STEP_SLOT = 7;
     localparam int TIMING_SLOT = 11;
     localparam int FORWARD_SLOTS = (16 + NUM_CMAC - 1) / NUM_CMAC;
     localparam int LANE_FIELD = 8;
@@ -399,6 +400,9 @@
 
     // select the update step
     // A shift above 25 rounds every product to 0, exactly as a shift of 25 does.
+    // The step loads once per symbol, after the error of the previous symbol is
+    // ready and before the first update product, so a STEPS write never splits
+    // one update between two shifts.
     assign step_next = slc_err_dd ? cfg_step_lms : cfg_step_cma;
     assign step_limited = step_next > 5'(MAX_SHIFT) ? 5'(MAX_SHIFT) : step_next;
 
@@ -406,7 +410,7 @@
         if (!rst_n) begin
             step_shift <= '0;
             step_half <= '0;
-        end else begin
+        end else if (phase[STEP_SLOT]) begin
             step_shift <= step_limited;
             step_half <= 26'((27'd1 << step_limited) >> 1);
         end
