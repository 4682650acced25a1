--- a/tb/saft_tb.sv
+++ b/tb/saft_tb.sv
@@ -407,6 +407,16 @@
     return $sformatf("word %0d (line %0d, column %0d, depths %0d and %0d)", index, line, column, 2 * word, 2 * word + 1);
   endfunction
 
+  // Name the fields of a wrong peak word
+  function automatic string peak_difference(input int index, input logic [31:0] wanted, input logic [31:0] seen);
+    if (index % COLUMN_WORDS != COLUMN_WORDS - 1) begin
+      return "";
+    end
+    return $sformatf(", depth %0d and magnitude %04h where depth %0d and magnitude %04h are expected%s",
+                     seen[21:16], seen[15:0], wanted[21:16], wanted[15:0],
+                     seen[15:0] == wanted[15:0] && seen[21:16] < wanted[21:16] ? ": a tie kept the smaller depth" : "");
+  endfunction
+
   function automatic int scripted_stall(input int column);
     if (column < COLUMN_WORDS) begin
       return 48;
@@ -438,7 +448,8 @@
             wanted = expected_words[sink_base + sink_index];
             if (vox_data !== wanted) begin
               mismatches = mismatches + 1;
-              fail($sformatf("voxel %s: expected %08h, seen %08h", word_place(sink_index), wanted, vox_data));
+              fail($sformatf("voxel %s: expected %08h, seen %08h%s", word_place(sink_index), wanted, vox_data,
+                             peak_difference(sink_index, wanted, vox_data)));
             end
             if (sink_index % LINE_OUT_WORDS == 0 && sink_index / LINE_OUT_WORDS < LINES_MAX) begin
               line_first_cycle[sink_index / LINE_OUT_WORDS] = core_cycle;
@@ -1146,7 +1157,7 @@
             total = -32768;
           end
           voxels[z] = int'(total);
-          if ((voxels[z] < 0 ? -voxels[z] : voxels[z]) > best) begin
+          if ((voxels[z] < 0 ? -voxels[z] : voxels[z]) >= best) begin
             best = voxels[z] < 0 ? -voxels[z] : voxels[z];
             depth = z;
           end
@@ -1216,7 +1227,7 @@
 
   task automatic run_small();
     note("small: volumes of N = 1, 2, 3, 4 and 5 back to back; checks raster and line edges, word counts, BUSY and DONE");
-    load_case("small");
+    load_case("small_tie");
     for (int volume = 0; volume < volume_count; volume++) begin
       run_volume(volume, 1);
     end
@@ -1381,7 +1392,7 @@
   task automatic run_r1_position();
     note("r1_position: T0 = 0 with STEP 1.0 over every position, and records whose last sample falls exactly at z = 63");
     note("r1_position: STEP 0 with one word a position, and steep class times that pass words still waiting for a grant");
-    load_case("r1_position");
+    load_case("r1_position_tie");
     for (int volume = 0; volume < volume_count; volume++) begin
       run_volume(volume, 2);
     end
@@ -1456,10 +1467,10 @@
 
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
@@ -1495,6 +1506,33 @@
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
+    run_peak_tie_full_scale();
+  endtask
+
+  task automatic run_peak_tie_full_scale();
+    note("peak_tie_full_scale: voxels of -32768 (magnitude 8000) tie a peak of magnitude 8000 at START, inside the gate and at END,");
+    note("peak_tie_full_scale: exact and saturated, with 7fff and smaller magnitudes beside them; the largest depth in the gate wins");
+    load_case("peak_tie_full_scale");
+    for (int volume = 0; volume < volume_count; volume++) begin
+      note($sformatf("peak_tie_full_scale: volume %0d, GATE %04h, W0 %0d", volume, volume_gate(volume),
+                     field(volume, FIELD_WEIGHTS)));
+      run_volume(volume, 1);
+    end
   endtask
 
   // STALL trials
@@ -2104,6 +2142,8 @@
       "reset_both": run_reset_both();
       "held": run_held();
       "gate": run_gate();
+      "peak_ties": run_peak_ties();
+      "peak_tie_full_scale": run_peak_tie_full_scale();
       "stall": run_stall();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
