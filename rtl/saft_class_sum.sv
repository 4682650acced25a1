// Weighted class sum and scaling

module saft_class_sum
  import saft_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,
  input  logic                                       clear,

  input  logic                                       iv_valid,
  input  logic [DEPTH_BITS-1:0]                      iv_z,
  input  logic [STREAMS-1:0][INTERP_BITS-1:0]        p,

  input  logic [CLASSES-1:0][WEIGHT_BITS-1:0]        weight,
  input  logic [3:0]                                 shift,

  output logic                                       sv_valid,
  output logic signed [OUT_BITS-1:0]                 sv_voxel,
  output logic [DEPTH_BITS-1:0]                      sv_z,
  output logic                                       busy
);

  // Streams are summed in groups of up to four within a class.
  localparam int GROUP_SIZE = 4;
  localparam int GROUP_BITS = INTERP_BITS + 2;
  localparam int PRODUCT_BITS = GROUP_BITS + WEIGHT_BITS;
  localparam int PARTIAL_BITS = PRODUCT_BITS + 2;

  // Find the k-th stream of a class
  function automatic int class_member(int class_index, int k);
    int count;
    int result;
    count = 0;
    result = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (stream_class(stream) == class_index) begin
        if (count == k) begin
          result = stream;
        end
        count++;
      end
    end
    return result;
  endfunction

  function automatic int class_groups(int class_index);
    return (class_streams(class_index) + GROUP_SIZE - 1) / GROUP_SIZE;
  endfunction

  function automatic int count_groups();
    int count;
    count = 0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      count += class_groups(class_index);
    end
    return count;
  endfunction

  // Map a group to its class and to its first member within the class
  function automatic int group_class(int group);
    int base;
    int result;
    base = 0;
    result = 0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (group >= base && group < base + class_groups(class_index)) begin
        result = class_index;
      end
      base += class_groups(class_index);
    end
    return result;
  endfunction

  function automatic int group_first_member(int group);
    int base;
    int result;
    base = 0;
    result = 0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (group >= base && group < base + class_groups(class_index)) begin
        result = (group - base) * GROUP_SIZE;
      end
      base += class_groups(class_index);
    end
    return result;
  endfunction

  localparam int GROUPS = count_groups();
  localparam int PARTIALS = (GROUPS + GROUP_SIZE - 1) / GROUP_SIZE;

  // Valid and depth alongside the interpolators
  // These two stages match the interpolator latency, and the second qualifies the samples.
  logic                  interp1_valid;
  logic                  interp2_valid;
  logic [DEPTH_BITS-1:0] interp1_z;
  logic [DEPTH_BITS-1:0] interp2_z;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      interp1_valid <= 1'b0;
      interp2_valid <= 1'b0;
    end else begin
      interp1_valid <= iv_valid;
      interp2_valid <= interp1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (iv_valid) begin
      interp1_z <= iv_z;
    end
    if (interp1_valid) begin
      interp2_z <= interp1_z;
    end
  end

  // Stage 1: group sums
  logic                                           group_valid;
  logic [DEPTH_BITS-1:0]                          group_z;
  logic [GROUPS-1:0][GROUP_BITS-1:0]              group_sum;
  logic [GROUPS-1:0][GROUP_SIZE-1:0][GROUP_BITS-1:0] group_term;
  logic                                           group_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int CLASS_INDEX = group_class(g);
    localparam int FIRST = group_first_member(g);

    for (genvar k = 0; k < GROUP_SIZE; k++) begin : g_term
      if (FIRST + k < class_streams(CLASS_INDEX)) begin : g_used
        localparam int MEMBER = class_member(CLASS_INDEX, FIRST + k);
        assign group_term[g][k] = GROUP_BITS'(signed'(p[MEMBER]));
      end else begin : g_empty
        assign group_term[g][k] = '0;
      end
    end
  end

  saft_clock_gate u_gate_group (
    .clk         (clk),
    .enable      (interp2_valid),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] <= (group_term[g][0] + group_term[g][1]) + (group_term[g][2] + group_term[g][3]);
    end
    group_z <= interp2_z;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= interp2_valid;
    end
  end

  // Stage 2: weights
  logic                                 product_valid;
  logic [DEPTH_BITS-1:0]                product_z;
  logic [GROUPS-1:0][PRODUCT_BITS-1:0]  product;
  logic                                 product_clk;

  saft_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_product
    localparam int CLASS_INDEX = group_class(g);

    always_ff @(posedge product_clk) begin
      product[g] <= PRODUCT_BITS'(signed'(group_sum[g]) * signed'({1'b0, weight[CLASS_INDEX]}));
    end
  end

  always_ff @(posedge product_clk) begin
    product_z <= group_z;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= group_valid;
    end
  end

  // Stage 3: partial sums
  logic                                   partial_valid;
  logic [DEPTH_BITS-1:0]                  partial_z;
  logic [PARTIALS-1:0][PARTIAL_BITS-1:0]  partial;
  logic [PARTIALS*GROUP_SIZE-1:0][PARTIAL_BITS-1:0] partial_term;
  logic                                   partial_clk;

  for (genvar t = 0; t < PARTIALS * GROUP_SIZE; t++) begin : g_partial_term
    if (t < GROUPS) begin : g_used
      assign partial_term[t] = PARTIAL_BITS'(signed'(product[t]));
    end else begin : g_empty
      assign partial_term[t] = '0;
    end
  end

  saft_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int j = 0; j < PARTIALS; j++) begin
      partial[j] <= (partial_term[GROUP_SIZE * j] + partial_term[GROUP_SIZE * j + 1])
                  + (partial_term[GROUP_SIZE * j + 2] + partial_term[GROUP_SIZE * j + 3]);
    end
    partial_z <= product_z;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= product_valid;
    end
  end

  // Stage 4: voxel sum with the rounding constant
  logic                          total_valid;
  logic [DEPTH_BITS-1:0]         total_z;
  logic signed [VOXEL_BITS-1:0]  total;
  logic signed [VOXEL_BITS-1:0]  total_next;
  logic [VOXEL_BITS-1:0]         round;
  logic                          total_clk;

  always_comb begin
    round = '0;
    if (shift != 4'd0) begin
      round[5'(shift) - 5'd1] = 1'b1;
    end
    total_next = VOXEL_BITS'(round);
    for (int j = 0; j < PARTIALS; j++) begin
      total_next = total_next + VOXEL_BITS'(signed'(partial[j]));
    end
  end

  saft_clock_gate u_gate_total (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= total_next;
    total_z <= partial_z;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= partial_valid;
    end
  end

  // Stage 5: shift and saturate
  localparam logic signed [VOXEL_BITS-1:0] VOXEL_MAX = VOXEL_BITS'(32767);
  localparam logic signed [VOXEL_BITS-1:0] VOXEL_MIN = -VOXEL_BITS'(32768);

  logic signed [VOXEL_BITS-1:0] shifted;
  logic signed [OUT_BITS-1:0]   voxel_next;
  logic                         voxel_clk;

  assign shifted = total >>> shift;

  always_comb begin
    if (shifted > VOXEL_MAX) begin
      voxel_next = 16'sh7FFF;
    end else if (shifted < VOXEL_MIN) begin
      voxel_next = 16'sh8000;
    end else begin
      voxel_next = shifted[OUT_BITS-1:0];
    end
  end

  saft_clock_gate u_gate_voxel (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (scan_en),
    .gated_clk   (voxel_clk)
  );

  always_ff @(posedge voxel_clk) begin
    sv_voxel <= voxel_next;
    sv_z <= total_z;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      sv_valid <= 1'b0;
    end else begin
      sv_valid <= total_valid;
    end
  end

  assign busy = iv_valid || interp1_valid || interp2_valid || group_valid || product_valid
             || partial_valid || total_valid || sv_valid;

endmodule
