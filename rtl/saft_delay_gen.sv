// Delay generator

module saft_delay_gen
  import saft_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic                                   test_mode,
  input  logic                                   clear,

  // Volume set-up
  input  logic                                   sweep_start,
  input  logic [15:0]                            t0,
  input  logic [15:0]                            step,
  input  logic [1:0]                             delay_set,
  output logic                                   sweep_done,
  output logic [CLASSES-1:0][WORD_BITS-1:0]      class_first,
  output logic [CLASSES-1:0][WORD_BITS-1:0]      class_last,
  output logic [CLASSES-1:0]                     class_empty,
  output logic                                   held_event,

  // Records
  output logic                                   rec_valid,
  input  logic                                   rec_ready,
  output logic [DEPTH_BITS-1:0]                  rec_z,
  output logic [CLASSES-1:0][INDEX_BITS-1:0]     rec_index,
  output logic [CLASSES-1:0][FRAC_BITS-1:0]      rec_frac,

  // Host port of the tables
  input  logic                                   tbl_enable,
  input  logic                                   tbl_write,
  input  logic                                   tbl_select,
  input  logic [7:0]                             tbl_addr,
  input  logic [31:0]                            tbl_wdata,
  output logic [TABLES-1:0][31:0]                tbl_rdata
);

  // A record takes five cycles from its issue to the earliest pop. Five entries keep one record a
  // cycle flowing.
  localparam int RECORD_DEPTH = 5;
  localparam int COUNT_BITS = $clog2(RECORD_DEPTH + 1);
  localparam int RECORD_BITS = DEPTH_BITS + CLASSES * (INDEX_BITS + FRAC_BITS);

  // Mode
  logic                  sweeping;
  logic                  sweep_issuing;
  logic                  running;
  logic [DEPTH_BITS-1:0] issue_z;
  logic                  issue;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] reserved;

  logic                  read_valid;
  logic [DEPTH_BITS-1:0] read_z;
  logic                  table_valid;
  logic [DEPTH_BITS-1:0] table_z;
  logic                  class_valid;
  logic [DEPTH_BITS-1:0] class_z;

  // Issue only against free record entries
  assign reserved = count + COUNT_BITS'(read_valid) + COUNT_BITS'(table_valid)
                  + COUNT_BITS'(class_valid);
  assign issue = sweep_issuing || (running && reserved < COUNT_BITS'(RECORD_DEPTH));

  // Tables
  logic [TABLES-1:0][31:0] table_read;

  for (genvar t = 0; t < TABLES; t++) begin : g_table
    saft_sram_256x32 u_table (
      .clk       (clk),
      .test_mode (test_mode),
      .p0_enable (tbl_enable && tbl_select == 1'(t)),
      .p0_write  (tbl_write),
      .p0_addr   (tbl_addr),
      .p0_wdata  (tbl_wdata),
      .p0_rdata  (tbl_rdata[t]),
      .p1_enable (issue),
      .p1_addr   ({delay_set, issue_z}),
      .p1_rdata  (table_read[t])
    );
  end

  // Read in flight
  always_ff @(posedge clk) begin
    if (rst || clear || sweep_start) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_z <= issue_z;
    end
  end

  // Table words and on-axis time
  logic [TABLES-1:0][31:0]   table_word;
  logic [TIME_BITS-1:0]      onaxis;
  logic                      table_clk;

  saft_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_word <= table_read;
    table_z <= read_z;
    if (read_z == '0) begin
      onaxis <= TIME_BITS'(t0);
    end else begin
      onaxis <= onaxis + TIME_BITS'(step);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear || sweep_start) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= read_valid;
    end
  end

  // Class times
  logic [CLASSES-1:0][TIME_BITS-1:0] extra;
  logic [CLASSES-1:0][TIME_BITS-1:0] class_time;
  logic                              class_clk;

  assign extra[0] = '0;

  for (genvar c = 1; c < CLASSES; c++) begin : g_extra
    assign extra[c] = TIME_BITS'({table_word[(c - 1) / 3][EXTRA_BITS * ((c - 1) % 3) +: EXTRA_BITS],
                                  4'b0});
  end

  saft_clock_gate u_gate_class (
    .clk         (clk),
    .enable      (table_valid),
    .test_enable (scan_en),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      class_time[c] <= onaxis + extra[c];
    end
    class_z <= table_z;
  end

  always_ff @(posedge clk) begin
    if (rst || clear || sweep_start) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= table_valid;
    end
  end

  // Held times
  logic [CLASSES-1:0][TIME_BITS-1:0]  held_time;
  logic [CLASSES-1:0][TIME_BITS-1:0]  held_next;
  logic [CLASSES-1:0]                 decrease;
  logic [CLASSES-1:0][INDEX_BITS-1:0] index_next;
  logic [CLASSES-1:0][FRAC_BITS-1:0]  frac_next;
  logic                               held_clk;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      decrease[c] = class_z != '0 && class_time[c] < held_time[c];
      held_next[c] = decrease[c] ? held_time[c] : class_time[c];
      if (held_next[c][TIME_BITS-1:TIME_FRAC] > (TIME_BITS - TIME_FRAC)'(SAMPLES - 1)) begin
        index_next[c] = INDEX_BITS'(INDEX_BEYOND);
      end else begin
        index_next[c] = INDEX_BITS'(held_next[c][TIME_FRAC +: DEPTH_BITS]);
      end
      frac_next[c] = held_next[c][TIME_FRAC-1 -: FRAC_BITS];
    end
  end

  saft_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (class_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_time <= held_next;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      held_event <= 1'b0;
    end else begin
      held_event <= class_valid && decrease != '0;
    end
  end

  // Sweep results
  logic capture_first;
  logic capture_last;
  logic first_clk;
  logic last_clk;

  assign capture_first = class_valid && sweeping && class_z == '0;
  assign capture_last = class_valid && sweeping && class_z == '1;

  saft_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (capture_first || rst),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (rst) begin
        class_first[c] <= '0;
        class_empty[c] <= 1'b0;
      end else begin
        class_first[c] <= index_next[c][2 +: WORD_BITS];
        class_empty[c] <= index_next[c] == INDEX_BITS'(INDEX_BEYOND);
      end
    end
  end

  saft_clock_gate u_gate_last (
    .clk         (clk),
    .enable      (capture_last || rst),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  // The last word also covers sample s+1, up to the last sample of the record
  always_ff @(posedge last_clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (rst) begin
        class_last[c] <= '0;
      end else if (index_next[c] >= INDEX_BITS'(SAMPLES - 1)) begin
        class_last[c] <= '1;
      end else begin
        class_last[c] <= WORD_BITS'((index_next[c] + 1'b1) >> 2);
      end
    end
  end

  // Mode and issue counter
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      sweeping <= 1'b0;
      sweep_issuing <= 1'b0;
      running <= 1'b0;
      sweep_done <= 1'b0;
      issue_z <= '0;
    end else if (sweep_start) begin
      sweeping <= 1'b1;
      sweep_issuing <= 1'b1;
      running <= 1'b0;
      sweep_done <= 1'b0;
      issue_z <= '0;
    end else begin
      if (issue) begin
        issue_z <= issue_z + 1'b1;
      end
      if (sweep_issuing && issue_z == '1) begin
        sweep_issuing <= 1'b0;
      end
      sweep_done <= capture_last;
      if (capture_last) begin
        sweeping <= 1'b0;
        running <= 1'b1;
      end
    end
  end

  // Record buffer, shifted towards entry 0
  logic                                      push;
  logic                                      pop;
  logic [RECORD_BITS-1:0]                    new_record;
  logic [RECORD_DEPTH-1:0][RECORD_BITS-1:0]  entry;
  logic [COUNT_BITS-1:0]                     count_after_pop;

  assign push = class_valid && running;
  assign pop = rec_ready && count != '0;
  assign count_after_pop = count - COUNT_BITS'(pop);
  assign new_record = {class_z, index_next, frac_next};

  for (genvar i = 0; i < RECORD_DEPTH; i++) begin : g_entry
    logic                   take_new;
    logic                   take_next;
    logic [RECORD_BITS-1:0] word;
    logic                   entry_clk;

    assign take_new = push && count_after_pop == COUNT_BITS'(i);

    if (i + 1 < RECORD_DEPTH) begin : g_shift
      assign take_next = pop && COUNT_BITS'(i + 1) < count;
    end else begin : g_last
      assign take_next = 1'b0;
    end

    saft_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (take_new || take_next),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (i + 1 < RECORD_DEPTH) begin : g_load_shift
      always_ff @(posedge entry_clk) begin
        word <= take_new ? new_record : entry[i + 1];
      end
    end else begin : g_load_last
      always_ff @(posedge entry_clk) begin
        word <= new_record;
      end
    end

    assign entry[i] = word;
  end

  always_ff @(posedge clk) begin
    if (rst || clear || sweep_start) begin
      count <= '0;
    end else begin
      count <= count_after_pop + COUNT_BITS'(push);
    end
  end

  assign rec_valid = count != '0;
  assign {rec_z, rec_index, rec_frac} = entry[0];

  // Check the credits
  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!(push && count_after_pop == COUNT_BITS'(RECORD_DEPTH)))
        else $error("record buffer overflow");
    end
  end

endmodule
