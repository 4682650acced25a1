// Voxel packing, column peak and output buffer

module saft_output
  import saft_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_port,
  input  logic                        scan_en,
  input  logic                        clear,

  input  logic                        sv_valid,
  input  logic signed [OUT_BITS-1:0]  sv_voxel,
  input  logic [DEPTH_BITS-1:0]       sv_z,

  output logic [31:0]                 vox_data,
  output logic                        vox_valid,
  input  logic                        vox_ready,

  output logic                        word_popped,
  output logic                        out_idle
);

  localparam int POINTER_BITS = $clog2(OUT_FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(OUT_FIFO_DEPTH + 1);

  // Even voxel of a pair
  logic [OUT_BITS-1:0] low_half;
  logic                low_clk;

  saft_clock_gate u_gate_low (
    .clk         (clk),
    .enable      (sv_valid && !sv_z[0]),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= sv_voxel;
  end

  // Column peak
  logic [OUT_BITS-1:0]   magnitude;
  logic [OUT_BITS-1:0]   peak_magnitude;
  logic [DEPTH_BITS-1:0] peak_z;
  logic                  peak_update;
  logic                  peak_pending;
  logic                  peak_clk;

  // The magnitude of -32768 wraps to 0x8000, which is the unsigned value wanted.
  assign magnitude = sv_voxel[OUT_BITS-1] ? OUT_BITS'(-sv_voxel) : OUT_BITS'(sv_voxel);

  // Keep the smaller depth on a tie
  assign peak_update = sv_valid && (sv_z == '0 || magnitude > peak_magnitude);

  saft_clock_gate u_gate_peak (
    .clk         (clk),
    .enable      (peak_update),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    peak_magnitude <= magnitude;
    peak_z <= sv_z;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      peak_pending <= 1'b0;
    end else begin
      peak_pending <= sv_valid && sv_z == '1;
    end
  end

  // Words into the buffer
  logic        push_pair;
  logic        push;
  logic [31:0] push_data;

  assign push_pair = sv_valid && sv_z[0];
  assign push = push_pair || peak_pending;
  assign push_data = peak_pending ? {10'b0, peak_z, peak_magnitude} : {sv_voxel, low_half};

  // Buffer
  logic [OUT_FIFO_DEPTH-1:0][31:0] entry;
  logic [POINTER_BITS-1:0]         write_pointer;
  logic [POINTER_BITS-1:0]         read_pointer;
  logic [COUNT_BITS-1:0]           count;
  logic                            pop;

  for (genvar i = 0; i < OUT_FIFO_DEPTH; i++) begin : g_entry
    logic [31:0] word;
    logic        entry_clk;

    saft_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entry[i] = word;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Output register
  logic out_valid;
  logic data_clk;

  assign pop = count != '0 && (!out_valid || vox_ready);

  saft_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    vox_data <= entry[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
    end else if (vox_ready) begin
      out_valid <= 1'b0;
    end
  end

  // The synchronized reset forces valid low from the edge at which it asserts.
  assign vox_valid = out_valid && !rst_port;

  // Return a credit one cycle after the word leaves the buffer
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      word_popped <= 1'b0;
    end else begin
      word_popped <= pop;
    end
  end

  assign out_idle = count == '0 && !out_valid && !peak_pending;

  // Check the credits
  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!(push && count == COUNT_BITS'(OUT_FIFO_DEPTH)))
        else $error("output buffer overflow");
      assert (!(push_pair && peak_pending))
        else $error("voxel pair and peak word pushed together");
    end
  end

endmodule
