--- a/tb/saft_tb.sv
+++ b/tb/saft_tb.sv
@@ -22,7 +22,8 @@
   localparam logic [31:0] STATUS_DONE = 32'h2;
   localparam logic [31:0] STATUS_DROPPED = 32'h4;
   localparam logic [31:0] STATUS_HELD = 32'h8;
-  localparam logic [31:0] STATUS_FLAGS = 32'hE;
+  localparam logic [31:0] STATUS_STALL = 32'h10;
+  localparam logic [31:0] STATUS_FLAGS = 32'h1E;
   localparam logic [31:0] GATE_RESET = 32'h0000_3F00;
   localparam logic [31:0] GATE_MASK = 32'h0000_3F3F;
   // START 63 and END 0: had it taken effect, every later peak word would read 0
@@ -130,6 +131,25 @@
   realtime reg_edge_at = 0.0;
   bit checks_armed = 1'b0;
   bit finished = 1'b0;
+  bit core_in_reset = 1'b0;
+
+  // STALL as the voxel port has shown it
+  // A stall is an edge with vox_valid high and vox_ready low. The cycle in which a write of 1
+  // clears STALL is not seen at the ports, so a stall while such a write is in flight leaves the
+  // flag unknown until the next read.
+  bit stall_set = 1'b0;
+  bit stall_unsure = 1'b0;
+  bit access_open = 1'b0;
+  bit access_clears_stall = 1'b0;
+  bit stall_in_access = 1'b0;
+  bit reset_in_access = 1'b0;
+  bit read_stall_must = 1'b0;
+  bit read_stall_may = 1'b0;
+  int stall_edges = 0;
+  longint stall_first_cycle = -1;
+  longint stall_last_cycle = -1;
+  longint request_cycle = 0;
+  int access_reg_edges = 0;
 
   // case data
   logic [31:0] config_words [CONFIG_WORDS];
@@ -178,6 +198,28 @@
       @(posedge clk_core);
       core_cycle = core_cycle + 1;
       core_edge_at = $realtime;
+
+      // Clear STALL in a core reset, and set it at a stall unless a clear is in flight
+      if (core_in_reset) begin
+        stall_set = 1'b0;
+        stall_unsure = 1'b0;
+        if (access_open) begin
+          stall_in_access = 1'b0;
+          reset_in_access = 1'b1;
+        end
+      end else if (checks_armed && vox_valid === 1'b1 && vox_ready === 1'b0) begin
+        stall_edges = stall_edges + 1;
+        if (stall_first_cycle < 0) begin
+          stall_first_cycle = core_cycle;
+        end
+        stall_last_cycle = core_cycle;
+        if (access_open) begin
+          stall_in_access = 1'b1;
+        end
+        if (!(access_open && access_clears_stall)) begin
+          stall_set = 1'b1;
+        end
+      end
     end
   end
 
@@ -340,6 +382,7 @@
   int sink_hold = 0;
   bit sink_script = 1'b0;
   bit sink_waits = 1'b0;
+  bit sink_stop = 1'b0;
   int scripted_column = -1;
   bit vox_closed = 1'b0;
   string vox_closed_why = "";
@@ -407,7 +450,9 @@
       offered_before = vox_valid && !vox_ready;
       data_before = vox_data;
       #(DRIVE_NS);
-      if (sink_waits) begin
+      if (sink_stop) begin
+        vox_ready = 1'b0;
+      end else if (sink_waits) begin
         // Raise vox_ready only for a word already offered, and drop it after each word
         vox_ready = offered_before;
       end else if (sink_hold > 0) begin
@@ -468,6 +513,8 @@
 
   initial begin : register_host
     int waited;
+    bit set_before;
+    bit unsure_before;
     forever begin
       wait (host_request);
       host_acked = 1'b0;
@@ -481,6 +528,13 @@
       reg_addr = host_address;
       reg_wdata = host_data;
       reg_req = 1'b1;
+      request_cycle = core_cycle;
+      set_before = stall_set;
+      unsure_before = stall_unsure;
+      access_clears_stall = host_write && host_address == ADDR_STATUS && host_data[4];
+      stall_in_access = 1'b0;
+      reset_in_access = 1'b0;
+      access_open = 1'b1;
       -> reg_request_raised;
       waited = 0;
       forever begin
