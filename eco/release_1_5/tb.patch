--- a/tb/saft_tb.sv
+++ b/tb/saft_tb.sv
@@ -1232,6 +1232,7 @@
       run_volume(volume, 1);
     end
     run_held();
+    run_status_end();
   endtask
 
   // From the acknowledge of the write on, neither stream may move
@@ -1635,6 +1636,27 @@
     seen = status[4];
   endtask
 
+  // Hold the last word of the volume with vox_ready low
+  // Let the words through one edge at a time, so that the stop lands exactly on the last word.
+  task automatic hold_last_word();
+    wait_words(sink_count - 40, 20000);
+    between_edges();
+    sink_stop = 1'b1;
+    repeat (50) @(posedge clk_core);
+    while (sink_index < sink_count - 1) begin
+      between_edges();
+      sink_stop = 1'b0;
+      @(posedge clk_core);
+      #(DRIVE_NS + 0.5);
+      sink_stop = 1'b1;
+      repeat (2) @(posedge clk_core);
+    end
+    repeat (50) @(posedge clk_core);
+    if (sink_index != sink_count - 1) begin
+      fail($sformatf("the last word was not held: %0d of %0d words taken", sink_index, sink_count));
+    end
+  endtask
+
   task automatic run_stall();
     int offset;
     bit seen;
@@ -1776,23 +1798,7 @@
     end
 
     // The last word held: the engine stays busy until it is taken
