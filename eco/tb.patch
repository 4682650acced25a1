diff --git a/tb/saft_tb.sv b/tb/saft_tb.sv
index 8787aff..47947b9 100644
--- a/tb/saft_tb.sv
+++ b/tb/saft_tb.sv
@@ -15,6 +15,7 @@ module saft_tb;
   localparam logic [9:0] ADDR_SET = 10'h206;
   localparam logic [9:0] ADDR_W0 = 10'h207;
   localparam logic [9:0] ADDR_W6 = 10'h20D;
+  localparam logic [9:0] ADDR_GATE = 10'h20E;
   localparam logic [31:0] CTRL_START = 32'h1;
   localparam logic [31:0] CTRL_ABORT = 32'h2;
   localparam logic [31:0] STATUS_BUSY = 32'h1;
@@ -22,6 +23,10 @@ module saft_tb;
   localparam logic [31:0] STATUS_DROPPED = 32'h4;
   localparam logic [31:0] STATUS_HELD = 32'h8;
   localparam logic [31:0] STATUS_FLAGS = 32'hE;
+  localparam logic [31:0] GATE_RESET = 32'h0000_3F00;
+  localparam logic [31:0] GATE_MASK = 32'h0000_3F3F;
+  // START 63 and END 0: had it taken effect, every later peak word would read 0
+  localparam logic [31:0] GATE_DROPPED = 32'h0000_003F;
 
   // volume geometry
   localparam int POSITIONS = 32;
@@ -53,6 +58,9 @@ module saft_tb;
   localparam int FLAG_HELD = 1;
   localparam int FLAG_LOAD = 2;
   localparam int FLAG_UNLOADED = 4;
+  localparam int FLAG_GATE = 8;
+  localparam int FLAG_GATE_KEPT = 16;
+  localparam int FLAG_GATE_BUSY = 32;
 
   // timing from the specification
   localparam real REG_PERIOD_NS = 40.0;
@@ -229,6 +237,13 @@ module saft_tb;
     return field(volume, FIELD_LINES);
   endfunction
 
+  function automatic logic [31:0] volume_gate(input int volume);
+    if ((field(volume, FIELD_FLAGS) & FLAG_GATE) == 0) begin
+      return GATE_RESET;
+    end
+    return 32'(field(volume, FIELD_FLAGS) >> 16) & GATE_MASK;
+  endfunction
+
   task automatic load_case(input string name);
     string folder;
     case_name = name;
@@ -238,6 +253,9 @@ module saft_tb;
     $readmemh({folder, "ascan.hex"}, input_words);
     $readmemh({folder, "expected.hex"}, expected_words);
     volume_count = int'(config_words[0]);
+    for (int delay_set = 0; delay_set < 4; delay_set++) begin
+      set_loaded[delay_set] = 1'b0;
+    end
     if (volume_count < 1 || volume_count > 8) begin
       fail($sformatf("case %s: config.hex gives %0d volumes", name, volume_count));
       finish_run();
@@ -799,6 +817,14 @@ module saft_tb;
     for (int class_index = 0; class_index < CLASSES; class_index++) begin
       reg_write_word(ADDR_W0 + 10'(class_index), 32'(field(volume, FIELD_WEIGHTS + class_index)));
     end
+    if ((field(volume, FIELD_FLAGS) & FLAG_GATE_KEPT) != 0) begin
+      reg_expect(ADDR_GATE, volume_gate(volume), $sformatf("GATE kept for volume %0d", volume));
+    end else begin
+      reg_write_word(ADDR_GATE, volume_gate(volume));
+    end
+    if ((field(volume, FIELD_FLAGS) & FLAG_GATE) != 0) begin
+      reg_expect(ADDR_GATE, volume_gate(volume), $sformatf("GATE read back for volume %0d", volume));
+    end
     if ((field(volume, FIELD_FLAGS) & FLAG_LOAD) != 0 && !set_loaded[field(volume, FIELD_SET)]) begin
       load_set(field(volume, FIELD_SET));
     end
