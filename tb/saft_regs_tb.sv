// Register file testbench

`timescale 1ns/1ps

module saft_regs_tb;
  import saft_pkg::*;

  localparam logic [9:0] ADDR_STATUS = 10'h201;
  localparam logic [9:0] ADDR_N = 10'h202;
  localparam int BIT_DONE = 1;
  localparam int BIT_DROPPED = 2;
  localparam int BIT_HELD = 3;
  localparam real PERIOD_NS = 12.2;
  localparam real DRIVE_NS = 1.0;
  localparam int ACK_TIMEOUT = 50;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic access_req = 1'b0;
  logic access_write = 1'b0;
  logic [9:0] access_addr = 10'h0;
  logic [31:0] access_wdata = 32'h0;
  logic access_ack;
  logic [31:0] access_rdata;
  logic tbl_enable;
  logic tbl_write;
  logic tbl_select;
  logic [7:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic [TABLES-1:0][31:0] tbl_rdata = '0;
  logic [LINE_BITS-1:0] n_lines;
  logic [15:0] t0;
  logic [15:0] step;
  logic [3:0] shift;
  logic [1:0] delay_set;
  logic [CLASSES-1:0][WEIGHT_BITS-1:0] weight;
  logic start_volume;
  logic abort_volume;
  logic busy = 1'b0;
  logic volume_done = 1'b0;
  logic held_event = 1'b0;

  saft_regs dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .reg_reset_seen (1'b0),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .tbl_enable     (tbl_enable),
    .tbl_write      (tbl_write),
    .tbl_select     (tbl_select),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_rdata      (tbl_rdata),
    .n_lines        (n_lines),
    .t0             (t0),
    .step           (step),
    .shift          (shift),
    .delay_set      (delay_set),
    .weight         (weight),
    .start_volume   (start_volume),
    .abort_volume   (abort_volume),
    .busy           (busy),
    .volume_done    (volume_done),
    .held_event     (held_event)
  );

  int errors = 0;
  int edge_count;
  int ack_edge;
  int same_cycle_trials = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = !clk;
    end
  end

  // Count rising edges, and note the first edge of each acknowledge
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (access_ack === 1'b1 && ack_edge < 0) begin
      ack_edge <= edge_count;
    end
  end

  function automatic string flag_name(input int flag);
    return flag == BIT_DONE ? "DONE" : (flag == BIT_DROPPED ? "DROPPED" : "HELD");
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  task automatic after_edge();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  // Perform one four-phase access and return the read data
  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    access_write = write;
    access_addr = address;
    access_wdata = data;
    access_req = 1'b1;
    waited = 0;
    while (access_ack !== 1'b1) begin
      after_edge();
      waited = waited + 1;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no acknowledge for address %03h", address));
        $finish;
      end
    end
    read_data = access_rdata;
    access_req = 1'b0;
    while (access_ack !== 1'b0) begin
      after_edge();
    end
  endtask

  task automatic status_expect(input logic [3:0] wanted, input string what);
    logic [31:0] seen;
    access(1'b0, ADDR_STATUS, 32'h0, seen);
    if (seen !== {28'h0, wanted}) begin
      fail($sformatf("%s: STATUS reads %08h, expected %08h", what, seen, {28'h0, wanted}));
    end
  endtask

  // Raise a flag from its event input for one cycle
  task automatic pulse_event(input int flag);
    if (flag == BIT_DONE) begin
      volume_done = 1'b1;
    end else begin
      held_event = 1'b1;
    end
    after_edge();
    volume_done = 1'b0;
    held_event = 1'b0;
  endtask

  // Clear one flag by a write of 1 while its event is sampled at the given edge from the request.
  // The flag must stay set when the event falls on the edge that takes the clear, or later.
  task automatic race(input int flag, input int event_edge, input bit set_before);
    logic [31:0] ignored;
    int request_edge;
    int seen_edge;
    bit wanted;
    if (set_before) begin
      pulse_event(flag);
    end
    request_edge = edge_count;
    ack_edge = -1;
    seen_edge = -1;
    fork
      access(1'b1, ADDR_STATUS, 32'(1) << flag, ignored);
      begin
        repeat (event_edge - 1) after_edge();
        pulse_event(flag);
        seen_edge = request_edge + event_edge;
      end
    join
    wanted = seen_edge >= ack_edge;
    if (seen_edge == ack_edge) begin
      same_cycle_trials = same_cycle_trials + 1;
      $display("regs unit: %s %s before, its event and its clear both at edge %0d", flag_name(flag),
               set_before ? "set" : "clear", ack_edge);
    end
    status_expect(wanted ? 4'(1 << flag) : 4'h0,
                  $sformatf("%s %s before, event at edge %0d, clear taken at edge %0d", flag_name(flag),
                            set_before ? "set" : "clear", seen_edge, ack_edge));
    access(1'b1, ADDR_STATUS, 32'hE, ignored);
  endtask

  initial begin
    logic [31:0] ignored;
    $display("regs unit: a STATUS flag set by the engine in the cycle of its write-1-to-clear stays set");
    edge_count = 0;
    ack_edge = -1;
    repeat (4) after_edge();
    rst = 1'b0;
    after_edge();
    status_expect(4'h0, "after reset");

    // Check each sticky flag alone
    $display("regs unit: DONE and HELD set by their events, DROPPED by a write while busy, each cleared by a 1");
    pulse_event(BIT_DONE);
    status_expect(4'b0010, "DONE after volume_done");
    pulse_event(BIT_HELD);
    status_expect(4'b1010, "HELD after held_event");
    access(1'b1, ADDR_STATUS, 32'h2, ignored);
    status_expect(4'b1000, "after clearing DONE");
    access(1'b1, ADDR_STATUS, 32'h8, ignored);
    status_expect(4'b0000, "after clearing HELD");
    busy = 1'b1;
    access(1'b1, ADDR_N, 32'h5, ignored);
    status_expect(4'b0101, "write to N while busy");
    busy = 1'b0;
    access(1'b1, ADDR_STATUS, 32'(1) << BIT_DROPPED, ignored);
    status_expect(4'b0000, "after clearing DROPPED");

    // Sweep the event across the cycles of a clearing write
    $display("regs unit: event on each edge from 1 to 7 after the request of a write of 1 to its flag");
    for (int flag = BIT_DONE; flag <= BIT_HELD; flag += 2) begin
      for (int set_before = 0; set_before < 2; set_before++) begin
        for (int event_edge = 1; event_edge <= 7; event_edge++) begin
          race(flag, event_edge, 1'(set_before));
        end
      end
    end

    // A clear of one flag leaves an event of the other in the same cycle
    $display("regs unit: clearing DONE with HELD raised in the same cycle");
    for (int event_edge = 1; event_edge <= 7; event_edge++) begin
      int request_edge;
      int seen_edge;
      pulse_event(BIT_DONE);
      request_edge = edge_count;
      ack_edge = -1;
      fork
        access(1'b1, ADDR_STATUS, 32'h2, ignored);
        begin
          repeat (event_edge - 1) after_edge();
          pulse_event(BIT_HELD);
          seen_edge = request_edge + event_edge;
        end
      join
      status_expect(4'b1000, $sformatf("HELD at edge %0d and DONE cleared at edge %0d", seen_edge, ack_edge));
      access(1'b1, ADDR_STATUS, 32'hE, ignored);
    end

    if (same_cycle_trials < 4) begin
      fail($sformatf("only %0d trials put the event in the cycle of the clear", same_cycle_trials));
    end
    $display("regs unit: %0d trials had the event in the cycle of the clear", same_cycle_trials);
    if (errors == 0) begin
      $display("REGS UNIT PASS");
    end else begin
      $error("REGS UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200000.0);
    $error("REGS UNIT FAIL: watchdog");
    $finish;
  end

endmodule
