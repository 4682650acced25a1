// Stream fetch and interpolation head

module saft_stream_fetch
  import saft_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic clear,
  input  logic line_start,
  input  logic [ROWS-1:0] row_valid,
  input  logic [ROWS-1:0][BANK_BITS-1:0] row_bank,
  input  logic [CLASSES-1:0][WORD_BITS-1:0] class_first,
  input  logic [CLASSES-1:0][WORD_BITS-1:0] class_last,
  input  logic [CLASSES-1:0] class_empty,
  input  logic rec_valid,
  output logic rec_ready,
  input  logic [DEPTH_BITS-1:0] rec_z,
  input  logic [CLASSES-1:0][INDEX_BITS-1:0] rec_index,
  input  logic [CLASSES-1:0][FRAC_BITS-1:0] rec_frac,
  input  logic word_popped,
  output logic line_done,
  output logic fetch_idle,
  output logic [ROWS-1:0][PORTS-1:0] port_req,
  output logic [ROWS-1:0][PORTS-1:0][ADDR_BITS-1:0] port_addr,
  input  logic [BANKS-1:0][PORTS-1:0][31:0] rd_data,
  output logic iv_valid,
  output logic [STREAMS-1:0][7:0] iv_a,
  output logic [STREAMS-1:0][7:0] iv_b,
  output logic [CLASSES-1:0][FRAC_BITS-1:0] iv_frac,
  output logic [POS_BITS-1:0] iv_x,
  output logic [DEPTH_BITS-1:0] iv_z
);

  localparam int SLOT_BITS = 2;
  localparam int PAYLOAD_BITS = SLOT_BITS + ADDR_BITS;
  localparam int TAG_BITS = ROW_INDEX_BITS + SLOT_BITS;
  localparam int CREDIT_BITS = $clog2(OUT_FIFO_DEPTH + 1);

  // current record, decoded for the streams
  logic record_valid;
  logic record_load;
  logic record_clk;
  logic [CLASSES-1:0][WORD_BITS:0] record_need_word;
  logic [CLASSES-1:0][WORD_BITS-1:0] record_word_b;
  logic [CLASSES-1:0] record_need_a;
  logic [CLASSES-1:0] record_need_b;
  logic [CLASSES-1:0][1:0] record_byte_a;
  logic [CLASSES-1:0][1:0] record_byte_b;
  logic [CLASSES-1:0][FRAC_BITS-1:0] record_frac;
  logic [DEPTH_BITS-1:0] record_z;
  logic record_reserve;
  logic record_column_end;

  // second record, held while the head waits
  logic spare_valid;
  logic spare_load;
  logic spare_clk;
  logic [DEPTH_BITS-1:0] spare_z;
  logic [CLASSES-1:0][INDEX_BITS-1:0] spare_index;
  logic [CLASSES-1:0][FRAC_BITS-1:0] spare_frac;

  // record on its way into the head, decoded
  logic record_take;
  logic [DEPTH_BITS-1:0] incoming_z;
  logic [CLASSES-1:0][INDEX_BITS-1:0] incoming_index;
  logic [CLASSES-1:0][FRAC_BITS-1:0] incoming_frac;
  logic [CLASSES-1:0][WORD_BITS:0] decode_need_word;
  logic [CLASSES-1:0][WORD_BITS-1:0] decode_word_b;
  logic [CLASSES-1:0] decode_need_a;
  logic [CLASSES-1:0] decode_need_b;
  logic [CLASSES-1:0][1:0] decode_byte_a;
  logic [CLASSES-1:0][1:0] decode_byte_b;

  // head
  logic [ROWS-1:0] line_active;
  logic [ROWS-1:0][POS_BITS-1:0] head_x;
  logic [CREDIT_BITS-1:0] credit;
  logic [CREDIT_BITS-1:0] credit_kept;
  logic [CREDIT_BITS-1:0] credit_taken;
  logic credit_ok;
  logic all_ready;
  logic advance;
  logic head_clk;

  // streams
  logic [STREAMS-1:0] stream_request_next;
  logic [STREAMS-1:0][ADDR_BITS-1:0] stream_address;
  logic [STREAMS-1:0][SLOT_BITS-1:0] stream_slot;
  logic [STREAMS-1:0] stream_grant;
  logic [STREAMS-1:0] stream_ready;
  logic [STREAMS-1:0] stream_busy;
  logic [STREAMS-1:0][7:0] stream_sample_a;
  logic [STREAMS-1:0][7:0] stream_sample_b;

  // tags and words between the arbiters and the streams
  logic [ROWS-1:0][PORTS-1:0][TAG_BITS-1:0] grant_tag;
  logic [ROWS-1:0][PORTS-1:0] arrive_valid;
  logic [ROWS-1:0][PORTS-1:0][TAG_BITS-1:0] arrive_tag;
  logic [ROWS-1:0][PORTS-1:0][31:0] arrive_data;

  // Take records while the spare register is empty, so that rec_ready comes from a flop
  assign rec_ready = !spare_valid;
  assign record_take = rec_valid && !spare_valid;

  // Move a record into the head when it advances or holds none
  assign record_load = (advance || !record_valid) && (spare_valid || record_take);
  assign spare_load = record_take && record_valid && !advance;
  assign incoming_z = spare_valid ? spare_z : rec_z;
  assign incoming_index = spare_valid ? spare_index : rec_index;
  assign incoming_frac = spare_valid ? spare_frac : rec_frac;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      record_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (record_load) begin
        record_valid <= 1'b1;
      end else if (advance) begin
        record_valid <= 1'b0;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (record_load) begin
        spare_valid <= 1'b0;
      end
    end
  end

  saft_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_z <= rec_z;
    spare_index <= rec_index;
    spare_frac <= rec_frac;
  end

  // Decode each class's sample index into the words it needs
  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      logic [INDEX_BITS-1:0] index;
      logic [INDEX_BITS-2:0] index_next;
      logic beyond;
      index = incoming_index[class_index];
      index_next = index[INDEX_BITS-2:0] + 1'b1;
      beyond = index >= INDEX_BITS'(SAMPLES);
      decode_need_word[class_index] = beyond ? (WORD_BITS + 1)'(WORDS_PER_POSITION) : {1'b0, index[WORD_BITS+1:2]};
      decode_need_a[class_index] = !beyond;
      decode_need_b[class_index] = index < INDEX_BITS'(SAMPLES - 1);
      decode_word_b[class_index] = index_next[WORD_BITS+1:2];
      decode_byte_a[class_index] = index[1:0];
      decode_byte_b[class_index] = index_next[1:0];
    end
  end

  saft_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_need_word <= decode_need_word;
    record_word_b <= decode_word_b;
    record_need_a <= decode_need_a;
    record_need_b <= decode_need_b;
    record_byte_a <= decode_byte_a;
    record_byte_b <= decode_byte_b;
    record_frac <= incoming_frac;
    record_z <= incoming_z;
    record_reserve <= !incoming_z[0] || incoming_z == DEPTH_BITS'(DEPTHS - 1);
    record_column_end <= incoming_z == DEPTH_BITS'(DEPTHS - 1);
  end

  // Advance when every stream holds its words and the output has room
  assign all_ready = &stream_ready;
  assign credit_ok = !record_reserve || credit != '0;
  assign advance = line_active[RADIUS] && record_valid && credit_ok && all_ready;

  // Keep one copy of the head position per row to limit the fan-out. Synthesis must keep the
  // copies apart.
  for (genvar row = 0; row < ROWS; row++) begin : g_head
    logic active;
    logic [POS_BITS-1:0] x;

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        active <= 1'b0;
        x <= '0;
      end else if (line_start) begin
        active <= 1'b1;
        x <= '0;
      end else if (advance && record_column_end) begin
        if (x == POS_BITS'(POSITIONS - 1)) begin
          active <= 1'b0;
        end else begin
          x <= x + 1'b1;
        end
      end
    end

    assign line_active[row] = active;
    assign head_x[row] = x;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      line_done <= 1'b0;
      iv_valid <= 1'b0;
    end else begin
      line_done <= advance && record_column_end && head_x[RADIUS] == POS_BITS'(POSITIONS - 1);
      iv_valid <= advance;
    end
  end

  // Count the output words that may still be reserved. Both sums are formed ahead of the
  // advance, which then only selects one.
  assign credit_kept = credit + CREDIT_BITS'(word_popped);
  assign credit_taken = credit_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      credit <= CREDIT_BITS'(OUT_FIFO_DEPTH);
    end else if (advance && record_reserve) begin
      credit <= credit_taken;
    end else begin
      credit <= credit_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (credit <= CREDIT_BITS'(OUT_FIFO_DEPTH))
        else $error("output credit %0d above the FIFO depth", credit);
    end
  end

  assign fetch_idle = !line_active[RADIUS] && !(|stream_busy);

  // Streams
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    localparam int ROW = stream_row(stream);
    localparam int CLASS = stream_class(stream);
    localparam int INDEX = stream - row_first_stream(ROW);

    logic from_port0;
    logic from_port1;
    logic arrive;
    logic [SLOT_BITS-1:0] arrive_slot;
    logic [31:0] arrive_word;

    // Pick the word of this stream off the row's two ports
    assign from_port0 = arrive_valid[ROW][0]
                     && arrive_tag[ROW][0][TAG_BITS-1:SLOT_BITS] == ROW_INDEX_BITS'(INDEX);
    assign from_port1 = arrive_valid[ROW][1]
                     && arrive_tag[ROW][1][TAG_BITS-1:SLOT_BITS] == ROW_INDEX_BITS'(INDEX);
    assign arrive = from_port0 || from_port1;
    assign arrive_slot = from_port0 ? arrive_tag[ROW][0][SLOT_BITS-1:0] : arrive_tag[ROW][1][SLOT_BITS-1:0];
    assign arrive_word = from_port0 ? arrive_data[ROW][0] : arrive_data[ROW][1];

    saft_stream #(
      .DX        (stream_dx(stream)),
      .SLOT_BITS (SLOT_BITS)
    ) u_stream (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .clear           (clear),
      .line_start      (line_start),
      .line_active     (line_active[ROW]),
      .head_x          (head_x[ROW]),
      .enabled         (row_valid[ROW] && !class_empty[CLASS]),
      .word_first      (class_first[CLASS]),
      .word_last       (class_last[CLASS]),
      .need_valid      (record_valid),
      .need_word       (record_need_word[CLASS]),
      .need_a          (record_need_a[CLASS]),
      .need_b          (record_need_b[CLASS]),
      .word_b          (record_word_b[CLASS]),
      .byte_a          (record_byte_a[CLASS]),
      .byte_b          (record_byte_b[CLASS]),
      .grant           (stream_grant[stream]),
      .arrive_valid    (arrive),
      .arrive_slot     (arrive_slot),
      .arrive_data     (arrive_word),
      .request_next    (stream_request_next[stream]),
      .request_address (stream_address[stream]),
      .request_slot    (stream_slot[stream]),
      .ready           (stream_ready[stream]),
      .sample_a        (stream_sample_a[stream]),
      .sample_b        (stream_sample_b[stream]),
      .busy            (stream_busy[stream])
    );
  end

  // Arbiters, one per aperture row
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    localparam int FIRST = row_first_stream(row);
    localparam int COUNT = row_streams(row);

    logic [COUNT-1:0] request_next;
    logic [COUNT-1:0][PAYLOAD_BITS-1:0] payload;
    logic [COUNT-1:0] grant;
    logic [PORTS-1:0] port_valid;
    logic [PORTS-1:0][ROW_INDEX_BITS-1:0] port_index;
    logic [PORTS-1:0][PAYLOAD_BITS-1:0] port_payload;

    for (genvar index = 0; index < COUNT; index++) begin : g_member
      assign request_next[index] = stream_request_next[FIRST + index];
      assign payload[index] = {stream_slot[FIRST + index], stream_address[FIRST + index]};
      assign stream_grant[FIRST + index] = grant[index];
    end

    saft_bank_arbiter #(
      .COUNT (COUNT),
      .WIDTH (PAYLOAD_BITS)
    ) u_arbiter (
      .clk          (clk),
      .rst          (rst),
      .clear        (clear),
      .request_next (request_next),
      .payload      (payload),
      .grant        (grant),
      .port_valid   (port_valid),
      .port_index   (port_index),
      .port_payload (port_payload)
    );

    for (genvar port = 0; port < PORTS; port++) begin : g_port
      assign port_req[row][port] = port_valid[port];
      assign port_addr[row][port] = port_payload[port][ADDR_BITS-1:0];
      assign grant_tag[row][port] = {port_index[port], port_payload[port][PAYLOAD_BITS-1:ADDR_BITS]};
    end
  end

  saft_crossbar #(
    .SLOT_BITS (SLOT_BITS),
    .TAG_BITS  (TAG_BITS)
  ) u_crossbar (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (clear),
    .row_bank     (row_bank),
    .grant_valid  (port_req),
    .grant_tag    (grant_tag),
    .rd_data      (rd_data),
    .arrive_valid (arrive_valid),
    .arrive_tag   (arrive_tag),
    .arrive_data  (arrive_data)
  );

  // Register the samples of the head's voxel, one clock gate per row
  for (genvar row = 0; row < ROWS; row++) begin : g_sample
    localparam int FIRST = row_first_stream(row);
    localparam int COUNT = row_streams(row);

    logic sample_clk;
    logic [COUNT-1:0][7:0] sample_a;
    logic [COUNT-1:0][7:0] sample_b;

    saft_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      sample_a <= stream_sample_a[FIRST +: COUNT];
      sample_b <= stream_sample_b[FIRST +: COUNT];
    end

    assign iv_a[FIRST +: COUNT] = sample_a;
    assign iv_b[FIRST +: COUNT] = sample_b;
  end

  // Register the voxel's place and fractions
  saft_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    iv_frac <= record_frac;
    iv_x <= head_x[RADIUS];
    iv_z <= record_z;
  end

endmodule