@@ -813,12 +839,14 @@ module saft_tb;
     for (int class_index = 0; class_index < CLASSES; class_index++) begin
       reg_expect(ADDR_W0 + 10'(class_index), 32'(field(volume, FIELD_WEIGHTS + class_index)), what);
     end
+    reg_expect(ADDR_GATE, volume_gate(volume), what);
   endtask
 
   task automatic check_reset_values(input string what);
     for (int address = int'(ADDR_CTRL); address <= int'(ADDR_W6); address++) begin
       reg_expect(10'(address), 32'h0, what);
     end
+    reg_expect(ADDR_GATE, GATE_RESET, what);
   endtask
 
   // Change the stream state between clock edges, where the source and sink do not act
@@ -1104,6 +1132,7 @@ module saft_tb;
     for (int volume = 0; volume < volume_count; volume++) begin
       run_volume(volume, 1);
     end
+    run_held();
   endtask
 
   // From the acknowledge of the write on, neither stream may move
@@ -1129,8 +1158,10 @@ module saft_tb;
   task automatic run_regs();
     logic [31:0] kept;
     logic [9:0] address;
-    logic [9:0] unlisted [6] = '{10'h20E, 10'h20F, 10'h210, 10'h2A5, 10'h300, 10'h3FF};
-    logic [31:0] masks [7] = '{32'h0, 32'h0, 32'h3FF, 32'hFFFF, 32'hFFFF, 32'hF, 32'h3};
+    // GATE's address with one of bits 0 and 4 to 8 changed, and others from 0x20F up
+    logic [9:0] unlisted [10] = '{10'h20F, 10'h210, 10'h21E, 10'h22E, 10'h24E, 10'h28E, 10'h30E, 10'h2A5, 10'h300, 10'h3FF};
+    logic [31:0] masks [15] = '{32'h0, 32'h0, 32'h3FF, 32'hFFFF, 32'hFFFF, 32'hF, 32'h3,
+                                32'hFF, 32'hFF, 32'hFF, 32'hFF, 32'hFF, 32'hFF, 32'hFF, GATE_MASK};
     note("regs: reset values, field masks, unlisted addresses, table read-back, CTRL with START and ABORT while idle");
     load_case("regs");
     check_reset_values("after reset");
@@ -1139,26 +1170,26 @@ module saft_tb;
     for (int step = 0; step < 3; step++) begin
       logic [31:0] pattern;
       pattern = step == 0 ? 32'hFFFF_FFFF : (step == 1 ? 32'hA5A5_5A5A : 32'h5A5A_A5A5);
