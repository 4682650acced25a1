--- a/tb/saft_tb.sv
+++ b/tb/saft_tb.sv
@@ -1146,7 +1146,7 @@
             total = -32768;
           end
           voxels[z] = int'(total);
-          if ((voxels[z] < 0 ? -voxels[z] : voxels[z]) > best) begin
+          if ((voxels[z] < 0 ? -voxels[z] : voxels[z]) >= best) begin
             best = voxels[z] < 0 ? -voxels[z] : voxels[z];
             depth = z;
           end
@@ -1216,7 +1216,7 @@
 
   task automatic run_small();
     note("small: volumes of N = 1, 2, 3, 4 and 5 back to back; checks raster and line edges, word counts, BUSY and DONE");
-    load_case("small");
+    load_case("small_tie");
     for (int volume = 0; volume < volume_count; volume++) begin
       run_volume(volume, 1);
     end
@@ -1381,7 +1381,7 @@
   task automatic run_r1_position();
     note("r1_position: T0 = 0 with STEP 1.0 over every position, and records whose last sample falls exactly at z = 63");
     note("r1_position: STEP 0 with one word a position, and steep class times that pass words still waiting for a grant");
-    load_case("r1_position");
+    load_case("r1_position_tie");
     for (int volume = 0; volume < volume_count; volume++) begin
       run_volume(volume, 2);
     end
@@ -1456,10 +1456,10 @@
 
   task automatic run_gate();
     logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_C0C0, 32'h0000_0000};
-    note("gate: the peak word over START <= z <= END of register GATE, with the smallest depth on a tie and 0 when START > END;");
+    note("gate: the peak word over START <= z <= END of register GATE, with the largest depth on a tie and 0 when START > END;");
     note("gate: GATE at its reset value never written, read-back and field mask, a gate without the true peak, one depth,");
     note("gate: START = END = 63, START > END, ties at both ends, a write while busy dropped, and the reset value after a core reset");
-    load_case("gate");
+    load_case("gate_tie");
     check_reset_values("after reset");
     for (int volume = 0; volume < volume_count; volume++) begin
       note($sformatf("gate: volume %0d, GATE %04h%s", volume, volume_gate(volume),
@@ -1495,6 +1495,21 @@
     wait_core_out_of_reset();
     check_reset_values("after a core reset");
     run_volume(0, 1);
+    run_peak_ties();
+  endtask
+
+  task automatic run_peak_ties();
+    note("peak_ties: a peak tie keeps the largest depth in the gate: ties of either sign, -32768 and saturated voxels,");
+    note("peak_ties: then ties at START and END with equal or larger magnitudes just outside the gate, and gates of one and two depths");
+    load_case("peak_ties");
+    for (int volume = 0; volume < volume_count; volume++) begin
+      run_volume(volume, 1);
+    end
+    load_case("peak_tie_edges");
+    for (int volume = 0; volume < volume_count; volume++) begin
+      note($sformatf("peak_ties: volume %0d of peak_tie_edges, GATE %04h", volume, volume_gate(volume)));
+      run_volume(volume, 1);
+    end
   endtask
 
   // STALL trials
@@ -2104,6 +2119,7 @@
       "reset_both": run_reset_both();
       "held": run_held();
       "gate": run_gate();
+      "peak_ties": run_peak_ties();
       "stall": run_stall();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
