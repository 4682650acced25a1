--- a/rtl/saft_sequencer.sv
+++ b/rtl/saft_sequencer.sv
@@ -76,17 +76,21 @@
   assign begin_volume = state == IDLE && start_volume && !abort_volume && n_lines != '0;
   assign end_volume = state == DRAIN && out_idle;
 
+  // A volume ends without ABORT at the edge after DRAIN finds the output idle, or at the edge
+  // after START with N = 0. volume_done is high in the cycle before that edge, so that the
+  // register file sets DONE at the edge that clears busy.
+  assign volume_done = !abort_now && (end_volume
+                    || (state == IDLE && start_volume && !abort_volume && n_lines == '0));
+
   // Volume state
   always_ff @(posedge clk) begin
     if (rst) begin
       state <= IDLE;
       busy <= 1'b0;
-      volume_done <= 1'b0;
       clear_pulse <= 1'b0;
       sweep_start <= 1'b0;
       line_start <= 1'b0;
     end else begin
-      volume_done <= 1'b0;
       clear_pulse <= 1'b0;
       sweep_start <= 1'b0;
       line_start <= 1'b0;
@@ -99,9 +103,7 @@
         case (state)
           IDLE: begin
             if (start_volume && !abort_volume) begin
-              if (n_lines == '0) begin
-                volume_done <= 1'b1;
-              end else begin
+              if (n_lines != '0) begin
                 state <= SWEEP;
                 busy <= 1'b1;
                 sweep_start <= 1'b1;
@@ -137,7 +139,6 @@
             if (out_idle) begin
               state <= IDLE;
               busy <= 1'b0;
-              volume_done <= 1'b1;
               clear_pulse <= 1'b1;
             end
           end
