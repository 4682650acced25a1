// Scan shift testbench

`timescale 1ns/1ps

// Design under test, saft unless the file list names another level
`ifndef DESIGN_TOP
`define DESIGN_TOP saft
`endif

module saft_scan_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 40.0;

  // Chain lengths from the chain list
  int length [CHAINS];
  int longest;
  int fill;
  int shifts;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         ain_ready;
  wire  [31:0] vox_data;
  wire         vox_valid;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  `DESIGN_TOP dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .clk_reg    (clk_reg),
    .rst_reg_n  (1'b1),
    .ain_data   (32'h0),
    .ain_valid  (1'b0),
    .ain_ready  (ain_ready),
    .vox_data   (vox_data),
    .vox_valid  (vox_valid),
    .vox_ready  (1'b0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (10'h0),
    .reg_wdata  (32'h0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks at the shift period, as the tester gives them
  always #(PERIOD / 2) clk_core = !clk_core;
  always #(PERIOD / 2) clk_reg = !clk_reg;

  // Bit that enters a chain at a shift
  // 0011 repeats until every chain is full, then one 1 walks through among zeros. Each chain
  // has its own phase and its own place for the 1, so a swapped or shorted chain shows.
  function automatic logic pattern(int chain, int shift);
    if (shift < 0) begin
      return 1'bx;
    end
    if (shift < fill) begin
      return ((shift + chain) % 4) >= 2;
    end
    return shift == fill + 4 + 2 * chain;
  endfunction

  int   bad [CHAINS];
  int   first_bad [CHAINS];
  logic first_seen [CHAINS];
  logic first_expected [CHAINS];
  int   one_out [CHAINS];
  int   failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      bad[chain] = 0;
      first_bad[chain] = -1;
      one_out[chain] = -1;
    end
    fill = longest + 4;
    shifts = fill + 2 * CHAINS + 8 + longest;
    $display("shifting %0d bits through %0d chains, longest %0d", shifts, CHAINS, longest);

    // Shift, then compare each output with the bit that went in its chain's length before
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift - length[chain] >= 0) begin
          if (scan_out[chain] !== pattern(chain, shift - length[chain])) begin
            if (bad[chain] == 0) begin
              first_bad[chain] = shift;
              first_seen[chain] = scan_out[chain];
              first_expected[chain] = pattern(chain, shift - length[chain]);
            end
            bad[chain]++;
          end
          if (shift >= fill + length[chain] && scan_out[chain] === 1'b1 && one_out[chain] < 0) begin
            one_out[chain] = shift - (fill + 4 + 2 * chain);
          end
        end
        scan_in[chain] = pattern(chain, shift);
      end
      if (shift % 500 == 0) begin
        $display("  %0d shifts done", shift);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (bad[chain] == 0 && one_out[chain] == length[chain]) begin
        $display("chain %2d: %4d flops, walking one out after %4d shifts, pass", chain, length[chain], one_out[chain]);
      end else begin
        failed++;
        if (bad[chain] > 0) begin
          $display("chain %2d: %4d flops, FAIL, %0d bad bits, first at shift %0d (expected %b, read %b)",
                   chain, length[chain], bad[chain], first_bad[chain], first_expected[chain], first_seen[chain]);
        end else begin
          $display("chain %2d: %4d flops, FAIL, walking one out after %0d shifts", chain, length[chain], one_out[chain]);
        end
      end
    end
    if (failed > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
