--- a/rtl/saft.sv
+++ b/rtl/saft.sv
@@ -127,6 +127,7 @@
   logic                                busy;
   logic                                volume_done;
   logic                                held_event;
+  logic                                stall_event;
 
   saft_regs u_regs (
     .clk            (clk_core),
@@ -157,7 +158,8 @@
     .abort_volume   (abort_volume),
     .busy           (busy),
     .volume_done    (volume_done),
-    .held_event     (held_event)
+    .held_event     (held_event),
+    .stall_event    (stall_event)
   );
 
   // Sequencer
@@ -365,6 +367,9 @@
     .out_idle    (output_idle)
   );
 
+  // Stalled output word
+  assign stall_event = vox_valid && !vox_ready;
+
   // Scan chains are stitched in the layout
   assign scan_out = '0;
 
--- a/rtl/saft_regs.sv
+++ b/rtl/saft_regs.sv
@@ -39,7 +39,8 @@
   output logic                                 abort_volume,
   input  logic                                 busy,
   input  logic                                 volume_done,
-  input  logic                                 held_event
+  input  logic                                 held_event,
+  input  logic                                 stall_event
 );
 
   localparam logic [8:0] ADDR_CTRL = 9'h000;
@@ -231,16 +232,19 @@
   logic done_flag;
   logic dropped_flag;
   logic held_flag;
+  logic stall_flag;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       done_flag <= 1'b0;
       dropped_flag <= 1'b0;
       held_flag <= 1'b0;
+      stall_flag <= 1'b0;
     end else begin
       done_flag <= volume_done || (done_flag && !(write_status && access_wdata[1]));
       dropped_flag <= dropped || (dropped_flag && !(write_status && access_wdata[2]));
       held_flag <= held_event || (held_flag && !(write_status && access_wdata[3]));
+      stall_flag <= stall_event || (stall_flag && !(write_status && access_wdata[4]));
     end
   end
 
@@ -250,7 +254,7 @@
   always_comb begin
     register_data = '0;
     case (offset)
-      ADDR_STATUS: register_data = {28'b0, held_flag, dropped_flag, done_flag, busy};
+      ADDR_STATUS: register_data = {27'b0, stall_flag, held_flag, dropped_flag, done_flag, busy};
       ADDR_N:      register_data = 32'(n_lines);
       ADDR_T0:     register_data = 32'(t0);
       ADDR_STEP:   register_data = 32'(step);
