diff --git a/rtl/saft.sv b/rtl/saft.sv
index 75c63ce..972acc5 100644
--- a/rtl/saft.sv
+++ b/rtl/saft.sv
@@ -120,6 +120,8 @@ module saft
   logic [3:0]                          shift;
   logic [1:0]                          delay_set;
   logic [CLASSES-1:0][WEIGHT_BITS-1:0] weight;
+  logic [DEPTH_BITS-1:0]               gate_start;
+  logic [DEPTH_BITS-1:0]               gate_end;
   logic                                start_volume;
   logic                                abort_volume;
   logic                                busy;
@@ -149,6 +151,8 @@ module saft
     .shift          (shift),
     .delay_set      (delay_set),
     .weight         (weight),
+    .gate_start     (gate_start),
+    .gate_end       (gate_end),
     .start_volume   (start_volume),
     .abort_volume   (abort_volume),
     .busy           (busy),
@@ -352,6 +356,8 @@ module saft
     .sv_valid    (sv_valid),
     .sv_voxel    (sv_voxel),
     .sv_z        (sv_z),
+    .gate_start  (gate_start),
+    .gate_end    (gate_end),
     .vox_data    (vox_data),
     .vox_valid   (vox_valid),
     .vox_ready   (vox_ready),
diff --git a/rtl/saft_output.sv b/rtl/saft_output.sv
index 764c121..68c49cb 100644
--- a/rtl/saft_output.sv
+++ b/rtl/saft_output.sv
@@ -12,6 +12,8 @@ module saft_output
   input  logic                        sv_valid,
   input  logic signed [OUT_BITS-1:0]  sv_voxel,
   input  logic [DEPTH_BITS-1:0]       sv_z,
+  input  logic [DEPTH_BITS-1:0]       gate_start,
+  input  logic [DEPTH_BITS-1:0]       gate_end,
 
   output logic [31:0]                 vox_data,
   output logic                        vox_valid,
@@ -50,8 +52,17 @@ module saft_output
   // The magnitude of -32768 wraps to 0x8000, which is the unsigned value wanted.
   assign magnitude = sv_voxel[OUT_BITS-1] ? OUT_BITS'(-sv_voxel) : OUT_BITS'(sv_voxel);
 
-  // Keep the smaller depth on a tie
-  assign peak_update = sv_valid && (sv_z == '0 || magnitude > peak_magnitude);
+  // Depth gate
+  logic in_gate;
+  logic gate_empty;
+
+  assign in_gate = sv_z >= gate_start && sv_z <= gate_end;
+  assign gate_empty = gate_start > gate_end;
+
+  // Load at the first depth of the gate and keep the smaller depth on a tie
+  // An empty gate loads a zero magnitude at depth 0 instead, so that the peak word reads 0.
+  assign peak_update = sv_valid && ((in_gate && (sv_z == gate_start || magnitude > peak_magnitude))
+                    || (gate_empty && sv_z == '0));
 
   saft_clock_gate u_gate_peak (
     .clk         (clk),
@@ -61,7 +72,7 @@ module saft_output
   );
 
   always_ff @(posedge peak_clk) begin
-    peak_magnitude <= magnitude;
+    peak_magnitude <= gate_empty ? '0 : magnitude;
     peak_z <= sv_z;
   end
 
diff --git a/rtl/saft_regs.sv b/rtl/saft_regs.sv
index 8cb0f69..604b898 100644
--- a/rtl/saft_regs.sv
+++ b/rtl/saft_regs.sv
@@ -31,6 +31,8 @@ module saft_regs
   output logic [3:0]                           shift,
   output logic [1:0]                           delay_set,
   output logic [CLASSES-1:0][WEIGHT_BITS-1:0]  weight,
+  output logic [DEPTH_BITS-1:0]                gate_start,
+  output logic [DEPTH_BITS-1:0]                gate_end,
 
   // Engine control and status
   output logic                                 start_volume,
@@ -48,7 +50,8 @@ module saft_regs
   localparam logic [8:0] ADDR_SHIFT = 9'h005;
   localparam logic [8:0] ADDR_SET = 9'h006;
   localparam logic [8:0] ADDR_WEIGHT = 9'h007;
-  localparam logic [8:0] ADDR_LAST = 9'h00D;
+  localparam logic [8:0] ADDR_GATE = 9'h00E;
+  localparam logic [8:0] ADDR_LAST = 9'h00E;
 
   typedef enum logic [1:0] {
     ACCESS_IDLE,
@@ -91,6 +94,7 @@ module saft_regs
   logic write_n;
   logic write_t0;
   logic write_step;
+  logic write_gate;
   logic write_ctrl;
   logic write_status;
 
@@ -98,6 +102,7 @@ module saft_regs
   assign write_n = write_ok && offset == ADDR_N;
   assign write_t0 = write_ok && offset == ADDR_T0;
   assign write_step = write_ok && offset == ADDR_STEP;
+  assign write_gate = write_ok && offset == ADDR_GATE;
   assign write_ctrl = accept && access_write && !is_table && offset == ADDR_CTRL;
   assign write_status = accept && access_write && !is_table && offset == ADDR_STATUS;
 
@@ -191,6 +196,26 @@ module saft_regs
     assign weight[c] = value;
   end
 
+  // Depth gate of the peak
+  logic gate_clk;
+
+  saft_clock_gate u_gate_depth (
+    .clk         (clk),
+    .enable      (write_gate || rst),
+    .test_enable (scan_en),
+    .gated_clk   (gate_clk)
+  );
+
+  always_ff @(posedge gate_clk) begin
+    if (rst) begin
+      gate_start <= '0;
+      gate_end <= '1;
+    end else begin
+      gate_start <= access_wdata[DEPTH_BITS-1:0];
+      gate_end <= access_wdata[DEPTH_BITS+7:8];
+    end
+  end
+
   // Control pulses
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -231,6 +256,7 @@ module saft_regs
       ADDR_STEP:   register_data = 32'(step);
       ADDR_SHIFT:  register_data = 32'(shift);
       ADDR_SET:    register_data = 32'(delay_set);
+      ADDR_GATE:   register_data = 32'({gate_end, 2'b0, gate_start});
       default: begin
         for (int c = 0; c < CLASSES; c++) begin
           if (offset == ADDR_WEIGHT + 9'(c)) begin
