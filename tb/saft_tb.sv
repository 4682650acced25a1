// SAFT engine testbench

`timescale 1ns/1ps

module saft_tb;

  // register map
  localparam logic [9:0] ADDR_TABLE1 = 10'h100;
  localparam logic [9:0] ADDR_CTRL = 10'h200;
  localparam logic [9:0] ADDR_STATUS = 10'h201;
  localparam logic [9:0] ADDR_N = 10'h202;
  localparam logic [9:0] ADDR_T0 = 10'h203;
  localparam logic [9:0] ADDR_STEP = 10'h204;
  localparam logic [9:0] ADDR_SHIFT = 10'h205;
  localparam logic [9:0] ADDR_SET = 10'h206;
  localparam logic [9:0] ADDR_W0 = 10'h207;
  localparam logic [9:0] ADDR_W6 = 10'h20D;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_ABORT = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_DROPPED = 32'h4;
  localparam logic [31:0] STATUS_HELD = 32'h8;
  localparam logic [31:0] STATUS_FLAGS = 32'hE;

  // volume geometry
  localparam int POSITIONS = 32;
  localparam int DEPTHS = 64;
  localparam int SAMPLES = 64;
  localparam int LINE_WORDS = 512;
  localparam int COLUMN_WORDS = 33;
  localparam int LINE_OUT_WORDS = 1056;
  localparam int CLASSES = 7;
  localparam int STREAMS = 29;
  localparam int TABLE_WORDS = 256;

  // case files
  localparam int CONFIG_STRIDE = 16;
  localparam int CONFIG_WORDS = CONFIG_STRIDE * 9;
  localparam int INPUT_MAX = 16384;
  localparam int EXPECTED_MAX = 32768;
  localparam int LINES_MAX = 16;
  localparam int FIELD_LINES = 0;
  localparam int FIELD_T0 = 1;
  localparam int FIELD_STEP = 2;
  localparam int FIELD_SHIFT = 3;
  localparam int FIELD_SET = 4;
  localparam int FIELD_WEIGHTS = 5;
  localparam int FIELD_FLAGS = 12;
  localparam int FIELD_INPUT_BASE = 13;
  localparam int FIELD_EXPECTED_BASE = 14;
  localparam int FIELD_EXPECTED_WORDS = 15;
  localparam int FLAG_HELD = 1;
  localparam int FLAG_LOAD = 2;
  localparam int FLAG_UNLOADED = 4;

  // timing from the specification
  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_PHASE_NS = 7.3;
  localparam real RESET_NS = 320.0;
  localparam real DRIVE_NS = 1.0;
  localparam int CORE_RESET_EDGES = 16;
  localparam int REG_RESET_EDGES = 3;
  localparam int CORE_RESET_ACK_EDGES = 4;
  localparam int LINE_CYCLES_MAX = 2400;
  // A stall of both streams this long, with no voxel word offered, can only be vox_valid waiting for vox_ready
  localparam int VOX_WAIT_CYCLES = LINE_CYCLES_MAX;
  localparam int REG_TIMEOUT_CYCLES = 400;

  // ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [31:0] ain_data = 32'h0;
  logic ain_valid = 1'b0;
  logic ain_ready;
  logic [31:0] vox_data;
  logic vox_valid;
  logic vox_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = 10'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;

  saft dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .ain_data(ain_data),
    .ain_valid(ain_valid),
    .ain_ready(ain_ready),
    .vox_data(vox_data),
    .vox_valid(vox_valid),
    .vox_ready(vox_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  string case_name = "none";
  real period_ns = 12.2;
  int errors = 0;
  longint core_cycle = 0;
  realtime core_edge_at = 0.0;
  realtime reg_edge_at = 0.0;
  bit checks_armed = 1'b0;
  bit finished = 1'b0;

  // case data
  logic [31:0] config_words [CONFIG_WORDS];
  logic [31:0] table_image [2 * TABLE_WORDS];
  logic [31:0] input_words [INPUT_MAX];
  logic [31:0] expected_words [EXPECTED_MAX];
  logic [31:0] table_model [2 * TABLE_WORDS];
  int volume_count = 0;
  // A case has one image of the tables, which survive resets, so each set is loaded once a run
  bit set_loaded [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int expected_end = 0;

  // aperture
  int stream_dx [STREAMS];
  int stream_dy [STREAMS];
  int stream_class [STREAMS];

  // Loop bounds of the in-bench reference are variables, so that the simulator does not unroll its loops
  int stream_total = STREAMS;
  int class_total = CLASSES;
  int depth_total = DEPTHS;
  int position_total = POSITIONS;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 12.2;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = !clk_core;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      clk_reg = !clk_reg;
    end
  end

  // cycle counters
  initial begin : core_edges
    forever begin
      @(posedge clk_core);
      core_cycle = core_cycle + 1;
      core_edge_at = $realtime;
    end
  end

  initial begin : reg_edges
    forever begin
      @(posedge clk_reg);
      reg_edge_at = $realtime;
    end
  end

  // verdict

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      end
      $finish;
    end
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= 12) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  // Keep a pin change at least half a nanosecond away from both clocks' rising edges
  task automatic away_from_edges();
    realtime now;
    for (int tries = 0; tries < 8; tries++) begin
      now = $realtime;
      if (now - core_edge_at < 0.5 || core_edge_at + period_ns - now < 0.5
          || now - reg_edge_at < 0.5 || reg_edge_at + REG_PERIOD_NS - now < 0.5) begin
        #(0.7);
      end
    end
  endtask

  // case files

  function automatic int field(input int volume, input int index);
    return int'(config_words[CONFIG_STRIDE * (volume + 1) + index]);
  endfunction

  function automatic int volume_lines(input int volume);
    return field(volume, FIELD_LINES);
  endfunction

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "tables.hex"}, table_image);
    $readmemh({folder, "ascan.hex"}, input_words);
    $readmemh({folder, "expected.hex"}, expected_words);
    volume_count = int'(config_words[0]);
    if (volume_count < 1 || volume_count > 8) begin
      fail($sformatf("case %s: config.hex gives %0d volumes", name, volume_count));
      finish_run();
      return;
    end
    expected_end = 0;
    for (int volume = 0; volume < volume_count; volume++) begin
      if (field(volume, FIELD_EXPECTED_BASE) + field(volume, FIELD_EXPECTED_WORDS) > expected_end) begin
        expected_end = field(volume, FIELD_EXPECTED_BASE) + field(volume, FIELD_EXPECTED_WORDS);
      end
    end
    note($sformatf("case %s: %0d volumes, %0d expected words", name, volume_count, expected_end));
  endtask

  // A-scan source

  bit source_on = 1'b0;
  bit source_reload = 1'b0;
  int source_base = 0;
  int source_count = 0;
  int source_index = 0;
  int source_stall = 0;
  int source_gap = 0;
  bit ain_closed = 1'b0;
  string ain_closed_why = "";
  bit ain_low_required = 1'b0;
  string ain_low_why = "";

  initial begin : ascan_source
    bit taken;
    bit holding;
    forever begin
      @(posedge clk_core);
      taken = ain_valid && ain_ready;
      if (taken && checks_armed) begin
        if (ain_closed) begin
          fail($sformatf("A-scan word %0d taken %s", source_index, ain_closed_why));
        end else if (!source_on || source_index >= source_count) begin
          fail($sformatf("A-scan word taken beyond the %0d words of the volume", source_count));
        end
      end
      if (taken && source_on && source_index < source_count) begin
        source_index = source_index + 1;
      end
      if (checks_armed && ain_low_required && ain_ready) begin
        fail($sformatf("ain_ready high %s", ain_low_why));
      end
      holding = ain_valid && !taken;
      #(DRIVE_NS);
      if (source_reload) begin
        source_reload = 1'b0;
        source_index = 0;
        holding = 1'b0;
      end
      if (holding) begin
        // offered words stay until taken
      end else if (source_on && source_index < source_count) begin
        if (source_gap > 0) begin
          source_gap = source_gap - 1;
          ain_valid = 1'b0;
        end else begin
          ain_valid = ($urandom_range(99) >= source_stall);
        end
        ain_data = input_words[source_base + source_index];
      end else if (source_on) begin
        // Offer one word past the volume, which must never be taken
        ain_valid = 1'b1;
        ain_data = 32'hBAD0_0000 | source_index;
      end else begin
        ain_valid = 1'b0;
      end
    end
  end

  // voxel sink and scoreboard

  bit sink_on = 1'b0;
  int sink_base = 0;
  int sink_count = 0;
  int sink_index = 0;
  int sink_stall = 0;
  int sink_hold = 0;
  bit sink_script = 1'b0;
  bit sink_waits = 1'b0;
  int scripted_column = -1;
  bit vox_closed = 1'b0;
  string vox_closed_why = "";
  bit vox_low_required = 1'b0;
  string vox_low_why = "";
  bit vox_hold_waived = 1'b0;
  bit offered_before = 1'b0;
  logic [31:0] data_before = 32'h0;
  longint line_first_cycle [LINES_MAX];
  int mismatches = 0;

  function automatic string word_place(input int index);
    int line;
    int column;
    int word;
    line = index / LINE_OUT_WORDS;
    column = (index % LINE_OUT_WORDS) / COLUMN_WORDS;
    word = index % COLUMN_WORDS;
    if (word == COLUMN_WORDS - 1) begin
      return $sformatf("word %0d (line %0d, column %0d, peak word)", index, line, column);
    end
    return $sformatf("word %0d (line %0d, column %0d, depths %0d and %0d)", index, line, column, 2 * word, 2 * word + 1);
  endfunction

  function automatic int scripted_stall(input int column);
    if (column < COLUMN_WORDS) begin
      return 48;
    end
    return (column * 7) % 23 + 1;
  endfunction

  initial begin : voxel_sink
    bit taken;
    logic [31:0] wanted;
    int column;
    int phase;
    forever begin
      @(posedge clk_core);
      taken = vox_valid && vox_ready;
      if (checks_armed) begin
        if (offered_before && !vox_hold_waived && !vox_closed && !(vox_valid && vox_data == data_before)) begin
          fail($sformatf("voxel word %08h withdrawn or changed to %08h before it was taken", data_before, vox_data));
        end
        if (vox_low_required && vox_valid) begin
          fail($sformatf("vox_valid high %s", vox_low_why));
        end
        if (taken) begin
          if (vox_closed) begin
            fail($sformatf("voxel word %08h taken %s", vox_data, vox_closed_why));
          end else if (!sink_on || sink_index >= sink_count) begin
            fail($sformatf("voxel word %08h beyond the %0d words of the volume", vox_data, sink_count));
          end else begin
            wanted = expected_words[sink_base + sink_index];
            if (vox_data !== wanted) begin
              mismatches = mismatches + 1;
              fail($sformatf("voxel %s: expected %08h, seen %08h", word_place(sink_index), wanted, vox_data));
            end
            if (sink_index % LINE_OUT_WORDS == 0 && sink_index / LINE_OUT_WORDS < LINES_MAX) begin
              line_first_cycle[sink_index / LINE_OUT_WORDS] = core_cycle;
            end
            sink_index = sink_index + 1;
          end
        end
      end
      offered_before = vox_valid && !vox_ready;
      data_before = vox_data;
      #(DRIVE_NS);
      if (sink_waits) begin
        // Raise vox_ready only for a word already offered, and drop it after each word
        vox_ready = offered_before;
      end else if (sink_hold > 0) begin
        sink_hold = sink_hold - 1;
        vox_ready = 1'b0;
      end else begin
        vox_ready = 1'b1;
        if (sink_script && sink_on && sink_index < sink_count) begin
          column = sink_index / COLUMN_WORDS;
          phase = sink_index % COLUMN_WORDS;
          if (column != scripted_column && phase == column % COLUMN_WORDS) begin
            scripted_column = column;
            sink_hold = scripted_stall(column) - 1;
            vox_ready = 1'b0;
          end
        end
        if (vox_ready && sink_stall > 0 && $urandom_range(99) < sink_stall) begin
          vox_ready = 1'b0;
        end
      end
    end
  end

  // vox_valid must not wait for vox_ready
  initial begin : voxel_wait_monitor
    int waited;
    waited = 0;
    forever begin
      @(posedge clk_core);
      if (checks_armed && sink_on && sink_index < sink_count && !vox_closed
          && ain_valid && !ain_ready && !vox_valid && !vox_ready) begin
        waited = waited + 1;
      end else begin
        waited = 0;
      end
      if (waited == VOX_WAIT_CYCLES) begin
        fail($sformatf("vox_valid waits for vox_ready: no voxel word offered for %0d cycles with vox_ready low, while the engine takes no A-scan word and owes word %0d of %0d",
                       waited, sink_index, sink_count));
      end
    end
  end

  // register port host

  bit reg_abandon = 1'b0;
  event reg_request_raised;

  // The host runs as one process serving requests. The simulator copies a task into every caller, and
  // the handshake copied into hundreds of calls took a quarter of an hour to compile.
  bit host_request = 1'b0;
  bit host_reply = 1'b0;
  bit host_write = 1'b0;
  logic [9:0] host_address = 10'h0;
  logic [31:0] host_data = 32'h0;
  logic [31:0] host_read = 32'h0;
  bit host_acked = 1'b0;
  realtime host_free_at = -1.0;

  initial begin : register_host
    int waited;
    forever begin
      wait (host_request);
      host_acked = 1'b0;
      host_read = 32'h0;
      // Raise a request that follows the last one at once, else at the next edge
      if ($realtime != host_free_at) begin
        @(posedge clk_reg);
      end
      #(DRIVE_NS);
      reg_write = host_write;
      reg_addr = host_address;
      reg_wdata = host_data;
      reg_req = 1'b1;
      -> reg_request_raised;
      waited = 0;
      forever begin
        @(posedge clk_reg);
        if (reg_abandon) begin
          reg_addr = reg_addr ^ 10'h02A;
          reg_wdata = reg_wdata ^ 32'h5555_5555;
          break;
        end
        if (reg_ack) begin
          host_read = reg_rdata;
          host_acked = 1'b1;
          break;
        end
        waited = waited + 1;
        if (waited > REG_TIMEOUT_CYCLES) begin
          fail($sformatf("watchdog: no reg_ack for %0d clk_reg cycles, address %03h", waited, host_address));
          finish_run();
        end
      end
      #(DRIVE_NS);
      reg_req = 1'b0;
      waited = 0;
      while (host_acked && !reg_abandon) begin
        @(posedge clk_reg);
        if (!reg_ack) begin
          break;
        end
        waited = waited + 1;
        if (waited > REG_TIMEOUT_CYCLES) begin
          fail($sformatf("watchdog: reg_ack stays high after reg_req fell, address %03h", host_address));
          finish_run();
        end
      end
      host_request = 1'b0;
      host_free_at = $realtime;
      host_reply = 1'b1;
    end
  end

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acked);
    host_write = write;
    host_address = address;
    host_data = data;
    host_reply = 1'b0;
    host_request = 1'b1;
    wait (host_reply);
    read_data = host_read;
    acked = host_acked;
  endtask

  task automatic reg_write_word(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acked;
    reg_access(1'b1, address, data, ignored, acked);
    if (!acked) begin
      fail($sformatf("write of %08h to %03h was not acknowledged", data, address));
    end
    if (address < ADDR_CTRL) begin
      table_model[address[8:0]] = data;
    end
  endtask

  task automatic reg_read_word(input logic [9:0] address, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, address, 32'h0, data, acked);
    if (!acked) begin
      fail($sformatf("read of %03h was not acknowledged", address));
    end
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] seen;
    reg_read_word(address, seen);
    if (seen !== wanted) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, seen, wanted));
    end
  endtask

  task automatic status_expect(input logic [31:0] wanted, input string what);
    reg_expect(ADDR_STATUS, wanted, what);
  endtask

  // register port protocol and reset monitors

  bit ack_before = 1'b0;
  bit req_before = 1'b0;
  logic [31:0] rdata_before = 32'h0;
  bit write_before = 1'b0;
  int core_fall_edges = 0;
  int core_rise_edges = -1;
  bit core_in_reset = 1'b0;
  bit core_window = 1'b1;
  bit core_window_before = 1'b1;
  int reg_edges_since_core_fall = 0;
  int reg_fall_edges = 0;
  int reg_rise_edges = -1;
  bit reg_window = 1'b1;
  int ack_rise_after_core_fall = -1;
  realtime core_fall_at = 0.0;
  realtime reg_edge_before_at = 0.0;

  initial begin
    forever begin
      @(negedge rst_core_n);
      core_fall_at = $realtime;
      ack_rise_after_core_fall = -1;
      core_fall_edges = 0;
      core_rise_edges = -1;
      core_window = 1'b1;
      reg_edges_since_core_fall = 0;
    end
  end

  initial begin
    forever begin
      @(posedge rst_core_n);
      core_rise_edges = 0;
    end
  end

  initial begin
    forever begin
      @(negedge rst_reg_n);
      reg_fall_edges = 0;
      reg_rise_edges = -1;
      reg_window = 1'b1;
    end
  end

  initial begin
    forever begin
      @(posedge rst_reg_n);
      reg_rise_edges = 0;
    end
  end

  initial begin : core_reset_monitor
    forever begin
      @(posedge clk_core);
      if (core_fall_edges >= 0) begin
        core_fall_edges = core_fall_edges + 1;
      end
      if (core_rise_edges >= 0) begin
        core_rise_edges = core_rise_edges + 1;
      end
      if (core_fall_edges == CORE_RESET_EDGES) begin
        core_in_reset = 1'b1;
        if (checks_armed) begin
          note($sformatf("core reset takes effect: at this edge ain_valid %0b ain_ready %0b, vox_valid %0b vox_ready %0b, reg_req %0b",
                         ain_valid, ain_ready, vox_valid, vox_ready, reg_req));
        end
      end
      if (core_in_reset && core_fall_edges > CORE_RESET_EDGES) begin
        if (ain_ready === 1'b1) begin
          fail($sformatf("ain_ready high at clk_core edge %0d after rst_core_n fell", core_fall_edges));
        end
        if (vox_valid === 1'b1) begin
          fail($sformatf("vox_valid high at clk_core edge %0d after rst_core_n fell", core_fall_edges));
        end
      end
      if (core_rise_edges == CORE_RESET_EDGES) begin
        core_in_reset = 1'b0;
        core_window = 1'b0;
        core_fall_edges = -1;
        core_rise_edges = -1;
      end
    end
  end

  initial begin : reg_monitor
    forever begin
      @(posedge clk_reg);
      if (reg_edges_since_core_fall >= 0) begin
        reg_edges_since_core_fall = reg_edges_since_core_fall + 1;
      end
      if (reg_fall_edges >= 0) begin
        reg_fall_edges = reg_fall_edges + 1;
      end
      if (reg_rise_edges >= 0) begin
        reg_rise_edges = reg_rise_edges + 1;
      end

      // A rise seen at this edge was made at the previous one
      if (checks_armed && reg_ack === 1'b1 && !ack_before) begin
        // Number the edge of the rise from the last core reset fall: -1 before it, 1000 after the core left reset
        if (reg_edge_before_at < core_fall_at) begin
          ack_rise_after_core_fall = -1;
        end else if (core_window_before && reg_edges_since_core_fall > 0) begin
          ack_rise_after_core_fall = reg_edges_since_core_fall - 1;
        end else begin
          ack_rise_after_core_fall = 1000;
        end
        if (core_window_before && reg_edges_since_core_fall - 1 >= CORE_RESET_ACK_EDGES) begin
          fail($sformatf("reg_ack rose at clk_reg edge %0d after rst_core_n fell, before the core left reset",
                         reg_edges_since_core_fall - 1));
        end
        if (!req_before && !reg_window) begin
          fail("reg_ack rose while reg_req was low");
        end
      end
      if (checks_armed && reg_ack === 1'b0 && ack_before && req_before && !reg_window) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (checks_armed && reg_ack === 1'b1 && ack_before && !write_before && reg_rdata !== rdata_before && !reg_window) begin
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", rdata_before, reg_rdata));
      end

      // port reset: reg_ack low from the 3rd edge until the port is out of reset
      if (reg_window && reg_fall_edges > REG_RESET_EDGES && reg_ack === 1'b1) begin
        fail($sformatf("reg_ack high at clk_reg edge %0d after rst_reg_n fell", reg_fall_edges));
      end
      if (reg_rise_edges == REG_RESET_EDGES) begin
        reg_window = 1'b0;
        reg_fall_edges = -1;
        reg_rise_edges = -1;
      end
      if (!core_window) begin
        reg_edges_since_core_fall = -1;
      end

      ack_before = (reg_ack === 1'b1);
      req_before = reg_req;
      write_before = reg_write;
      rdata_before = reg_rdata;
      core_window_before = core_window;
      reg_edge_before_at = $realtime;
    end
  end

  // reset pulses

  task automatic pulse_resets(input bit core, input bit port, input realtime length);
    away_from_edges();
    if (core) begin
      rst_core_n = 1'b0;
    end
    // A host in reset drops its request and may drive any address and data
    if (port) begin
      rst_reg_n = 1'b0;
      reg_abandon = 1'b1;
      reg_req = 1'b0;
      reg_addr = reg_addr ^ 10'h015;
      reg_wdata = ~reg_wdata;
    end
    #(length);
    away_from_edges();
    if (core) begin
      rst_core_n = 1'b1;
    end
    if (port) begin
      rst_reg_n = 1'b1;
    end
  endtask

  task automatic wait_core_out_of_reset();
    wait (!core_window);
  endtask

  task automatic wait_port_out_of_reset();
    wait (!reg_window);
  endtask

  // Switch assertions off until the first reset has acted, since a random start state means nothing
  initial begin
    $assertoff;
  end

  // Both pins are low from time zero and released after the minimum length
  task automatic first_reset();
    #(RESET_NS);
    away_from_edges();
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_core_out_of_reset();
    wait_port_out_of_reset();
    reg_abandon = 1'b0;
    @(posedge clk_core);
    $asserton;
    checks_armed = 1'b1;
    note($sformatf("resets released after %0.0f ns, checks armed", RESET_NS));
  endtask

  // volumes

  task automatic load_set(input int delay_set);
    set_loaded[delay_set] = 1'b1;
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int z = 0; z < DEPTHS; z++) begin
        int address;
        address = table_index * TABLE_WORDS + delay_set * DEPTHS + z;
        reg_write_word(10'(address), table_image[address]);
      end
    end
  endtask

  task automatic load_table(input int table_index);
    for (int address = table_index * TABLE_WORDS; address < (table_index + 1) * TABLE_WORDS; address++) begin
      reg_write_word(10'(address), table_image[address]);
    end
  endtask

  task automatic read_set(input int delay_set);
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int z = 0; z < DEPTHS; z++) begin
        int address;
        address = table_index * TABLE_WORDS + delay_set * DEPTHS + z;
        reg_read_word(10'(address), table_model[address]);
      end
    end
  endtask

  task automatic check_table(input int table_index, input string what);
    logic [31:0] seen;
    int wrong;
    wrong = 0;
    for (int address = table_index * TABLE_WORDS; address < (table_index + 1) * TABLE_WORDS; address++) begin
      reg_read_word(10'(address), seen);
      if (seen !== table_model[address]) begin
        wrong = wrong + 1;
        fail($sformatf("%s: table word %03h reads %08h, expected %08h", what, address, seen, table_model[address]));
      end
    end
    note($sformatf("%s: table %0d read back, %0d words wrong", what, table_index, wrong));
  endtask

  task automatic configure(input int volume);
    reg_write_word(ADDR_N, 32'(field(volume, FIELD_LINES)));
    reg_write_word(ADDR_T0, 32'(field(volume, FIELD_T0)));
    reg_write_word(ADDR_STEP, 32'(field(volume, FIELD_STEP)));
    reg_write_word(ADDR_SHIFT, 32'(field(volume, FIELD_SHIFT)));
    reg_write_word(ADDR_SET, 32'(field(volume, FIELD_SET)));
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      reg_write_word(ADDR_W0 + 10'(class_index), 32'(field(volume, FIELD_WEIGHTS + class_index)));
    end
    if ((field(volume, FIELD_FLAGS) & FLAG_LOAD) != 0 && !set_loaded[field(volume, FIELD_SET)]) begin
      load_set(field(volume, FIELD_SET));
    end
  endtask

  task automatic check_configuration(input int volume, input string what);
    reg_expect(ADDR_N, 32'(field(volume, FIELD_LINES)), what);
    reg_expect(ADDR_T0, 32'(field(volume, FIELD_T0)), what);
    reg_expect(ADDR_STEP, 32'(field(volume, FIELD_STEP)), what);
    reg_expect(ADDR_SHIFT, 32'(field(volume, FIELD_SHIFT)), what);
    reg_expect(ADDR_SET, 32'(field(volume, FIELD_SET)), what);
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      reg_expect(ADDR_W0 + 10'(class_index), 32'(field(volume, FIELD_WEIGHTS + class_index)), what);
    end
  endtask

  task automatic check_reset_values(input string what);
    for (int address = int'(ADDR_CTRL); address <= int'(ADDR_W6); address++) begin
      reg_expect(10'(address), 32'h0, what);
    end
  endtask

  // Change the stream state between clock edges, where the source and sink do not act
  task automatic between_edges();
    @(posedge clk_core);
    #(DRIVE_NS + 1.0);
  endtask

  task automatic arm_streams(input int volume, input int expected_base, input int word_count);
    between_edges();
    source_base = field(volume, FIELD_INPUT_BASE);
    source_count = LINE_WORDS * volume_lines(volume);
    source_reload = 1'b1;
    source_on = 1'b1;
    sink_base = expected_base;
    sink_count = word_count;
    sink_index = 0;
    scripted_column = -1;
    sink_on = 1'b1;
    mismatches = 0;
    for (int line = 0; line < LINES_MAX; line++) begin
      line_first_cycle[line] = 0;
    end
  endtask

  task automatic release_streams();
    between_edges();
    source_on = 1'b0;
    sink_on = 1'b0;
  endtask

  task automatic start_volume(input int volume, input int expected_base, input int word_count);
    logic [31:0] status;
    arm_streams(volume, expected_base, word_count);
    ain_closed = 1'b0;
    ain_low_required = 1'b0;
    vox_closed = 1'b0;
    vox_low_required = 1'b0;
    vox_hold_waived = 1'b0;
    reg_write_word(ADDR_CTRL, CTRL_START);
    reg_read_word(ADDR_STATUS, status);
    if (volume_lines(volume) > 0 && !status[0]) begin
      fail($sformatf("STATUS reads %08h after START, BUSY expected", status));
    end
  endtask

  task automatic wait_words(input int count, input longint cycles);
    longint limit;
    limit = core_cycle + cycles;
    while (sink_index < count) begin
      @(posedge clk_core);
      if (core_cycle > limit) begin
        fail($sformatf("watchdog: %0d of %0d voxel words after %0d cycles, %0d of %0d A-scan words taken",
                       sink_index, sink_count, cycles, source_index, source_count));
        finish_run();
      end
    end
  endtask

  function automatic longint volume_cycles(input int volume, input int slowdown);
    return longint'(slowdown) * (longint'(volume_lines(volume)) * 2600 + 4 * LINE_WORDS + 4000);
  endfunction

  // Report the largest distance between the first words of successive output lines
  function automatic int line_cycles(input int lines);
    int largest;
    largest = 0;
    for (int line = 1; line < lines && line < LINES_MAX; line++) begin
      if (int'(line_first_cycle[line] - line_first_cycle[line - 1]) > largest) begin
        largest = int'(line_first_cycle[line] - line_first_cycle[line - 1]);
      end
    end
    return largest;
  endfunction

  task automatic finish_volume(input int volume, input bit held, input bit dropped, input int slowdown);
    logic [31:0] status;
    wait_words(sink_count, volume_cycles(volume, slowdown));
    repeat (4) @(posedge clk_core);
    if (source_index != source_count) begin
      fail($sformatf("volume %0d: the engine took %0d A-scan words, not %0d", volume, source_index, source_count));
    end
    reg_read_word(ADDR_STATUS, status);
    if (status !== (STATUS_DONE | (held ? STATUS_HELD : 32'h0) | (dropped ? STATUS_DROPPED : 32'h0))) begin
      fail($sformatf("volume %0d: STATUS reads %08h after the last word, expected DONE%s%s and not BUSY",
                     volume, status, held ? ", HELD" : "", dropped ? ", DROPPED" : ""));
    end
    note($sformatf("volume %0d done: N = %0d, %0d words checked, %0d mismatches, STATUS %08h, line cycles up to %0d",
                   volume, volume_lines(volume), sink_index, mismatches, status, line_cycles(volume_lines(volume))));
    reg_write_word(ADDR_STATUS, STATUS_FLAGS);
    release_streams();
  endtask

  task automatic run_volume(input int volume, input int slowdown);
    configure(volume);
    start_volume(volume, field(volume, FIELD_EXPECTED_BASE), field(volume, FIELD_EXPECTED_WORDS));
    finish_volume(volume, (field(volume, FIELD_FLAGS) & FLAG_HELD) != 0, 1'b0, slowdown);
  endtask

  // reference for a delay set read back from the engine

  function automatic int class_of(input int r2);
    case (r2)
      0: return 0;
      1: return 1;
      2: return 2;
      4: return 3;
      5: return 4;
      8: return 5;
      9: return 6;
      default: return -1;
    endcase
  endfunction

  initial begin
    int stream;
    stream = 0;
    for (int dy = -3; dy <= 3; dy++) begin
      for (int dx = -3; dx <= 3; dx++) begin
        if (dx * dx + dy * dy <= 9) begin
          stream_dx[stream] = dx;
          stream_dy[stream] = dy;
          stream_class[stream] = class_of(dx * dx + dy * dy);
          stream = stream + 1;
        end
      end
    end
  end

  function automatic int sample_at(input int base, input int lines, input int line, input int position, input int index);
    logic [31:0] word;
    logic [7:0] sample;
    if (line < 0 || line >= lines || position < 0 || position >= POSITIONS || index >= SAMPLES) begin
      return 0;
    end
    word = input_words[base + (line * POSITIONS + position) * 16 + index / 4];
    sample = word[8 * (index % 4) +: 8];
    return int'($signed(sample));
  endfunction

  task automatic model_volume(input int volume, input int base, output bit decreased);
    int lines;
    int input_base;
    int shift;
    int delay_set;
    int time_now;
    int time_before;
    int extra;
    int index [CLASSES][DEPTHS];
    int fraction [CLASSES][DEPTHS];
    int sums [CLASSES];
    int voxels [DEPTHS];
    int a;
    int b;
    int best;
    int depth;
    int out;
    longint total;
    lines = volume_lines(volume);
    input_base = field(volume, FIELD_INPUT_BASE);
    shift = field(volume, FIELD_SHIFT);
    delay_set = field(volume, FIELD_SET);
    decreased = 1'b0;
    for (int class_index = 0; class_index < class_total; class_index++) begin
      time_before = 0;
      for (int z = 0; z < depth_total; z++) begin
        extra = 0;
        if (class_index > 0) begin
          extra = int'((table_model[((class_index - 1) / 3) * TABLE_WORDS + delay_set * DEPTHS + z]
                       >> (10 * ((class_index - 1) % 3))) & 32'h3FF);
        end
        time_now = field(volume, FIELD_T0) + z * field(volume, FIELD_STEP) + 16 * extra;
        if (z > 0 && time_now < time_before) begin
          decreased = 1'b1;
          time_now = time_before;
        end
        time_before = time_now;
        index[class_index][z] = time_now >> 8;
        fraction[class_index][z] = (time_now >> 4) & 15;
      end
    end
    out = base;
    for (int line = 0; line < lines; line++) begin
      for (int position = 0; position < position_total; position++) begin
        best = -1;
        depth = 0;
        for (int z = 0; z < depth_total; z++) begin
          for (int class_index = 0; class_index < class_total; class_index++) begin
            sums[class_index] = 0;
          end
          for (int stream = 0; stream < stream_total; stream++) begin
            int class_index;
            class_index = stream_class[stream];
            a = sample_at(input_base, lines, line + stream_dy[stream], position + stream_dx[stream], index[class_index][z]);
            b = sample_at(input_base, lines, line + stream_dy[stream], position + stream_dx[stream], index[class_index][z] + 1);
            sums[class_index] += 16 * a + fraction[class_index][z] * (b - a);
          end
          total = 0;
          for (int class_index = 0; class_index < class_total; class_index++) begin
            total += longint'(field(volume, FIELD_WEIGHTS + class_index)) * longint'(sums[class_index]);
          end
          if (shift > 0) begin
            total = (total + (longint'(1) << (shift - 1))) >>> shift;
          end
          if (total > 32767) begin
            total = 32767;
          end
          if (total < -32768) begin
            total = -32768;
          end
          voxels[z] = int'(total);
          if ((voxels[z] < 0 ? -voxels[z] : voxels[z]) > best) begin
            best = voxels[z] < 0 ? -voxels[z] : voxels[z];
            depth = z;
          end
        end
        for (int word = 0; word < depth_total / 2; word++) begin
          expected_words[out] = {voxels[2 * word + 1][15:0], voxels[2 * word][15:0]};
          out = out + 1;
        end
        expected_words[out] = {10'h0, 6'(depth), 16'(best)};
        out = out + 1;
      end
    end
  endtask

  // runs

  task automatic run_workload();
    int cycles;
    note("workload: STEP 1.0 with water-path delay tables, N = 12, vox_ready always high and ain_valid always high");
    note("workload: checks every voxel word against the model and the largest line time against 2400 cycles");
    load_case("workload");
    run_volume(0, 1);
    cycles = line_cycles(volume_lines(0));
    $display("FIGURE line_cycles %0d", cycles);
    if (cycles > LINE_CYCLES_MAX || cycles == 0) begin
      fail($sformatf("an output line took %0d cycles, the limit is %0d", cycles, LINE_CYCLES_MAX));
    end
  endtask

  task automatic run_slope125();
    int cycles;
    note("slope125: every class time rises 1.25 samples per depth, N = 7; checks every word and the line time against 2400");
    load_case("slope125");
    run_volume(0, 1);
    cycles = line_cycles(volume_lines(0));
    $display("FIGURE line_cycles %0d", cycles);
    if (cycles > LINE_CYCLES_MAX || cycles == 0) begin
      fail($sformatf("an output line took %0d cycles at a slope of 1.25, the limit is %0d", cycles, LINE_CYCLES_MAX));
    end
  endtask

  task automatic run_backpressure();
    int regimes [8][2] = '{'{0, 0}, '{30, 10}, '{80, 0}, '{0, 85}, '{50, 50}, '{10, 95}, '{95, 20}, '{0, 30}};
    note("backpressure: random ain_valid and vox_ready stalls in changing proportions; checks every word and the word counts");
    load_case("backpressure");
    configure(0);
    start_volume(0, field(0, FIELD_EXPECTED_BASE), field(0, FIELD_EXPECTED_WORDS));
    fork
      begin
        int regime;
        regime = 0;
        while (sink_index < sink_count) begin
          source_stall = regimes[regime % 8][0];
          sink_stall = regimes[regime % 8][1];
          repeat (150 + $urandom_range(300)) @(posedge clk_core);
          regime = regime + 1;
          if (regime % 5 == 4) begin
            sink_hold = 40 + $urandom_range(60);
          end
        end
        source_stall = 0;
        sink_stall = 0;
      end
      finish_volume(0, (field(0, FIELD_FLAGS) & FLAG_HELD) != 0, 1'b0, 6);
    join
  endtask

  task automatic run_small();
    note("small: volumes of N = 1, 2, 3, 4 and 5 back to back; checks raster and line edges, word counts, BUSY and DONE");
    load_case("small");
    for (int volume = 0; volume < volume_count; volume++) begin
      run_volume(volume, 1);
    end
  endtask

  // From the acknowledge of the write on, neither stream may move
  task automatic abort_volume(input logic [31:0] control, input string why);
    vox_hold_waived = 1'b1;
    fork
      reg_write_word(ADDR_CTRL, control);
      begin
        wait (reg_ack === 1'b1);
        #(0.5);
        ain_low_required = 1'b1;
        ain_low_why = why;
        ain_closed = 1'b1;
        ain_closed_why = why;
        vox_low_required = 1'b1;
        vox_low_why = why;
        vox_closed = 1'b1;
        vox_closed_why = why;
      end
    join
  endtask

  task automatic run_regs();
    logic [31:0] kept;
    logic [9:0] address;
    logic [9:0] unlisted [6] = '{10'h20E, 10'h20F, 10'h210, 10'h2A5, 10'h300, 10'h3FF};
    logic [31:0] masks [7] = '{32'h0, 32'h0, 32'h3FF, 32'hFFFF, 32'hFFFF, 32'hF, 32'h3};
    note("regs: reset values, field masks, unlisted addresses, table read-back, CTRL with START and ABORT while idle");
    load_case("regs");
    check_reset_values("after reset");

    // field masks
    for (int step = 0; step < 3; step++) begin
      logic [31:0] pattern;
      pattern = step == 0 ? 32'hFFFF_FFFF : (step == 1 ? 32'hA5A5_5A5A : 32'h5A5A_A5A5);
      for (int register = 2; register < 14; register++) begin
        reg_write_word(ADDR_CTRL + 10'(register), pattern);
      end
      for (int register = 2; register < 14; register++) begin
        reg_expect(ADDR_CTRL + 10'(register), pattern & (register < 7 ? masks[register] : 32'hFF), "field mask");
      end
    end
    reg_expect(ADDR_CTRL, 32'h0, "CTRL reads as 0");
    status_expect(32'h0, "STATUS after register writes");

    // unlisted addresses
    for (int register = 2; register < 14; register++) begin
      reg_write_word(ADDR_CTRL + 10'(register), 32'(register * 3));
    end
    for (int which = 0; which < 6; which++) begin
      reg_write_word(unlisted[which], 32'hFFFF_FFFF);
      reg_expect(unlisted[which], 32'h0, "unlisted address");
    end
    for (int register = 2; register < 14; register++) begin
      reg_expect(ADDR_CTRL + 10'(register), 32'(register * 3) & (register < 7 ? masks[register] : 32'hFF),
                 "registers after writes to unlisted addresses");
    end
    status_expect(32'h0, "STATUS after writes to unlisted addresses");

    // tables keep all 32 bits
    note("regs: table words written and read back, with bits 31:30");
    for (int delay_set = 0; delay_set < 4; delay_set++) begin
      if (delay_set == field(0, FIELD_SET)) begin
        load_set(delay_set);
      end else begin
        for (int z = 0; z < DEPTHS; z += 21) begin
          reg_write_word(10'(delay_set * DEPTHS + z), table_image[delay_set * DEPTHS + z]);
          reg_write_word(ADDR_TABLE1 + 10'(delay_set * DEPTHS + z), table_image[TABLE_WORDS + delay_set * DEPTHS + z]);
        end
      end
    end
    for (int delay_set = 0; delay_set < 4; delay_set++) begin
      for (int z = 0; z < DEPTHS; z += (delay_set == field(0, FIELD_SET) ? 1 : 21)) begin
        reg_expect(10'(delay_set * DEPTHS + z), table_image[delay_set * DEPTHS + z], "table 0 read-back");
        reg_expect(ADDR_TABLE1 + 10'(delay_set * DEPTHS + z), table_image[TABLE_WORDS + delay_set * DEPTHS + z], "table 1 read-back");
      end
    end

    // START and ABORT together, and ABORT, while idle do nothing
    reg_write_word(ADDR_N, 32'd1);
    reg_write_word(ADDR_CTRL, CTRL_START | CTRL_ABORT);
    status_expect(32'h0, "START with ABORT while idle");
    reg_write_word(ADDR_CTRL, CTRL_ABORT);
    status_expect(32'h0, "ABORT while idle");
    repeat (200) @(posedge clk_core);

    // N = 0
    note("regs: START with N = 0 sets DONE and leaves the engine idle; STATUS flags clear by writing 1");
    reg_write_word(ADDR_N, 32'd0);
    reg_write_word(ADDR_CTRL, CTRL_START);
    status_expect(STATUS_DONE, "START with N = 0");
    repeat (100) @(posedge clk_core);
    status_expect(STATUS_DONE, "idle after START with N = 0");
    reg_write_word(ADDR_STATUS, 32'h0);
    status_expect(STATUS_DONE, "writing 0 to STATUS");
    reg_write_word(ADDR_STATUS, STATUS_BUSY | STATUS_DROPPED | STATUS_HELD);
    status_expect(STATUS_DONE, "writing 1 to BUSY, DROPPED and HELD");
    reg_write_word(ADDR_STATUS, STATUS_DONE);
    status_expect(32'h0, "writing 1 to DONE");

    // busy: START ignored, writes dropped, reads allowed
    note("regs: while busy START is ignored, configuration and table writes are dropped and set DROPPED, reads work");
    configure(0);
    start_volume(0, field(0, FIELD_EXPECTED_BASE), field(0, FIELD_EXPECTED_WORDS));
    wait_words(300, 20000);
    reg_write_word(ADDR_CTRL, CTRL_START);
    status_expect(STATUS_BUSY, "START while busy");
    reg_write_word(ADDR_N, 32'd7);
    status_expect(STATUS_BUSY | STATUS_DROPPED, "write to N while busy");
    reg_write_word(ADDR_STATUS, STATUS_DROPPED);
    status_expect(STATUS_BUSY, "DROPPED cleared while busy");
    for (int register = 2; register < 14; register++) begin
      reg_write_word(ADDR_CTRL + 10'(register), 32'h0000_0055 + 32'(register));
    end
    address = 10'(field(0, FIELD_SET) * DEPTHS + 5);
    kept = table_model[address[8:0]];
    reg_write_word(address, 32'h1234_5678);
    table_model[address[8:0]] = kept;
    address = ADDR_TABLE1 + 10'(3 * DEPTHS + 21);
    kept = table_model[address[8:0]];
    reg_write_word(address, 32'h8765_4321);
    table_model[address[8:0]] = kept;
    check_configuration(0, "configuration after dropped writes");
    reg_expect(10'(field(0, FIELD_SET) * DEPTHS + 5), table_model[field(0, FIELD_SET) * DEPTHS + 5], "table read while busy");
    reg_expect(ADDR_TABLE1 + 10'(3 * DEPTHS + 21), table_model[TABLE_WORDS + 3 * DEPTHS + 21], "table read while busy");
    status_expect(STATUS_BUSY | STATUS_DROPPED, "after dropped writes");
    finish_volume(0, (field(0, FIELD_FLAGS) & FLAG_HELD) != 0, 1'b1, 1);

    // ABORT mid-volume
    note("regs: ABORT mid-volume stops both streams and leaves DONE clear; then a clean volume");
    configure(1);
    start_volume(1, field(1, FIELD_EXPECTED_BASE), field(1, FIELD_EXPECTED_WORDS));
    wait_words(700, 20000);
    // Fill the output buffer before the ABORT, so that dropping its words shows
    sink_hold = 200;
    repeat (60) @(posedge clk_core);
    abort_volume(CTRL_ABORT, "after ABORT was acknowledged");
    status_expect(32'h0, "after ABORT");
    note($sformatf("regs: aborted after %0d voxel words and %0d A-scan words", sink_index, source_index));
    repeat (300) @(posedge clk_core);
    status_expect(32'h0, "idle after ABORT");
    release_streams();
    run_volume(2, 1);

    // ABORT right after START, then START again
    note("regs: START and ABORT written together while busy act as ABORT");
    configure(1);
    start_volume(1, field(1, FIELD_EXPECTED_BASE), field(1, FIELD_EXPECTED_WORDS));
    abort_volume(CTRL_START | CTRL_ABORT, "after START with ABORT was acknowledged");
    status_expect(32'h0, "after START with ABORT while busy");
    release_streams();
    run_volume(2, 1);
  endtask

  task automatic run_r1_position();
    note("r1_position: T0 = 0 with STEP 1.0 over every position, and records whose last sample falls exactly at z = 63");
    note("r1_position: STEP 0 with one word a position, and steep class times that pass words still waiting for a grant");
    load_case("r1_position");
    for (int volume = 0; volume < volume_count; volume++) begin
      run_volume(volume, 2);
    end
  endtask

  task automatic run_r2_jump();
    bit decreased;
    logic [31:0] first_read [2 * DEPTHS];
    note("r2_jump: class delays stepping forward by 8 to 33 samples, STEP 255.996 and 20.0, and a delay set that was never loaded;");
    note("r2_jump: then STEP 20.0, the jumps and class times rising 10 to 14 samples a depth with every aperture row in use");
    load_case("r2_jump");
    for (int volume = 0; volume < volume_count; volume++) begin
      if ((field(volume, FIELD_FLAGS) & FLAG_UNLOADED) != 0) begin
        note($sformatf("r2_jump: volume %0d reads delay set %0d, never loaded; the set is read back and the output computed here",
                       volume, field(volume, FIELD_SET)));
        configure(volume);
        read_set(field(volume, FIELD_SET));
        for (int table_index = 0; table_index < 2; table_index++) begin
          for (int z = 0; z < DEPTHS; z++) begin
            first_read[table_index * DEPTHS + z] = table_model[table_index * TABLE_WORDS + field(volume, FIELD_SET) * DEPTHS + z];
          end
        end
        model_volume(volume, expected_end, decreased);
        start_volume(volume, expected_end, LINE_OUT_WORDS * volume_lines(volume));
        finish_volume(volume, decreased, 1'b0, 2);
        read_set(field(volume, FIELD_SET));
        for (int table_index = 0; table_index < 2; table_index++) begin
          for (int z = 0; z < DEPTHS; z++) begin
            if (first_read[table_index * DEPTHS + z] !== table_model[table_index * TABLE_WORDS + field(volume, FIELD_SET) * DEPTHS + z]) begin
              fail($sformatf("unloaded set: table %0d depth %0d changed during the volume", table_index, z));
            end
          end
        end
      end else begin
        run_volume(volume, 2);
      end
    end
  endtask

  task automatic run_r3_outstall();
    note("r3_outstall: vox_ready held low when the next word is each word 0 to 32 of a column, for 48 cycles");
    note("r3_outstall: and then for 1 to 23 cycles; checks that no word is lost or repeated");
    note("r3_outstall: then the volume again with a sink that raises vox_ready only after it sees vox_valid, for one word");
    load_case("r3_outstall");
    sink_script = 1'b1;
    run_volume(0, 3);
    sink_script = 1'b0;
    sink_waits = 1'b1;
    run_volume(0, 3);
    sink_waits = 1'b0;
  endtask

  task automatic run_held();
    logic [31:0] status;
    note("held: class times that decrease set HELD, which sets again after a clear while the volume runs; output as the model");
    load_case("held");
    configure(0);
    start_volume(0, field(0, FIELD_EXPECTED_BASE), field(0, FIELD_EXPECTED_WORDS));
    reg_write_word(ADDR_STATUS, STATUS_HELD);
    wait_words(LINE_OUT_WORDS / 2, 20000);
    reg_read_word(ADDR_STATUS, status);
    if (status !== (STATUS_BUSY | STATUS_HELD)) begin
      fail($sformatf("STATUS reads %08h halfway through the volume, expected BUSY and HELD", status));
    end
    reg_write_word(ADDR_STATUS, STATUS_HELD);
    finish_volume(0, 1'b1, 1'b0, 1);
    note("held: a volume whose class times never decrease leaves HELD clear");
    run_volume(1, 1);
  endtask

  // core reset in traffic

  // Words transferred up to the effect edge are checked; after it none may pass, and word 0 is offered again
  task automatic close_streams_in_reset();
    wait (core_in_reset);
    #(DRIVE_NS + 0.5);
    ain_closed = 1'b1;
    ain_closed_why = "while the core is in reset or idle after it";
    vox_closed = 1'b1;
    vox_closed_why = "while the core is in reset or idle after it";
    vox_hold_waived = 1'b1;
    note($sformatf("%0d voxel words and %0d A-scan words were transferred before the core reset took effect",
                   sink_index, source_index));
    source_reload = 1'b1;
    sink_on = 1'b0;
  endtask

  // Shape the streams around the edge at which the reset takes effect
  task automatic shape_around_effect(input int plan);
    int edge_count;
    edge_count = 0;
    while (edge_count < CORE_RESET_EDGES + 2) begin
      @(posedge clk_core);
      edge_count = edge_count + 1;
      case (plan)
        1: if (edge_count == 11) source_gap = 8;
        3: if (edge_count == 9) sink_hold = 12;
        4: if (edge_count == 6) sink_hold = 8;
        default: ;
      endcase
    end
  endtask

  task automatic core_reset_in_traffic(input int plan, input string what);
    note($sformatf("reset_core: core reset with %s", what));
    fork
      pulse_resets(1'b1, 1'b0, RESET_NS);
      shape_around_effect(plan);
      close_streams_in_reset();
    join
    wait_core_out_of_reset();
  endtask

  task automatic run_reset_core();
    int plans [6] = '{0, 1, 2, 3, 4, 5};
    string names [6] = '{"A-scan words flowing", "ain_valid low at the effect edge",
                         "ain_valid high and ain_ready low", "vox_valid high and vox_ready low at the effect edge",
                         "a voxel word taken at the effect edge", "a register read in flight"};
    int waits [6] = '{200, 700, 0, 300, 900, 1500};
    logic [31:0] seen;
    logic [31:0] value;
    int address;
    note("reset_core: core reset alone at the minimum length in mid-traffic; ain_ready and vox_valid low from the 16th edge,");
    note("reset_core: reg_ack never rising from the 4th clk_reg edge while the core is in reset, registers back to reset values,");
    note("reset_core: tables kept, and a register access and an A-scan word offered in the first cycle after the reset ends");
    load_case("reset_core");
    load_table(0);
    for (int trial = 0; trial < 6; trial++) begin
      configure(0);
      start_volume(0, field(0, FIELD_EXPECTED_BASE), field(0, FIELD_EXPECTED_WORDS));
      if (plans[trial] == 2) begin
        wait (source_index == source_count);
        repeat (50) @(posedge clk_core);
      end else if (plans[trial] <= 1) begin
        wait (source_index >= waits[trial]);
      end else begin
        wait_words(waits[trial], 20000);
      end
      if (plans[trial] == 5) begin
        fork
          reg_read_word(ADDR_T0, seen);
          begin
            @(reg_request_raised);
            #(30.0);
            core_reset_in_traffic(plans[trial], names[trial]);
          end
        join
        if (seen !== (ack_rise_after_core_fall < CORE_RESET_ACK_EDGES ? 32'(field(0, FIELD_T0)) : 32'h0)) begin
          fail($sformatf("T0 read across a core reset, acknowledged at clk_reg edge %0d after the fall, gives %08h",
                         ack_rise_after_core_fall, seen));
        end
      end else begin
        core_reset_in_traffic(plans[trial], names[trial]);
      end

      // Access the registers in the first clk_reg cycle after the reset ends
      status_expect(32'h0, "first access after a core reset");
      if (trial % 2 == 0) begin
        check_reset_values("registers after a core reset");
      end
      between_edges();
      ain_closed_why = "by an idle engine after a core reset";
      repeat (20) @(posedge clk_core);
      release_streams();
    end
    note("reset_core: a clean volume after the traffic resets");
    run_volume(0, 1);

    // core reset in every cycle of a table write
    note("reset_core: core reset falling at each clk_core cycle from 17 before to 17 after a write to table 0");
    for (int offset = -17; offset <= 17; offset++) begin
      realtime request_at;
      address = DEPTHS + ((offset + 17) * 37) % (3 * DEPTHS);
      value = $urandom;
      reg_write_word(ADDR_W0 + 10'd3, 32'(offset + 18));
      @(posedge clk_reg);
      request_at = $realtime + 7 * REG_PERIOD_NS + DRIVE_NS;
      fork
        begin
          repeat (6) @(posedge clk_reg);
          reg_write_word(10'(address), value);
        end
        begin
          #(request_at - $realtime + offset * period_ns + period_ns / 3.0);
          pulse_resets(1'b1, 1'b0, RESET_NS);
        end
      join
      wait_core_out_of_reset();
      reg_expect(10'(address), value, $sformatf("table write with the core reset falling %0d cycles from the request", offset));
      reg_expect(10'(0), table_model[0], "table 0 word 0 after a core reset during a table write");
      reg_expect(ADDR_TABLE1, table_model[TABLE_WORDS], "table 1 word 0 after a core reset during a table write");
      reg_expect(ADDR_W0 + 10'd3, 32'h0, "W3 after a core reset");
    end
    check_table(0, "after the core resets during table writes");

    // A register write acknowledged before the reset is undone by it, a later one lands after it
    note("reset_core: core reset falling at every other clk_core cycle around a write to W5");
    for (int offset = -17; offset <= 17; offset += 2) begin
      realtime request_at;
      value = 32'(offset + 100);
      @(posedge clk_reg);
      request_at = $realtime + 7 * REG_PERIOD_NS + DRIVE_NS;
      fork
        begin
          repeat (6) @(posedge clk_reg);
          reg_write_word(ADDR_W0 + 10'd5, value);
        end
        begin
          #(request_at - $realtime + offset * period_ns + period_ns / 3.0);
          pulse_resets(1'b1, 1'b0, RESET_NS);
        end
      join
      wait_core_out_of_reset();
      reg_expect(ADDR_W0 + 10'd5, ack_rise_after_core_fall < CORE_RESET_ACK_EDGES ? 32'h0 : value & 32'hFF,
                 $sformatf("W5 written with the core reset falling %0d cycles from the request, acknowledged at clk_reg edge %0d",
                           offset, ack_rise_after_core_fall));
    end
  endtask

  // register port reset

  task automatic run_reset_reg();
    logic [31:0] seen;
    bit acked;
    note("reset_reg: register port reset alone at the minimum length in each clk_reg cycle of a transfer, while the engine runs;");
    note("reset_reg: reg_ack low from the 3rd edge, an access in the first cycle after the reset, streams undisturbed;");
    note("reset_reg: then port resets across table writes with the engine idle, and no other table word changed");
    load_case("reset_reg");
    configure(0);
    start_volume(0, field(0, FIELD_EXPECTED_BASE), field(0, FIELD_EXPECTED_WORDS));
    sink_stall = 10;
    for (int trial = 0; trial < 20; trial++) begin
      int cycles;
      real fraction;
      cycles = trial / 2;
      fraction = (trial % 2 == 0) ? 0.3 : 0.75;
      fork
        begin
          if (trial % 2 == 0) begin
            reg_access(1'b0, ADDR_T0, 32'h0, seen, acked);
            if (acked && seen !== 32'(field(0, FIELD_T0))) begin
              fail($sformatf("T0 read before a port reset gives %08h", seen));
            end
          end else begin
            reg_access(1'b1, ADDR_STATUS, STATUS_DROPPED, seen, acked);
          end
        end
        begin
          @(reg_request_raised);
          repeat (cycles) @(posedge clk_reg);
          #(fraction * REG_PERIOD_NS);
          pulse_resets(1'b0, 1'b1, RESET_NS);
        end
      join
      wait (rst_reg_n);
      @(posedge clk_reg);
      reg_abandon = 1'b0;
      // Raise the request after the 2nd edge, so that the port sees it at the 3rd
      reg_access(1'b0, ADDR_STEP, 32'h0, seen, acked);
      if (!acked || seen !== 32'(field(0, FIELD_STEP))) begin
        fail($sformatf("first access after a port reset: STEP reads %08h, acknowledged %0b", seen, acked));
      end
      if (sink_index >= sink_count) begin
        fail("the volume ended before the port resets did");
      end
    end
    sink_stall = 0;
    check_configuration(0, "configuration after port resets");
    note($sformatf("reset_reg: %0d port resets done with the engine at voxel word %0d", 20, sink_index));
    reg_write_word(ADDR_STATUS, STATUS_DROPPED);
    finish_volume(0, (field(0, FIELD_FLAGS) & FLAG_HELD) != 0, 1'b0, 1);

    // The interrupted table write lands once or not at all, and no other word changes
    note("reset_reg: port reset falling in each clk_reg cycle from 3 before to 9 after a table write request,");
    note("reset_reg: then the delay set is read back");
    for (int trial = 0; trial < 26; trial++) begin
      int address;
      logic [31:0] value;
      realtime request_at;
      address = (trial % 2) * TABLE_WORDS + field(0, FIELD_SET) * DEPTHS + (trial * 13) % DEPTHS;
      value = $urandom;
      @(posedge clk_reg);
      request_at = $realtime + 4 * REG_PERIOD_NS + DRIVE_NS;
      fork
        begin
          repeat (3) @(posedge clk_reg);
          reg_access(1'b1, 10'(address), value, seen, acked);
        end
        begin
          #(request_at - $realtime + (trial / 2 - 3 + ((trial % 2 == 0) ? 0.3 : 0.75)) * REG_PERIOD_NS);
          pulse_resets(1'b0, 1'b1, RESET_NS);
        end
      join
      wait_port_out_of_reset();
      reg_abandon = 1'b0;
      reg_read_word(10'(address), seen);
      if (seen !== table_model[address] && seen !== value) begin
        fail($sformatf("table word %03h reads %08h after a port reset during its write, neither %08h nor %08h",
                       address, seen, table_model[address], value));
      end
      table_model[address] = seen;
    end
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int z = 0; z < DEPTHS; z++) begin
        int address;
        address = table_index * TABLE_WORDS + field(0, FIELD_SET) * DEPTHS + z;
        reg_expect(10'(address), table_model[address], "delay set after port resets during table writes");
      end
    end
  endtask

  // both resets

  task automatic run_reset_both();
    note("reset_both: both resets from the start state at the minimum length, registers at reset values, then a clean volume;");
    note("reset_both: then both resets together in mid-volume and another clean volume");
    load_case("reset_both");
    check_reset_values("after both resets from the start state");
    run_volume(0, 1);
    configure(0);
    start_volume(0, field(0, FIELD_EXPECTED_BASE), field(0, FIELD_EXPECTED_WORDS));
    wait_words(900, 20000);
    sink_stall = 40;
    source_stall = 20;
    fork
      begin
        logic [31:0] seen;
        bit acked;
        reg_access(1'b0, ADDR_N, 32'h0, seen, acked);
      end
      begin
        @(reg_request_raised);
        #(45.0);
        fork
          pulse_resets(1'b1, 1'b1, RESET_NS);
          close_streams_in_reset();
        join
      end
    join
    sink_stall = 0;
    source_stall = 0;
    wait_core_out_of_reset();
    wait_port_out_of_reset();
    reg_abandon = 1'b0;
    check_reset_values("after both resets in mid-volume");
    release_streams();
    run_volume(0, 1);
  endtask

  // watchdog

  initial begin
    realtime limit;
    #1;
    limit = 4.0e6;
    #(limit);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit));
    finish_run();
  end

  // main

  initial begin
    #(DRIVE_NS);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    note($sformatf("run %s, clk_core period %0.2f ns, clk_reg period %0.1f ns", test_name, period_ns, REG_PERIOD_NS));
    first_reset();
    case (test_name)
      "workload": run_workload();
      "slope125": run_slope125();
      "backpressure": run_backpressure();
      "small": run_small();
      "regs": run_regs();
      "r1_position": run_r1_position();
      "r2_jump": run_r2_jump();
      "r3_outstall": run_r3_outstall();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      "held": run_held();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    repeat (20) @(posedge clk_core);
    note($sformatf("run %s finished at core cycle %0d", test_name, core_cycle));
    finish_run();
  end

endmodule
