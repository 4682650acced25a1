diff --git a/tb/saft_tb.sv b/tb/saft_tb.sv
index 47947b9..d16ecd6 100644
--- a/tb/saft_tb.sv
+++ b/tb/saft_tb.sv
@@ -22,8 +22,11 @@ module saft_tb;
   localparam logic [31:0] STATUS_DONE = 32'h2;
   localparam logic [31:0] STATUS_DROPPED = 32'h4;
   localparam logic [31:0] STATUS_HELD = 32'h8;
-  localparam logic [31:0] STATUS_FLAGS = 32'hE;
-  localparam logic [31:0] GATE_RESET = 32'h0000_3F00;
+  localparam logic [31:0] STATUS_STALL = 32'h10;
+  localparam logic [31:0] STATUS_FLAGS = 32'h1E;
+  localparam logic [31:0] GATE_RESET = 32'h0000_3F01;
+  // All 64 depths, which a case without a gate of its own is run with
+  localparam logic [31:0] GATE_ALL = 32'h0000_3F00;
   localparam logic [31:0] GATE_MASK = 32'h0000_3F3F;
   // START 63 and END 0: had it taken effect, every later peak word would read 0
   localparam logic [31:0] GATE_DROPPED = 32'h0000_003F;
@@ -239,7 +242,7 @@ module saft_tb;
 
   function automatic logic [31:0] volume_gate(input int volume);
     if ((field(volume, FIELD_FLAGS) & FLAG_GATE) == 0) begin
-      return GATE_RESET;
+      return (field(volume, FIELD_FLAGS) & FLAG_GATE_KEPT) != 0 ? GATE_RESET : GATE_ALL;
     end
     return 32'(field(volume, FIELD_FLAGS) >> 16) & GATE_MASK;
   endfunction
@@ -561,8 +564,16 @@ module saft_tb;
     end
   endtask
 
+  // STALL as the voxel port has shown it since the last clear
+  bit stall_seen = 1'b0;
+  realtime stall_last_at = 0.0;
+
+  function automatic logic [31:0] stall_flag();
+    return stall_seen ? STATUS_STALL : 32'h0;
+  endfunction
+
   task automatic status_expect(input logic [31:0] wanted, input string what);
-    reg_expect(ADDR_STATUS, wanted, what);
+    reg_expect(ADDR_STATUS, wanted | stall_flag(), what);
   endtask
 
   // register port protocol and reset monitors
@@ -652,6 +663,19 @@ module saft_tb;
     end
   end
 
+  // STALL is set at every edge with a voxel word offered and not taken, and cleared by the core reset
+  initial begin : stall_monitor
+    forever begin
+      @(posedge clk_core);
+      if (core_in_reset) begin
+        stall_seen = 1'b0;
+      end else if (checks_armed && vox_valid === 1'b1 && vox_ready === 1'b0) begin
+        stall_seen = 1'b1;
+        stall_last_at = $realtime;
+      end
+    end
+  end
+
   initial begin : reg_monitor
     forever begin
       @(posedge clk_reg);
@@ -930,13 +954,14 @@ module saft_tb;
       fail($sformatf("volume %0d: the engine took %0d A-scan words, not %0d", volume, source_index, source_count));
     end
     reg_read_word(ADDR_STATUS, status);
-    if (status !== (STATUS_DONE | (held ? STATUS_HELD : 32'h0) | (dropped ? STATUS_DROPPED : 32'h0))) begin
-      fail($sformatf("volume %0d: STATUS reads %08h after the last word, expected DONE%s%s and not BUSY",
-                     volume, status, held ? ", HELD" : "", dropped ? ", DROPPED" : ""));
+    if (status !== (STATUS_DONE | (held ? STATUS_HELD : 32'h0) | (dropped ? STATUS_DROPPED : 32'h0) | stall_flag())) begin
+      fail($sformatf("volume %0d: STATUS reads %08h after the last word, expected DONE%s%s%s and not BUSY",
+                     volume, status, held ? ", HELD" : "", dropped ? ", DROPPED" : "", stall_seen ? ", STALL" : ""));
     end
     note($sformatf("volume %0d done: N = %0d, %0d words checked, %0d mismatches, STATUS %08h, line cycles up to %0d",
                    volume, volume_lines(volume), sink_index, mismatches, status, line_cycles(volume_lines(volume))));
     reg_write_word(ADDR_STATUS, STATUS_FLAGS);
+    stall_seen = 1'b0;
     release_streams();
   endtask
 
