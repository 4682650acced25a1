// SAFT engine

module saft
  import saft_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // A-scan input
  input  logic [31:0] ain_data,
  input  logic        ain_valid,
  output logic        ain_ready,

  // Voxel output
  output logic [31:0] vox_data,
  output logic        vox_valid,
  input  logic        vox_ready,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  // Scan inputs reach the flops only once the layout stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Resets
  logic rst;
  logic rst_port;
  logic reg_rst;
  logic reg_rst_port;
  logic core_reset_seen;
  logic reg_reset_seen;

  saft_reset_sync #(
    .STAGES (16)
  ) u_reset_core (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .rst_out   (rst),
    .rst_port  (rst_port)
  );

  saft_reset_sync #(
    .STAGES (3)
  ) u_reset_reg (
    .clk       (clk_reg),
    .rst_n_pin (rst_reg_n),
    .rst_out   (reg_rst),
    .rst_port  (reg_rst_port)
  );

  saft_sync #(
    .STAGES (2)
  ) u_core_reset_seen (
    .clk (clk_reg),
    .rst (reg_rst),
    .d   (!rst_core_n),
    .q   (core_reset_seen)
  );

  saft_sync #(
    .STAGES (2)
  ) u_reg_reset_seen (
    .clk (clk_core),
    .rst (rst),
    .d   (!rst_reg_n),
    .q   (reg_reset_seen)
  );

  // Register port and register file
  logic        access_req;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;

  saft_reg_port u_reg_port (
    .clk             (clk_reg),
    .rst             (reg_rst),
    .rst_port        (reg_rst_port),
    .scan_en         (scan_en),
    .core_reset_seen (core_reset_seen),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .access_req      (access_req),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata)
  );

  logic                                tbl_enable;
  logic                                tbl_write;
  logic                                tbl_select;
  logic [7:0]                          tbl_addr;
  logic [31:0]                         tbl_wdata;
  logic [TABLES-1:0][31:0]             tbl_rdata;
  logic [LINE_BITS-1:0]                n_lines;
  logic [15:0]                         t0;
  logic [15:0]                         step;
  logic [3:0]                          shift;
  logic [1:0]                          delay_set;
  logic [CLASSES-1:0][WEIGHT_BITS-1:0] weight;
  logic                                start_volume;
  logic                                abort_volume;
  logic                                busy;
  logic                                volume_done;
  logic                                held_event;

  saft_regs u_regs (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .reg_reset_seen (reg_reset_seen),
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

  // Sequencer
  logic                           clear;
  logic                           sweep_start;
  logic                           sweep_done;
  logic                           fill_line_done;
  logic                           fill_allow;
  logic [BANK_BITS-1:0]           fill_bank;
  logic                           line_start;
  logic                           line_done;
  logic                           fetch_idle;
  logic                           out_idle;
  logic                           output_idle;
  logic                           sum_busy;
  logic [ROWS-1:0]                row_valid;
  logic [ROWS-1:0][BANK_BITS-1:0] row_bank;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_row;

  // Treat the output as idle only once no voxel is left in the pipeline behind the head
  assign out_idle = output_idle && !sum_busy;

  saft_sequencer u_sequencer (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .start_volume   (start_volume),
    .abort_volume   (abort_volume),
    .n_lines        (n_lines),
    .busy           (busy),
    .volume_done    (volume_done),
    .clear          (clear),
    .sweep_start    (sweep_start),
    .sweep_done     (sweep_done),
    .fill_line_done (fill_line_done),
    .fill_allow     (fill_allow),
    .fill_bank      (fill_bank),
    .line_start     (line_start),
    .line_done      (line_done),
    .fetch_idle     (fetch_idle),
    .out_idle       (out_idle),
    .row_valid      (row_valid),
    .row_bank       (row_bank),
    .bank_row       (bank_row)
  );

  // Delay generator
  logic [CLASSES-1:0][WORD_BITS-1:0]  class_first;
  logic [CLASSES-1:0][WORD_BITS-1:0]  class_last;
  logic [CLASSES-1:0]                 class_empty;
  logic                               rec_valid;
  logic                               rec_ready;
  logic [DEPTH_BITS-1:0]              rec_z;
  logic [CLASSES-1:0][INDEX_BITS-1:0] rec_index;
  logic [CLASSES-1:0][FRAC_BITS-1:0]  rec_frac;

  saft_delay_gen u_delay_gen (
    .clk         (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .clear       (clear),
    .sweep_start (sweep_start),
    .t0          (t0),
    .step        (step),
    .delay_set   (delay_set),
    .sweep_done  (sweep_done),
    .class_first (class_first),
    .class_last  (class_last),
    .class_empty (class_empty),
    .held_event  (held_event),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_z       (rec_z),
    .rec_index   (rec_index),
    .rec_frac    (rec_frac),
    .tbl_enable  (tbl_enable),
    .tbl_write   (tbl_write),
    .tbl_select  (tbl_select),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_rdata   (tbl_rdata)
  );

  // Line banks
  logic [ROWS-1:0][PORTS-1:0]                 port_req;
  logic [ROWS-1:0][PORTS-1:0][ADDR_BITS-1:0]  port_addr;
  logic [BANKS-1:0][PORTS-1:0][31:0]          rd_data;

  saft_line_banks u_line_banks (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .clear          (clear),
    .fill_allow     (fill_allow),
    .fill_bank      (fill_bank),
    .ain_data       (ain_data),
    .ain_valid      (ain_valid),
    .ain_ready      (ain_ready),
    .fill_line_done (fill_line_done),
    .bank_row       (bank_row),
    .port_req       (port_req),
    .port_addr      (port_addr),
    .rd_data        (rd_data)
  );

  // Stream fetch and interpolation head
  logic                                 word_popped;
  logic                                 iv_valid;
  logic [STREAMS-1:0][7:0]              iv_a;
  logic [STREAMS-1:0][7:0]              iv_b;
  logic [CLASSES-1:0][FRAC_BITS-1:0]    iv_frac;
  logic [DEPTH_BITS-1:0]                iv_z;

  // The output finds column ends from the depth alone, so the head's position goes unused.
  /* verilator lint_off PINCONNECTEMPTY */
  saft_stream_fetch u_stream_fetch (
    .clk         (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .clear       (clear),
    .line_start  (line_start),
    .row_valid   (row_valid),
    .row_bank    (row_bank),
    .class_first (class_first),
    .class_last  (class_last),
    .class_empty (class_empty),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_z       (rec_z),
    .rec_index   (rec_index),
    .rec_frac    (rec_frac),
    .word_popped (word_popped),
    .line_done   (line_done),
    .fetch_idle  (fetch_idle),
    .port_req    (port_req),
    .port_addr   (port_addr),
    .rd_data     (rd_data),
    .iv_valid    (iv_valid),
    .iv_a        (iv_a),
    .iv_b        (iv_b),
    .iv_frac     (iv_frac),
    .iv_x        (),
    .iv_z        (iv_z)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Interpolators
  logic [STREAMS-1:0][INTERP_BITS-1:0] interp_p;

  for (genvar s = 0; s < STREAMS; s++) begin : g_interp
    localparam int CLASS_INDEX = stream_class(s);

    saft_interp u_interp (
      .clk      (clk_core),
      .rst      (rst),
      .scan_en  (scan_en),
      .clear    (clear),
      .iv_valid (iv_valid),
      .a        (iv_a[s]),
      .b        (iv_b[s]),
      .frac     (iv_frac[CLASS_INDEX]),
      .p        (interp_p[s])
    );
  end

  // Class sum
  logic                        sv_valid;
  logic [OUT_BITS-1:0]         sv_voxel;
  logic [DEPTH_BITS-1:0]       sv_z;

  saft_class_sum u_class_sum (
    .clk      (clk_core),
    .rst      (rst),
    .scan_en  (scan_en),
    .clear    (clear),
    .iv_valid (iv_valid),
    .iv_z     (iv_z),
    .p        (interp_p),
    .weight   (weight),
    .shift    (shift),
    .sv_valid (sv_valid),
    .sv_voxel (sv_voxel),
    .sv_z     (sv_z),
    .busy     (sum_busy)
  );

  // Output
  saft_output u_output (
    .clk         (clk_core),
    .rst         (rst),
    .rst_port    (rst_port),
    .scan_en     (scan_en),
    .clear       (clear),
    .sv_valid    (sv_valid),
    .sv_voxel    (sv_voxel),
    .sv_z        (sv_z),
    .vox_data    (vox_data),
    .vox_valid   (vox_valid),
    .vox_ready   (vox_ready),
    .word_popped (word_popped),
    .out_idle    (output_idle)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