@@ -493,6 +547,7 @@
         if (reg_ack) begin
           host_read = reg_rdata;
           host_acked = 1'b1;
+          access_reg_edges = waited + 1;
           break;
         end
         waited = waited + 1;
@@ -501,6 +556,17 @@
           finish_run();
         end
       end
+
+      // Settle what a read of STALL may return, now that the access has been made
+      access_open = 1'b0;
+      if (access_clears_stall) begin
+        stall_unsure = stall_in_access || (!host_acked && (stall_set || stall_unsure));
+        stall_set = 1'b0;
+      end else if (!host_write) begin
+        read_stall_must = set_before && !reset_in_access;
+        read_stall_may = set_before || unsure_before || stall_in_access;
+      end
+
       #(DRIVE_NS);
       reg_req = 1'b0;
       waited = 0;
@@ -545,9 +611,10 @@
     end
   endtask
 
+  // Reads drive ones on reg_wdata, which a read must ignore, so that a read taken as a write shows
   task automatic reg_read_word(input logic [9:0] address, output logic [31:0] data);
     bit acked;
-    reg_access(1'b0, address, 32'h0, data, acked);
+    reg_access(1'b0, address, 32'hFFFF_FFFF, data, acked);
     if (!acked) begin
       fail($sformatf("read of %03h was not acknowledged", address));
     end
@@ -561,8 +628,22 @@
     end
   endtask
 
+  // Read STATUS, and add STALL to the wanted value where the voxel port says it must or may be set
+  task automatic read_status(output logic [31:0] seen, inout logic [31:0] wanted);
+    reg_read_word(ADDR_STATUS, seen);
+    if (read_stall_must || (read_stall_may && seen[4])) begin
+      wanted = wanted | STATUS_STALL;
+    end
+    stall_set = stall_set || seen[4];
+    stall_unsure = 1'b0;
+  endtask
+
   task automatic status_expect(input logic [31:0] wanted, input string what);
-    reg_expect(ADDR_STATUS, wanted, what);
+    logic [31:0] seen;
+    read_status(seen, wanted);
+    if (seen !== wanted) begin
+      fail($sformatf("%s: STATUS reads %08h, expected %08h", what, seen, wanted));
+    end
   endtask
 
   // register port protocol and reset monitors
@@ -573,7 +654,6 @@
   bit write_before = 1'b0;
   int core_fall_edges = 0;
   int core_rise_edges = -1;
-  bit core_in_reset = 1'b0;
   bit core_window = 1'b1;
   bit core_window_before = 1'b1;
   int reg_edges_since_core_fall = 0;
@@ -844,7 +924,11 @@
 
   task automatic check_reset_values(input string what);
     for (int address = int'(ADDR_CTRL); address <= int'(ADDR_W6); address++) begin