-    // Let the words through one edge at a time, so that the stop lands exactly on the last word.
-    wait_words(sink_count - 40, 20000);
-    between_edges();
-    sink_stop = 1'b1;
-    repeat (50) @(posedge clk_core);
-    while (sink_index < sink_count - 1) begin
-      between_edges();
-      sink_stop = 1'b0;
-      @(posedge clk_core);
-      #(DRIVE_NS + 0.5);
-      sink_stop = 1'b1;
-      repeat (2) @(posedge clk_core);
-    end
-    repeat (50) @(posedge clk_core);
-    if (sink_index != sink_count - 1) begin
-      fail($sformatf("the last word was not held: %0d of %0d words taken", sink_index, sink_count));
-    end
+    hold_last_word();
     stall_expect(STATUS_BUSY, 1'b1, "the last word of the volume offered and not taken");
     between_edges();
     sink_stop = 1'b0;
@@ -1829,6 +1835,104 @@
     check_reset_values("after the core reset of the STALL checks");
   endtask
 
+  // BUSY and DONE at the end of a volume
+
+  // Run the volume with its last word held, and read STATUS while that word is taken at clk_core
+  // edge taken after the request. others returns the flags that the read must show beside BUSY or DONE.
+  task automatic status_end_trial(input int volume, input int taken, output int offset, output logic [31:0] seen,
+                                  output logic [31:0] others, output int ack_edges);
+    bit held;
+    held = (field(volume, FIELD_FLAGS) & FLAG_HELD) != 0;
+    status_expect(32'h0, $sformatf("DONE cleared before START, last word at edge %0d", taken));
+    start_volume(volume, field(volume, FIELD_EXPECTED_BASE), field(volume, FIELD_EXPECTED_WORDS));
+    hold_last_word();
+    stall_expect(STATUS_BUSY | (held ? STATUS_HELD : 32'h0), 1'b1, "the last word of the volume offered and not taken");
+
+    // The word is taken at the edge after the last stall edge
+    wait_trial_phase();
+    others = held ? STATUS_HELD : 32'h0;
+    fork
+      read_status(seen, others);
+      begin
+        @(reg_request_raised);
+        repeat (taken - 1) @(posedge clk_core);
+        sink_stop = 1'b0;
+      end
+    join
+    offset = int'(stall_last_cycle - request_cycle) + 1;
+    ack_edges = access_reg_edges;
+    finish_volume(volume, held, 1'b0, 1);
+  endtask
+
+  task automatic run_status_end();
+    int volume;
+    int offset;
+    int ack_edges;
+    int ack_first;
+    int taken_last;
+    int busy_first;
+    int done_last;
+    logic [31:0] seen;
+    logic [31:0] others;
+    string message;
+    note("status_end: STATUS.BUSY reads 1 from START until the last word of the volume is taken, and DONE is set at the edge");
+    note("status_end: at which BUSY falls, so every read shows one of them; reads at one clk_reg phase, with the last word");
+    note("status_end: taken one clk_core edge later in each volume, from before the access to after its acknowledge");
+    load_case("held");
+    volume = 1;
+    configure(volume);
+
+    // Measure the acknowledge at the trial phase
+    // The access is made between the request and the acknowledge, so words taken from edge 2 to one
+    // edge past the acknowledge put the end of the volume on both sides of it.
+    wait_trial_phase();
+    status_expect(32'h0, "before the first volume");
+    ack_first = access_reg_edges;
+    taken_last = int'($ceil(real'(ack_first) * REG_PERIOD_NS / period_ns)) + 1;
+    note($sformatf("status_end: volume %0d of case held, N = %0d; reads at %0.2f ns after a clk_core edge are acknowledged after %0d clk_reg edges",
+                   volume, volume_lines(volume), trial_phase, ack_first));
+    note($sformatf("status_end: last word taken at clk_core edges 2 to %0d after the request", taken_last));
+
+    busy_first = 1000;
+    done_last = -1000;
+    for (int taken = 2; taken <= taken_last; taken++) begin
+      status_end_trial(volume, taken, offset, seen, others, ack_edges);
+      note($sformatf("status_end: last word taken at edge %0d, STATUS reads %08h", offset, seen));
+      if (ack_edges != ack_first) begin
+        fail($sformatf("a STATUS read took %0d clk_reg edges to its acknowledge, the first at the same phase %0d",
+                       ack_edges, ack_first));
+      end
+      if (offset != taken) begin
+        fail($sformatf("the last word meant for edge %0d was taken at edge %0d", taken, offset));
+      end else if (seen === (others | STATUS_BUSY)) begin
+        busy_first = taken < busy_first ? taken : busy_first;
+      end else if (seen === (others | STATUS_DONE)) begin
+        done_last = taken > done_last ? taken : done_last;
+      end else if (seen[1:0] === 2'b00) begin
+        message = $sformatf("STATUS reads %08h with the last word taken at clk_core edge %0d after the request: BUSY 0 with DONE 0 at the end of a volume that was not aborted",
+                            seen, taken);
+        fail(message);
+        $error("%s", message);
+      end else begin
+        fail($sformatf("STATUS reads %08h with the last word taken at clk_core edge %0d after the request, expected %08h or %08h",
+                       seen, taken, others | STATUS_BUSY, others | STATUS_DONE));
+      end
+    end
+
+    // Place the end of the volume between two reads
+    if (busy_first == 1000 || done_last < 0) begin
+      fail($sformatf("the reads did not meet the end of the volume: none showed %s alone", busy_first == 1000 ? "BUSY" : "DONE"));
+    end else if (done_last >= busy_first) begin
+      fail($sformatf("reads disagree: one saw BUSY with the last word taken at edge %0d, another DONE with it at edge %0d",
+                     busy_first, done_last));
+    end else if (busy_first != done_last + 1) begin
+      fail($sformatf("no read saw BUSY or DONE alone with the last word taken at edges %0d to %0d", done_last + 1, busy_first - 1));
+    end else begin
+      note($sformatf("status_end: a read shows DONE with the last word taken by edge %0d after the request, and BUSY from edge %0d",
+                     done_last, busy_first));
+    end
+  endtask
+
   // core reset in traffic
 
   // Words transferred up to the effect edge are checked; after it none may pass, and word 0 is offered again
@@ -2141,6 +2245,7 @@
       "reset_reg": run_reset_reg();
       "reset_both": run_reset_both();
       "held": run_held();
+      "status_end": run_status_end();
       "gate": run_gate();
       "peak_ties": run_peak_ties();
       "peak_tie_full_scale": run_peak_tie_full_scale();