-      for (int register = 2; register < 14; register++) begin
+      for (int register = 2; register < 15; register++) begin
         reg_write_word(ADDR_CTRL + 10'(register), pattern);
       end
-      for (int register = 2; register < 14; register++) begin
-        reg_expect(ADDR_CTRL + 10'(register), pattern & (register < 7 ? masks[register] : 32'hFF), "field mask");
+      for (int register = 2; register < 15; register++) begin
+        reg_expect(ADDR_CTRL + 10'(register), pattern & masks[register], "field mask");
       end
     end
     reg_expect(ADDR_CTRL, 32'h0, "CTRL reads as 0");
     status_expect(32'h0, "STATUS after register writes");
 
     // unlisted addresses
-    for (int register = 2; register < 14; register++) begin
+    for (int register = 2; register < 15; register++) begin
       reg_write_word(ADDR_CTRL + 10'(register), 32'(register * 3));
     end
-    for (int which = 0; which < 6; which++) begin
+    for (int which = 0; which < 10; which++) begin
       reg_write_word(unlisted[which], 32'hFFFF_FFFF);
       reg_expect(unlisted[which], 32'h0, "unlisted address");
     end
-    for (int register = 2; register < 14; register++) begin
-      reg_expect(ADDR_CTRL + 10'(register), 32'(register * 3) & (register < 7 ? masks[register] : 32'hFF),
+    for (int register = 2; register < 15; register++) begin
+      reg_expect(ADDR_CTRL + 10'(register), 32'(register * 3) & masks[register],
                  "registers after writes to unlisted addresses");
     end
     status_expect(32'h0, "STATUS after writes to unlisted addresses");
@@ -1215,7 +1246,7 @@ module saft_tb;
     status_expect(STATUS_BUSY | STATUS_DROPPED, "write to N while busy");
     reg_write_word(ADDR_STATUS, STATUS_DROPPED);
     status_expect(STATUS_BUSY, "DROPPED cleared while busy");
-    for (int register = 2; register < 14; register++) begin
+    for (int register = 2; register < 15; register++) begin
       reg_write_word(ADDR_CTRL + 10'(register), 32'h0000_0055 + 32'(register));
     end
     address = 10'(field(0, FIELD_SET) * DEPTHS + 5);
@@ -1332,6 +1363,49 @@ module saft_tb;
     run_volume(1, 1);
   endtask
 
+  task automatic run_gate();
+    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_C0C0, 32'h0000_0000};
+    note("gate: the peak word over START <= z <= END of register GATE, with the smallest depth on a tie and 0 when START > END;");
+    note("gate: GATE at its reset value never written, read-back and field mask, a gate without the true peak, one depth,");
+    note("gate: START = END = 63, START > END, ties at both ends, a write while busy dropped, and the reset value after a core reset");
+    load_case("gate");
+    check_reset_values("after reset");
+    for (int volume = 0; volume < volume_count; volume++) begin
+      note($sformatf("gate: volume %0d, GATE %04h%s", volume, volume_gate(volume),
+                     (field(volume, FIELD_FLAGS) & FLAG_GATE_KEPT) != 0 ? ", kept from before" : ""));
+      if ((field(volume, FIELD_FLAGS) & FLAG_GATE_BUSY) != 0) begin
+        configure(volume);
+        start_volume(volume, field(volume, FIELD_EXPECTED_BASE), field(volume, FIELD_EXPECTED_WORDS));
+        wait_words(LINE_OUT_WORDS / 4, 20000);
+        reg_write_word(ADDR_GATE, GATE_DROPPED);
+        status_expect(STATUS_BUSY | STATUS_DROPPED, "GATE written while busy");
+        reg_expect(ADDR_GATE, volume_gate(volume), "GATE after a write while busy");
+        finish_volume(volume, (field(volume, FIELD_FLAGS) & FLAG_HELD) != 0, 1'b1, 1);
+      end else begin
+        run_volume(volume, 1);
+      end
+      // Read-back after the untouched reset value has been used
+      if (volume == 0) begin
+        for (int pattern = 0; pattern < 5; pattern++) begin
+          reg_write_word(ADDR_GATE, patterns[pattern]);
+          reg_expect(ADDR_GATE, patterns[pattern] & GATE_MASK, "GATE field mask");
+        end
+        reg_expect(ADDR_W6, 32'(field(0, FIELD_WEIGHTS + 6)), "W6 after GATE writes");
+        reg_expect(ADDR_N, 32'(field(0, FIELD_LINES)), "N after GATE writes");
+        status_expect(32'h0, "STATUS after GATE writes while idle");
+      end
+    end
+
+    // A core reset returns GATE to all 64 depths
+    note("gate: core reset with GATE at 10 to 20, then volume 0 again with the reset value");
+    reg_write_word(ADDR_GATE, 32'h0000_140A);
+    reg_expect(ADDR_GATE, 32'h0000_140A, "GATE before a core reset");
+    pulse_resets(1'b1, 1'b0, RESET_NS);
+    wait_core_out_of_reset();
+    check_reset_values("after a core reset");
+    run_volume(0, 1);
+  endtask
+
   // core reset in traffic
 
   // Words transferred up to the effect edge are checked; after it none may pass, and word 0 is offered again
@@ -1644,6 +1718,7 @@ module saft_tb;
       "reset_reg": run_reset_reg();
       "reset_both": run_reset_both();
       "held": run_held();
+      "gate": run_gate();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     repeat (20) @(posedge clk_core);