-      reg_expect(10'(address), 32'h0, what);
+      if (10'(address) == ADDR_STATUS) begin
+        status_expect(32'h0, what);
+      end else begin
+        reg_expect(10'(address), 32'h0, what);
+      end
     end
     reg_expect(ADDR_GATE, GATE_RESET, what);
   endtask
@@ -880,6 +964,7 @@
 
   task automatic start_volume(input int volume, input int expected_base, input int word_count);
     logic [31:0] status;
+    logic [31:0] wanted;
     arm_streams(volume, expected_base, word_count);
     ain_closed = 1'b0;
     ain_low_required = 1'b0;
@@ -887,7 +972,8 @@
     vox_low_required = 1'b0;
     vox_hold_waived = 1'b0;
     reg_write_word(ADDR_CTRL, CTRL_START);
-    reg_read_word(ADDR_STATUS, status);
+    wanted = STATUS_BUSY;
+    read_status(status, wanted);
     if (volume_lines(volume) > 0 && !status[0]) begin
       fail($sformatf("STATUS reads %08h after START, BUSY expected", status));
     end
@@ -924,15 +1010,17 @@
 
   task automatic finish_volume(input int volume, input bit held, input bit dropped, input int slowdown);
     logic [31:0] status;
+    logic [31:0] wanted;
     wait_words(sink_count, volume_cycles(volume, slowdown));
     repeat (4) @(posedge clk_core);
     if (source_index != source_count) begin
       fail($sformatf("volume %0d: the engine took %0d A-scan words, not %0d", volume, source_index, source_count));
     end
-    reg_read_word(ADDR_STATUS, status);
-    if (status !== (STATUS_DONE | (held ? STATUS_HELD : 32'h0) | (dropped ? STATUS_DROPPED : 32'h0))) begin
-      fail($sformatf("volume %0d: STATUS reads %08h after the last word, expected DONE%s%s and not BUSY",
-                     volume, status, held ? ", HELD" : "", dropped ? ", DROPPED" : ""));
+    wanted = STATUS_DONE | (held ? STATUS_HELD : 32'h0) | (dropped ? STATUS_DROPPED : 32'h0);
+    read_status(status, wanted);
+    if (status !== wanted) begin
+      fail($sformatf("volume %0d: STATUS reads %08h after the last word, expected %08h%s", volume, status, wanted,
+                     read_stall_may && !wanted[4] ? " or with STALL" : ""));
     end
     note($sformatf("volume %0d done: N = %0d, %0d words checked, %0d mismatches, STATUS %08h, line cycles up to %0d",
                    volume, volume_lines(volume), sink_index, mismatches, status, line_cycles(volume_lines(volume))));
@@ -1287,6 +1375,7 @@
     status_expect(32'h0, "after START with ABORT while busy");
     release_streams();
     run_volume(2, 1);
+    run_stall();
   endtask
 
   task automatic run_r1_position();
@@ -1347,14 +1436,16 @@
 
   task automatic run_held();
     logic [31:0] status;
+    logic [31:0] wanted;
     note("held: class times that decrease set HELD, which sets again after a clear while the volume runs; output as the model");
     load_case("held");
     configure(0);
     start_volume(0, field(0, FIELD_EXPECTED_BASE), field(0, FIELD_EXPECTED_WORDS));
     reg_write_word(ADDR_STATUS, STATUS_HELD);
     wait_words(LINE_OUT_WORDS / 2, 20000);
-    reg_read_word(ADDR_STATUS, status);
-    if (status !== (STATUS_BUSY | STATUS_HELD)) begin
+    wanted = STATUS_BUSY | STATUS_HELD;
+    read_status(status, wanted);
+    if (status !== wanted) begin
       fail($sformatf("STATUS reads %08h halfway through the volume, expected BUSY and HELD", status));
     end
     reg_write_word(ADDR_STATUS, STATUS_HELD);
@@ -1406,6 +1497,300 @@
     run_volume(0, 1);
   endtask
 
+  // STALL trials
+
+  // Time from the last rising edge of clk_core
+  function automatic real core_phase(input realtime at);
+    real since;
+    since = at - core_edge_at;
+    return since - period_ns * $floor(since / period_ns);
+  endfunction
+
+  real trial_phase = -1.0;
+
+  // Return 10 ns before a clk_reg edge whose request, raised DRIVE_NS after it, lies trial_phase
+  // after a clk_core edge. Requests at one phase reach the engine at the same clk_core edge after
+  // them, so the trials count their edges from the same place.
+  task automatic wait_trial_phase();
+    real phase;
+    for (int edges = 0; edges < 200; edges++) begin
+      @(posedge clk_reg);
+      phase = core_phase($realtime + REG_PERIOD_NS + DRIVE_NS);
+      if (trial_phase < 0.0 && phase > 3.0 && phase < period_ns - 3.0) begin
+        trial_phase = phase;
+      end
+      if (trial_phase >= 0.0 && phase > trial_phase - 0.01 && phase < trial_phase + 0.01) begin
+        #(REG_PERIOD_NS - 10.0);
+        return;
+      end
+    end
+    fail($sformatf("no clk_reg edge raises a request %0.2f ns after a clk_core edge within 200 cycles", trial_phase));
+    finish_run();
+  endtask
+
+  // Read STATUS where the voxel port leaves no doubt about STALL
+  task automatic stall_expect(input logic [31:0] others, input bit set, input string what);
+    logic [31:0] seen;
+    logic [31:0] wanted;
+    wanted = others;
+    read_status(seen, wanted);
+    if (read_stall_must != set || read_stall_may != set) begin
+      fail($sformatf("%s: STALL should be %0b, but the voxel port leaves it must %0b, may %0b", what, set,
+                     read_stall_must, read_stall_may));
+    end else if (seen !== (others | (set ? STATUS_STALL : 32'h0))) begin
+      fail($sformatf("%s: STATUS reads %08h, expected %08h", what, seen, others | (set ? STATUS_STALL : 32'h0)));
+    end
+  endtask
+
+  // Clear STALL with vox_ready high, then read STATUS with a stall from clk_core edge first after
+  // the request on. The read sees the stall only when its first edge comes before the access.
+  task automatic stall_read_trial(input int first, output int offset, output bit seen, output int ack_edges);
+    logic [31:0] status;
+    reg_write_word(ADDR_STATUS, STATUS_STALL);
+    wait_trial_phase();
+    stall_first_cycle = -1;
+    fork
+      reg_read_word(ADDR_STATUS, status);
+      begin
+        @(reg_request_raised);
+        repeat (first - 1) @(posedge clk_core);
+        sink_stop = 1'b1;
+      end
+    join
+    offset = stall_first_cycle < 0 ? 1000 : int'(stall_first_cycle - request_cycle);
+    seen = status[4];
+    ack_edges = access_reg_edges;
+    between_edges();
+    sink_stop = 1'b0;
+  endtask
+
+  // Stall for 40 cycles and more, write 1 to STALL, and end the stall at clk_core edge last after
+  // the request. At clear_edge, the edge of the access, the stall must still be there.
+  task automatic stall_clear_trial(input int last, input int clear_edge, output int offset, output bit seen,
+                                   output int ack_edges);
+    logic [31:0] status;
+    logic [31:0] wanted;
+    between_edges();
+    sink_stop = 1'b1;
+    repeat (40) @(posedge clk_core);
+    wait_trial_phase();
+    fork
+      reg_write_word(ADDR_STATUS, STATUS_STALL);
+      begin
+        @(reg_request_raised);
+        repeat (last) @(posedge clk_core);
+        if (last == clear_edge) begin
+          assert (vox_valid === 1'b1 && vox_ready === 1'b0)
+          else fail($sformatf("no stall at clk_core edge %0d after the request, the edge of the clear", clear_edge));
+        end
+        sink_stop = 1'b0;
+      end
+    join
+    offset = int'(stall_last_cycle - request_cycle);
+    ack_edges = access_reg_edges;
+    repeat (4) @(posedge clk_core);
+    wanted = STATUS_BUSY;
+    read_status(status, wanted);
+    if ((status & ~STATUS_STALL) !== STATUS_BUSY) begin
+      fail($sformatf("STATUS reads %08h after a clear with the stall ending at edge %0d", status, last));
+    end
+    seen = status[4];
+  endtask
+
+  task automatic run_stall();
+    int offset;
+    bit seen;
+    int ack_edges;
+    int ack_first;
+    int read_set_max;
+    int read_clear_min;
+    int clear_edge;
+    int stalls;
+    string results;
+    note("stall: STATUS.STALL (bit 4) is set at every clk_core edge with vox_valid high and vox_ready low, not by vox_ready");
+    note("stall: low without a word; it is kept through other writes, cleared by a write of 1 to bit 4 alone, kept by the");
+    note("stall: port reset and cleared by the core reset, and a stall in the cycle of its clear leaves it set");
+    load_case("stall");
+    stall_expect(32'h0, 1'b0, "before the STALL checks");
+
+    // vox_ready low with no word offered
+    between_edges();
+    sink_hold = 400;
+    repeat (50) @(posedge clk_core);
+    stall_expect(32'h0, 1'b0, "vox_ready low while no word is offered");
+    if (sink_hold == 0) begin
+      fail("the idle stall ended before STATUS was read");
+    end
+    wait (sink_hold == 0);
+
+    // vox_ready high
+    configure(0);
+    start_volume(0, field(0, FIELD_EXPECTED_BASE), field(0, FIELD_EXPECTED_WORDS));
+    stalls = stall_edges;
+    wait_words(300, 20000);
+    stall_expect(STATUS_BUSY, 1'b0, "300 words taken with vox_ready high");
+    if (stall_edges != stalls) begin
+      fail("a stall came while vox_ready was held high");
+    end
+
+    // One cycle of vox_ready low, until it meets an offered word
+    for (int tries = 0; tries < 50 && stall_edges == stalls; tries++) begin
+      between_edges();
+      sink_hold = 1;
+      repeat (4) @(posedge clk_core);
+    end
+    if (stall_edges != stalls + 1) begin
+      fail($sformatf("one-cycle stalls gave %0d stall edges, not one", stall_edges - stalls));
+    end
+    stall_expect(STATUS_BUSY, 1'b1, "after one stall edge");
+
+    // Writes that leave STALL set
+    reg_write_word(ADDR_STATUS, 32'h0);
+    stall_expect(STATUS_BUSY, 1'b1, "STATUS written with 0");
+    reg_write_word(ADDR_STATUS, ~STATUS_STALL);
+    stall_expect(STATUS_BUSY, 1'b1, "STATUS written with every bit but STALL");
+    reg_write_word(ADDR_N, 32'd5);
+    stall_expect(STATUS_BUSY | STATUS_DROPPED, 1'b1, "N written while busy");
+    reg_write_word(ADDR_STATUS, STATUS_DROPPED);
+    reg_write_word(ADDR_CTRL, CTRL_START);
+    reg_expect(ADDR_N, 32'(field(0, FIELD_LINES)), "N after a write while busy");
+    stall_expect(STATUS_BUSY, 1'b1, "DROPPED cleared and START written while busy");
+
+    // The port reset leaves STALL as it is
+    pulse_resets(1'b0, 1'b1, RESET_NS);
+    wait_port_out_of_reset();
+    reg_abandon = 1'b0;
+    stall_expect(STATUS_BUSY, 1'b1, "after a port reset");
+
+    // Only a 1 in bit 4 clears STALL
+    reg_write_word(ADDR_STATUS, STATUS_STALL);
+    stall_expect(STATUS_BUSY, 1'b0, "STALL cleared with vox_ready high");
+
+    // A clear written while every cycle is a stall leaves STALL set
+    between_edges();
+    sink_stop = 1'b1;
+    repeat (40) @(posedge clk_core);
+    reg_write_word(ADDR_STATUS, STATUS_STALL);
+    repeat (4) @(posedge clk_core);
+    status_expect(STATUS_BUSY | STATUS_STALL, "STALL written with 1 during a stall");
+    between_edges();
+    sink_stop = 1'b0;
+
+    // Place the access: a read sees a stall whose first edge comes before the edge of its access
+    note("stall: reads with a stall starting at each clk_core edge after the request, to place the edge of the access");
+    read_set_max = -1000;
+    read_clear_min = 1000;
+    clear_edge = -1;
+    ack_first = -1;
+    for (int trial = 0; trial < 72 && clear_edge < 0; trial++) begin
+      stall_read_trial(2 + trial % 24, offset, seen, ack_edges);
+      if (seen) begin
+        note($sformatf("stall: read %0d, stall from edge %0d seen", trial, offset));
+      end else begin
+        note($sformatf("stall: read %0d, stall from edge %0d not seen", trial, offset));
+      end
+      if (ack_first < 0) begin
+        ack_first = ack_edges;
+      end else if (ack_edges != ack_first) begin
+        fail($sformatf("a STATUS access took %0d clk_reg edges to its acknowledge, an earlier one at the same phase %0d",
+                       ack_edges, ack_first));
+      end
+      if (offset < 1000 && seen) begin
+        read_set_max = offset > read_set_max ? offset : read_set_max;
+      end else if (offset < 1000) begin
+        read_clear_min = offset < read_clear_min ? offset : read_clear_min;
+      end
+      if (read_clear_min == read_set_max + 1) begin
+        clear_edge = read_clear_min;
+      end
+    end
+    if (read_set_max >= read_clear_min) begin
+      fail($sformatf("reads disagree: one saw a stall from edge %0d, another missed one from edge %0d",
+                     read_set_max, read_clear_min));
+    end
+    if (clear_edge < 0) begin
+      fail($sformatf("the reads did not place the access: stalls from edge %0d seen, from edge %0d not",
+                     read_set_max, read_clear_min));
+    end else begin
+      note($sformatf("stall: a STATUS access at %0.2f ns after a clk_core edge is made at clk_core edge %0d after the request (acknowledge after %0d clk_reg edges)",
+                     trial_phase, clear_edge, ack_first));
+
+      // Writes of 1 at the same phase, with the stall ending around the edge of the clear
+      results = "";
+      for (int last = clear_edge - 2; last <= clear_edge + 2; last++) begin
+        stall_clear_trial(last, clear_edge, offset, seen, ack_edges);
+        results = {results, $sformatf(" %0d:%0b", last, seen)};
+        if (ack_edges != ack_first) begin
+          fail($sformatf("a write of STATUS took %0d clk_reg edges to its acknowledge, the reads %0d", ack_edges, ack_first));
+        end
+        if (offset != last) begin
+          fail($sformatf("the stall meant to end at edge %0d ended at edge %0d", last, offset));
+        end else if (last == clear_edge && !seen) begin
+          fail($sformatf("a stall at edge %0d, the edge of its clear, was lost: STALL reads 0", last));
+        end else if (seen != (last >= clear_edge)) begin
+          fail($sformatf("STALL reads %0b after a clear at edge %0d with the stall ending at edge %0d", seen, clear_edge, last));
+        end
+      end
+      note($sformatf("stall: STALL after a clear at edge %0d, by the last edge of the stall:%s", clear_edge, results));
+    end
+    if (sink_index >= sink_count) begin
+      fail("the volume ended before the STALL trials did");
+    end
+
+    // The last word held: the engine stays busy until it is taken
+    // Let the words through one edge at a time, so that the stop lands exactly on the last word.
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
+    stall_expect(STATUS_BUSY, 1'b1, "the last word of the volume offered and not taken");
+    between_edges();
+    sink_stop = 1'b0;
+    finish_volume(0, (field(0, FIELD_FLAGS) & FLAG_HELD) != 0, 1'b0, 1);
+
+    // START as the last access until the volume has ended: the engine must not start again
+    note("stall: the volume again with no register access from START until 200 cycles after its last word");
+    configure(0);
+    arm_streams(0, field(0, FIELD_EXPECTED_BASE), field(0, FIELD_EXPECTED_WORDS));
+    reg_write_word(ADDR_CTRL, CTRL_START);
+    wait_words(sink_count, volume_cycles(0, 1));
+    repeat (200) @(posedge clk_core);
+    finish_volume(0, (field(0, FIELD_FLAGS) & FLAG_HELD) != 0, 1'b0, 1);
+
+    // The core reset clears STALL, even while every cycle is a stall
+    configure(0);
+    start_volume(0, field(0, FIELD_EXPECTED_BASE), field(0, FIELD_EXPECTED_WORDS));
+    wait_words(300, 20000);
+    note("stall: a core reset during a stall");
+    between_edges();
+    sink_stop = 1'b1;
+    repeat (40) @(posedge clk_core);
+    fork
+      pulse_resets(1'b1, 1'b0, RESET_NS);
+      close_streams_in_reset();
+    join
+    wait_core_out_of_reset();
+    sink_stop = 1'b0;
+    stall_expect(32'h0, 1'b0, "after a core reset during a stall");
+    between_edges();
+    ain_closed_why = "by an idle engine after a core reset";
+    repeat (20) @(posedge clk_core);
+    release_streams();
+    check_reset_values("after the core reset of the STALL checks");
+  endtask
+
   // core reset in traffic
 
   // Words transferred up to the effect edge are checked; after it none may pass, and word 0 is offered again
@@ -1719,6 +2104,7 @@
       "reset_both": run_reset_both();
       "held": run_held();
       "gate": run_gate();
+      "stall": run_stall();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     repeat (20) @(posedge clk_core);
