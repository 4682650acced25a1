// Sample interpolator

module saft_interp
  import saft_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          clear,

  input  logic                          iv_valid,
  input  logic signed [7:0]             a,
  input  logic signed [7:0]             b,
  input  logic [FRAC_BITS-1:0]          frac,

  output logic signed [INTERP_BITS-1:0] p
);

  // Stage 1: difference
  logic                  stage1_valid;
  logic signed [8:0]     stage1_diff;
  logic signed [7:0]     stage1_base;
  logic [FRAC_BITS-1:0]  stage1_frac;
  logic                  stage1_clk;

  saft_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (iv_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_diff <= 9'(b) - 9'(a);
    stage1_base <= a;
    stage1_frac <= frac;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= iv_valid;
    end
  end

  // Stage 2: weighted sum
  // Twelve bits are exact here because the result lies between 16a and 16b.
  logic signed [INTERP_BITS-1:0] product;
  logic signed [INTERP_BITS-1:0] sum;
  logic                          stage2_clk;

  assign product = INTERP_BITS'($signed({1'b0, stage1_frac}) * stage1_diff);
  assign sum = product + {stage1_base, 4'b0};

  saft_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    p <= sum;
  end

endmodule
