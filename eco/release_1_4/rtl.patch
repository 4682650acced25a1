--- a/rtl/saft_output.sv
+++ b/rtl/saft_output.sv
@@ -59,9 +59,9 @@
   assign in_gate = sv_z >= gate_start && sv_z <= gate_end;
   assign gate_empty = gate_start > gate_end;
 
-  // Load at the first depth of the gate and keep the smaller depth on a tie
+  // Load at the first depth of the gate and keep the larger depth on a tie
   // An empty gate loads a zero magnitude at depth 0 instead, so that the peak word reads 0.
-  assign peak_update = sv_valid && ((in_gate && (sv_z == gate_start || magnitude > peak_magnitude))
+  assign peak_update = sv_valid && ((in_gate && (sv_z == gate_start || magnitude >= peak_magnitude))
                     || (gate_empty && sv_z == '0));
 
   saft_clock_gate u_gate_peak (