@@ -1058,7 +1083,7 @@ module saft_tb;
             total = -32768;
           end
           voxels[z] = int'(total);
-          if ((voxels[z] < 0 ? -voxels[z] : voxels[z]) > best) begin
+          if ((voxels[z] < 0 ? -voxels[z] : voxels[z]) >= best) begin
             best = voxels[z] < 0 ? -voxels[z] : voxels[z];
             depth = z;
           end
@@ -1354,7 +1379,7 @@ module saft_tb;
     reg_write_word(ADDR_STATUS, STATUS_HELD);
     wait_words(LINE_OUT_WORDS / 2, 20000);
     reg_read_word(ADDR_STATUS, status);
-    if (status !== (STATUS_BUSY | STATUS_HELD)) begin
+    if (status !== (STATUS_BUSY | STATUS_HELD | stall_flag())) begin
       fail($sformatf("STATUS reads %08h halfway through the volume, expected BUSY and HELD", status));
     end
     reg_write_word(ADDR_STATUS, STATUS_HELD);
@@ -1365,10 +1390,10 @@ module saft_tb;
 
   task automatic run_gate();
     logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_C0C0, 32'h0000_0000};
-    note("gate: the peak word over START <= z <= END of register GATE, with the smallest depth on a tie and 0 when START > END;");
+    note("gate: the peak word over START <= z <= END of register GATE, with the largest depth on a tie and 0 when START > END;");
     note("gate: GATE at its reset value never written, read-back and field mask, a gate without the true peak, one depth,");
     note("gate: START = END = 63, START > END, ties at both ends, a write while busy dropped, and the reset value after a core reset");
