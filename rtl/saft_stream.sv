// Sample stream buffer

module saft_stream
  import saft_pkg::*;
#(
  parameter int DX = 0,
  parameter int SLOT_BITS = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic clear,
  input  logic line_start,
  input  logic line_active,
  input  logic [POS_BITS-1:0] head_x,
  input  logic enabled,
  input  logic [WORD_BITS-1:0] word_first,
  input  logic [WORD_BITS-1:0] word_last,
  input  logic need_valid,
  input  logic [WORD_BITS:0] need_word,
  input  logic need_a,
  input  logic need_b,
  input  logic [WORD_BITS-1:0] word_b,
  input  logic [1:0] byte_a,
  input  logic [1:0] byte_b,
  input  logic grant,
  input  logic arrive_valid,
  input  logic [SLOT_BITS-1:0] arrive_slot,
  input  logic [31:0] arrive_data,
  output logic request_next,
  output logic [ADDR_BITS-1:0] request_address,
  output logic [SLOT_BITS-1:0] request_slot,
  output logic ready,
  output logic [7:0] sample_a,
  output logic [7:0] sample_b,
  output logic busy
);

  localparam int SLOTS = 2 ** SLOT_BITS;
  localparam int TAG_POSITION_BITS = 2;
  localparam int FIRST_ACTIVE = (DX < 0) ? -DX : 0;
  localparam int LAST_ACTIVE = (DX > 0) ? POSITIONS - 1 - DX : POSITIONS - 1;

  logic [SLOTS-1:0] slot_used;
  logic [SLOTS-1:0] slot_full;
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_stale;
  logic [SLOTS-1:0] slot_was_stale;
  logic [SLOTS-1:0] hit_a;
  logic [SLOTS-1:0] hit_b;
  logic [SLOTS-1:0][31:0] slot_data;
  logic [SLOTS-1:0][7:0] slot_first_byte;

  logic active;
  logic [31:0] word_a_data;
  logic [7:0] next_first_byte;

  logic request_valid;
  logic [POS_BITS:0] pointer_position;
  logic [WORD_BITS-1:0] pointer_word;
  logic pointer_behind;
  logic target_wrap;
  logic [POS_BITS:0] target_position;
  logic [WORD_BITS-1:0] target_word;
  logic step_wrap;
  logic [POS_BITS:0] step_position;
  logic [WORD_BITS-1:0] step_word;
  logic [POS_BITS:0] pointer_position_next;
  logic [WORD_BITS-1:0] pointer_word_next;
  logic [POS_BITS:0] reach;
  logic target_allowed;
  logic step_allowed;
  logic pointer_allowed;
  logic allowed_next;
  logic [POS_BITS-1:0] data_position;
  logic request_allowed;
  logic withdraw;
  logic request_open;
  logic [SLOT_BITS-1:0] free_index;
  logic issue;
  logic request_clk;

  // Check the head position against the stream's range
  if (DX < 0) begin : g_range_left
    assign active = enabled && head_x >= POS_BITS'(FIRST_ACTIVE);
  end else if (DX > 0) begin : g_range_right
    assign active = enabled && head_x <= POS_BITS'(LAST_ACTIVE);
  end else begin : g_range_center
    assign active = enabled;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic used;
    logic full;
    logic was_stale;
    logic [TAG_POSITION_BITS-1:0] position;
    logic [TAG_POSITION_BITS-1:0] relative;
    logic [WORD_BITS-1:0] word;
    logic [31:0] data;
    logic position_match;
    logic position_behind;
    logic word_behind;
    logic allocate;
    logic arrive;
    logic withdrawn;
    logic tag_clk;
    logic data_clk;

    assign allocate = issue && free_index == SLOT_BITS'(slot);
    assign arrive = arrive_valid && arrive_slot == SLOT_BITS'(slot);
    assign withdrawn = withdraw && request_slot == SLOT_BITS'(slot);

    // Compare the tag with the head's need. A slot holds a word of position x - 1, x or x + 1
    // only, because requests reach one position ahead and a stale slot is freed within a few
    // cycles while the head needs 64 to move on. The two low bits of the position tell these
    // apart.
    assign relative = position - head_x[TAG_POSITION_BITS-1:0];
    assign position_match = relative == '0;
    assign position_behind = relative[TAG_POSITION_BITS-1];
    assign word_behind = {1'b0, word} < need_word;
    assign slot_stale[slot] = !line_active
                           || position_behind
                           || (position_match && need_valid && word_behind);
    assign slot_used[slot] = used;
    assign slot_full[slot] = full;
    assign slot_free[slot] = !used;
    assign hit_a[slot] = full && position_match && word == need_word[WORD_BITS-1:0];
    assign hit_b[slot] = full && position_match && word == word_b;

    // Remember staleness for the withdrawal of waiting requests
    always_ff @(posedge clk) begin
      if (rst || clear || line_start) begin
        was_stale <= 1'b0;
      end else begin
        was_stale <= slot_stale[slot] && !allocate;
      end
    end

    assign slot_was_stale[slot] = was_stale;

    // Track the slot from request to arrival and drop
    always_ff @(posedge clk) begin
      if (rst || clear || line_start) begin
        used <= 1'b0;
        full <= 1'b0;
      end else if (allocate) begin
        used <= 1'b1;
        full <= 1'b0;
      end else if (arrive) begin
        used <= !slot_stale[slot];
        full <= !slot_stale[slot];
      end else if (withdrawn || (full && slot_stale[slot])) begin
        used <= 1'b0;
        full <= 1'b0;
      end
    end

    // Load the tag at the request
    saft_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      position <= pointer_position[TAG_POSITION_BITS-1:0];
      word <= pointer_word;
    end

    // Load the word at its arrival
    saft_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (arrive),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= arrive_data;
    end

    assign slot_data[slot] = data;
    assign slot_first_byte[slot] = data[7:0];
  end

  // Requests name only positions next to the head
  always_ff @(posedge clk) begin
    if (!rst && issue) begin
      assert (pointer_position + 1'b1 >= {1'b0, head_x} && pointer_position <= {1'b0, head_x} + 1'b1)
        else $error("request for position %0d with the head at %0d", pointer_position, head_x);
    end
  end

  // Words arrive only into slots that wait for them
  always_ff @(posedge clk) begin
    if (!rst && arrive_valid) begin
      assert (slot_used[arrive_slot] && !slot_full[arrive_slot])
        else $error("word arrived for slot %0d that waits for none", arrive_slot);
    end
  end

  // Select the needed words by tag. Sample b lies in the word of sample a unless a is its last
  // byte, and then it is byte 0 of the next word.
  always_comb begin
    word_a_data = '0;
    next_first_byte = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      word_a_data = word_a_data | (slot_data[slot] & {32{hit_a[slot]}});
      next_first_byte = next_first_byte | (slot_first_byte[slot] & {8{hit_b[slot]}});
    end
  end

  // Pick the samples, zero outside the record and the raster
  always_comb begin
    sample_a = word_a_data[8 * byte_a +: 8];
    if (byte_a == 2'd3) begin
      sample_b = next_first_byte;
    end else begin
      sample_b = word_a_data[8 * byte_b +: 8];
    end
    if (!(active && need_a)) begin
      sample_a = '0;
    end
    if (!(active && need_b)) begin
      sample_b = '0;
    end
  end

  assign ready = !active || ((!need_a || |hit_a) && (!need_b || |hit_b));
  assign busy = |(slot_used & ~slot_full);

  // The pointer always names a word of the class. It catches up with the head's need in the
  // register alone, so the compare stays off the request path. A request issued in that cycle
  // names a stale word, which is dropped on arrival.
  assign pointer_behind = need_valid
                       && {pointer_position, 1'b0, pointer_word} < {1'b0, head_x, need_word};

  // Find the first word at or past the need
  assign target_wrap = need_word > {1'b0, word_last};
  assign target_position = {1'b0, head_x} + (POS_BITS + 1)'(target_wrap);
  assign target_word = target_wrap ? word_first : need_word[WORD_BITS-1:0];

  // Find the word after the pointer
  assign step_wrap = pointer_word == word_last;
  assign step_position = pointer_position + (POS_BITS + 1)'(step_wrap);
  assign step_word = step_wrap ? word_first : pointer_word + 1'b1;

  // Request into a free slot when the pointer is allowed
  assign request_open = !request_valid || grant;
  assign issue = line_active && enabled && request_allowed && request_open && |slot_free;

  // Withdraw a waiting request whose word the head passed a cycle ago
  assign withdraw = request_valid && !grant && slot_was_stale[request_slot];

  // Take the lowest free slot
  always_comb begin
    free_index = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        free_index = SLOT_BITS'(slot);
      end
    end
  end

  // Step the request pointer
  always_comb begin
    if (line_start) begin
      pointer_position_next = (POS_BITS + 1)'(FIRST_ACTIVE);
      pointer_word_next = word_first;
    end else if (pointer_behind) begin
      pointer_position_next = target_position;
      pointer_word_next = target_word;
    end else if (issue) begin
      pointer_position_next = step_position;
      pointer_word_next = step_word;
    end else begin
      pointer_position_next = pointer_position;
      pointer_word_next = pointer_word;
    end
  end

  // Allow requests within the line and at most one position ahead of the head. The check uses
  // the head before any move, so it can only hold a request back a cycle. Each candidate pointer
  // is checked in parallel to keep the catch-up compare a mere select.
  assign reach = {1'b0, head_x} + 1'b1;
  assign target_allowed = target_position <= (POS_BITS + 1)'(LAST_ACTIVE);
  assign step_allowed = step_position <= (POS_BITS + 1)'(LAST_ACTIVE) && step_position <= reach;
  assign pointer_allowed = pointer_position <= (POS_BITS + 1)'(LAST_ACTIVE) && pointer_position <= reach;

  always_comb begin
    if (line_start) begin
      allowed_next = FIRST_ACTIVE <= 1;
    end else if (pointer_behind) begin
      allowed_next = target_allowed;
    end else if (issue) begin
      allowed_next = step_allowed;
    end else begin
      allowed_next = pointer_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pointer_position <= '0;
      pointer_word <= '0;
      request_allowed <= 1'b0;
    end else begin
      pointer_position <= pointer_position_next;
      pointer_word <= pointer_word_next;
      request_allowed <= allowed_next;
    end
  end

  // Hold the request until its grant or until it turns stale. The arbiter sees the next state,
  // because it registers its grants beside the request flop.
  always_comb begin
    if (rst || clear || line_start) begin
      request_next = 1'b0;
    end else if (issue) begin
      request_next = 1'b1;
    end else if (grant || withdraw) begin
      request_next = 1'b0;
    end else begin
      request_next = request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_valid <= request_next;
  end

  saft_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  assign data_position = pointer_position[POS_BITS-1:0] + POS_BITS'(DX);

  always_ff @(posedge request_clk) begin
    request_address <= {data_position, pointer_word};
    request_slot <= free_index;
  end

endmodule
