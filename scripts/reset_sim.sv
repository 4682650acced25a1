// Four-state reset testbench

`timescale 1ns/1ps

// Design under test, saft unless the file list names another level
`ifndef DESIGN_TOP
`define DESIGN_TOP saft
`endif

module saft_reset_tb;

  localparam realtime CORE_PERIOD = 12.2;
  localparam realtime REG_PERIOD = 40.0;
  localparam realtime REG_PHASE = 7.3;
  localparam realtime RUN_AFTER_RESET = 2000.0;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  wire         ain_ready;
  wire  [31:0] vox_data;
  wire         vox_valid;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [15:0] scan_out;

  // Control inputs idle, data inputs unknown
  `DESIGN_TOP dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .ain_data   (32'hx),
    .ain_valid  (1'b0),
    .ain_ready  (ain_ready),
    .vox_data   (vox_data),
    .vox_valid  (vox_valid),
    .vox_ready  (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'bx),
    .reg_addr   (10'hx),
    .reg_wdata  (32'hx),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'hx),
    .scan_out   (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) clk_reg = !clk_reg;
  end

  // Count every control value read after release, and the unknown ones
  logic  checking = 1'b0;
  int    checks = 0;
  int    unknown = 0;
  string first_unknown = "";
  int    unknown_by_name [string];

  function automatic void check_control(string name, logic value);
    if (!checking) begin
      return;
    end
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      unknown_by_name[name]++;
      if (unknown == 1) begin
        first_unknown = name;
      end
      if (unknown <= 10) begin
        $display("%9.1f ns: %s is unknown", $realtime, name);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    check_control("ain_ready", ain_ready);
    check_control("vox_valid", vox_valid);
  end

  always @(negedge clk_reg) begin
    check_control("reg_ack", reg_ack);
  end

  // Hold both resets from the unknown start, release them, then check until the end
  realtime reset_length;

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_length)) begin
      reset_length = 320.0;
    end
    $display("both resets held for %0.1f ns from an unknown state", reset_length);
    #(reset_length);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    checking = 1'b1;
    $display("%9.1f ns: resets released, checking the control outputs and SRAM pins", $realtime);
    #(RUN_AFTER_RESET);
    $display("%0d control values read, %0d unknown", checks, unknown);
    foreach (unknown_by_name[name]) begin
      $display("  %s unknown at %0d edges", name, unknown_by_name[name]);
    end
    if (checks == 0 || unknown > 0) begin
      $error("RESET SIM FAIL: %0d unknown control values, the first on %s", unknown, first_unknown);
    end else begin
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule

// Line bank macro with unknown contents and its control pins checked

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  assign dout0 = 'x;
  assign dout1 = 'x;

  // Check on the free core clock, since the macro's own clock can be gated
  always @(negedge saft_reset_tb.clk_core) begin
    saft_reset_tb.check_control($sformatf("%m.csb0"), csb0);
    saft_reset_tb.check_control($sformatf("%m.web0"), web0);
    saft_reset_tb.check_control($sformatf("%m.csb1"), csb1);
  end

endmodule

// Table macro with unknown contents and its control pins checked

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  assign dout0 = 'x;
  assign dout1 = 'x;

  // Check on the free core clock, since the macro's own clock can be gated
  always @(negedge saft_reset_tb.clk_core) begin
    saft_reset_tb.check_control($sformatf("%m.csb0"), csb0);
    saft_reset_tb.check_control($sformatf("%m.web0"), web0);
    saft_reset_tb.check_control($sformatf("%m.csb1"), csb1);
  end

endmodule