-    load_case("gate");
+    load_case("rehearsal_gate");
     check_reset_values("after reset");
     for (int volume = 0; volume < volume_count; volume++) begin
       note($sformatf("gate: volume %0d, GATE %04h%s", volume, volume_gate(volume),
@@ -1406,6 +1431,148 @@ module saft_tb;
     run_volume(0, 1);
   endtask
 
+  task automatic run_rehearsal();
+    logic [31:0] status;
+    int tries;
+    int first_set;
+    int last_clear;
+    int trials;
+    note("rehearsal: GATE resets to 0x0000_3F01, which leaves out depth 0, and a peak tie keeps the larger depth;");
+    note("rehearsal: STATUS.STALL is set by a voxel word offered and not taken, not by vox_ready low without a word,");
+    note("rehearsal: and cleared by writing 1, except by a write whose clear meets a stall");
+    load_case("rehearsal");
+    check_reset_values("after reset");
+
+    // vox_ready low with no word offered
+    between_edges();
+    sink_hold = 400;
+    repeat (50) @(posedge clk_core);
+    status_expect(32'h0, "vox_ready low while idle");
+    if (sink_hold == 0 || stall_seen) begin
+      fail("the idle stall ended before STATUS was read, or a word was offered");
+    end
+    wait (sink_hold == 0);
+
+    // Reset value and ties, with vox_ready high throughout
+    run_volume(0, 1);
+    run_volume(1, 1);
+
+    note("rehearsal: stalls of one cycle and more in volume 2, and writes of 1 and 0 to STATUS");
+    configure(2);
+    start_volume(2, field(2, FIELD_EXPECTED_BASE), field(2, FIELD_EXPECTED_WORDS));
+    wait_words(300, 20000);
+    status_expect(STATUS_BUSY, "300 words taken with vox_ready high");
+
+    // One cycle of vox_ready low, until it meets an offered word
+    tries = 0;
+    while (!stall_seen && tries < 50) begin
+      between_edges();
+      sink_hold = 1;
+      repeat (4) @(posedge clk_core);
+      tries = tries + 1;
+    end
+    if (!stall_seen) begin
+      fail("no one-cycle stall met an offered voxel word in 50 tries");
+    end
+    note($sformatf("rehearsal: a one-cycle stall met an offered word at try %0d", tries));
+    status_expect(STATUS_BUSY, "after a one-cycle stall with a word offered");
+
+    // Only a 1 in bit 4 clears STALL
+    reg_write_word(ADDR_STATUS, 32'h0);
+    status_expect(STATUS_BUSY, "STATUS written with 0");
+    reg_write_word(ADDR_STATUS, ~STATUS_STALL);
+    status_expect(STATUS_BUSY, "STATUS written with every bit but STALL");
+    reg_write_word(ADDR_STATUS, STATUS_STALL);
+    stall_seen = 1'b0;
+    status_expect(STATUS_BUSY, "STALL cleared with vox_ready high");
+
+    // A clear written while every cycle sets the flag leaves it set
+    between_edges();
+    sink_hold = 1000000;
+    repeat (40) @(posedge clk_core);
+    reg_write_word(ADDR_STATUS, STATUS_STALL);
+    status_expect(STATUS_BUSY, "STALL cleared during a stall");
+    if (!stall_seen) begin
+      fail("no word offered during the long stall");
+    end
+    between_edges();
+    sink_hold = 0;
+    repeat (4) @(posedge clk_core);
+    reg_write_word(ADDR_STATUS, STATUS_STALL);
+    stall_seen = 1'b0;
+    status_expect(STATUS_BUSY, "STALL cleared after the stall");
+
+    // End the stall at each clk_core cycle from 4 before to 28 after the clear's request
+    note("rehearsal: stalls ending at each clk_core cycle from 4 before to 28 after a write of 1 to STALL");
+    first_set = 1000;
+    last_clear = -1000;
+    trials = 0;
+    for (int offset = -4; offset <= 28; offset++) begin
+      realtime request_at;
+      realtime release_at;
+      realtime ack_at;
+      between_edges();
+      sink_hold = 1000000;
+      repeat (40) @(posedge clk_core);
+      @(posedge clk_reg);
+      request_at = $realtime + 7 * REG_PERIOD_NS + DRIVE_NS;
+      fork
+        begin
+          repeat (6) @(posedge clk_reg);
+          reg_write_word(ADDR_STATUS, STATUS_STALL);
+        end
+        begin
+          // Release after the edge that follows, so that the next edge is the last of the stall
+          #(request_at - $realtime + offset * period_ns);
+          @(posedge clk_core);
+          #(DRIVE_NS + 1.0);
+          release_at = $realtime;
+          sink_hold = 0;
+        end
+        begin
+          @(posedge reg_ack);
+          ack_at = $realtime;
+        end
+      join
+      repeat (4) @(posedge clk_core);
+      reg_read_word(ADDR_STATUS, status);
+      if ((status & ~STATUS_STALL) !== STATUS_BUSY) begin
+        fail($sformatf("STATUS reads %08h after a clear with the stall ending at offset %0d", status, offset));
+      end
+      // The stall counts only when a word was offered at its last edge
+      if (stall_last_at < release_at || stall_last_at > release_at + period_ns) begin
+        note($sformatf("rehearsal: offset %0d left out, no word offered at the last edge of the stall", offset));
+      end else begin
+        trials = trials + 1;
+        if (status[4]) begin
+          first_set = offset < first_set ? offset : first_set;
+        end else begin
+          last_clear = offset > last_clear ? offset : last_clear;
+        end
+        if (stall_last_at < request_at && status[4]) begin
+          fail($sformatf("STALL set after a stall that ended before the clear's request (offset %0d)", offset));
+        end
+        if (stall_last_at > ack_at && !status[4]) begin
+          fail($sformatf("STALL clear after a stall that lasted past the clear's acknowledge (offset %0d)", offset));
+        end
+      end
+      stall_seen = status[4];
+    end
+    if (trials < 25 || last_clear < -4 || first_set > 28 || last_clear >= first_set) begin
+      fail($sformatf("stall ends around a clear: %0d trials, cleared up to offset %0d, set from offset %0d",
+                     trials, last_clear, first_set));
+    end
+    note($sformatf("rehearsal: %0d trials, STALL cleared for stalls ending up to offset %0d and set from offset %0d",
+                   trials, last_clear, first_set));
+    reg_write_word(ADDR_STATUS, STATUS_STALL);
+    stall_seen = 1'b0;
+    status_expect(STATUS_BUSY, "STALL cleared after the trials");
+    if (sink_index >= sink_count) begin
+      fail("volume 2 ended before the stall trials did");
+    end
+    finish_volume(2, (field(2, FIELD_FLAGS) & FLAG_HELD) != 0, 1'b0, 2);
+  endtask
+
   // core reset in traffic
 
   // Words transferred up to the effect edge are checked; after it none may pass, and word 0 is offered again
@@ -1719,6 +1886,7 @@ module saft_tb;
       "reset_both": run_reset_both();
       "held": run_held();
       "gate": run_gate();
+      "rehearsal": run_rehearsal();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     repeat (20) @(posedge clk_core);
