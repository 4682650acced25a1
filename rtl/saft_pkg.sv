// SAFT engine parameters

package saft_pkg;

  // aperture radius in positions
  localparam int RADIUS = 3;

  // raster and record sizes
  localparam int POSITIONS = 32;
  localparam int SAMPLES = 64;
  localparam int DEPTHS = 64;
  localparam int WORDS_PER_POSITION = SAMPLES / 4;
  localparam int LINE_WORDS = POSITIONS * WORDS_PER_POSITION;
  localparam int POS_BITS = 5;
  localparam int WORD_BITS = 4;
  localparam int ADDR_BITS = POS_BITS + WORD_BITS;
  localparam int DEPTH_BITS = 6;
  localparam int LINE_BITS = 10;

  // rows, banks and ports
  localparam int ROWS = 2 * RADIUS + 1;
  localparam int BANKS = ROWS + 1;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int ROW_BITS = $clog2(ROWS + 1);
  localparam int PORTS = 2;

  // time format: unsigned, 8 fraction bits
  localparam int TIME_FRAC = 8;
  localparam int TIME_BITS = 23;
  localparam int EXTRA_BITS = 10;
  localparam int FRAC_BITS = 4;

  // sample index 0..63, and 64 for any index past the record
  localparam int INDEX_BITS = 7;
  localparam int INDEX_BEYOND = SAMPLES;

  // datapath widths
  localparam int INTERP_BITS = 12;
  localparam int WEIGHT_BITS = 8;
  localparam int VOXEL_BITS = 26;
  localparam int OUT_BITS = 16;

  // output FIFO depth in words
  localparam int OUT_FIFO_DEPTH = 16;

  // Count the offsets inside the disk
  function automatic int count_streams(int radius);
    int count;
    count = 0;
    for (int dy = -radius; dy <= radius; dy++) begin
      for (int dx = -radius; dx <= radius; dx++) begin
        if (dx * dx + dy * dy <= radius * radius) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // Tell whether some offset of the disk has this squared distance
  function automatic bit r2_occurs(int radius, int r2);
    bit found;
    found = 0;
    for (int dy = 0; dy <= radius; dy++) begin
      for (int dx = 0; dx <= radius; dx++) begin
        if (dx * dx + dy * dy == r2 && r2 <= radius * radius) begin
          found = 1;
        end
      end
    end
    return found;
  endfunction

  // Number the distinct squared distances in increasing order
  function automatic int class_of_r2(int radius, int r2);
    int index;
    index = 0;
    for (int value = 0; value < r2; value++) begin
      if (r2_occurs(radius, value)) begin
        index++;
      end
    end
    return index;
  endfunction

  function automatic int count_classes(int radius);
    return class_of_r2(radius, radius * radius + 1);
  endfunction

  localparam int STREAMS = count_streams(RADIUS);
  localparam int CLASSES = count_classes(RADIUS);
  localparam int TABLES = (CLASSES + 1) / 3;
  localparam int ROW_STREAMS_MAX = ROWS;
  localparam int ROW_INDEX_BITS = $clog2(ROW_STREAMS_MAX);

  // Streams are numbered row by row (dy from -RADIUS), then by dx
  function automatic int stream_dx(int stream);
    int count;
    int result;
    count = 0;
    result = 0;
    for (int dy = -RADIUS; dy <= RADIUS; dy++) begin
      for (int dx = -RADIUS; dx <= RADIUS; dx++) begin
        if (dx * dx + dy * dy <= RADIUS * RADIUS) begin
          if (count == stream) begin
            result = dx;
          end
          count++;
        end
      end
    end
    return result;
  endfunction

  function automatic int stream_dy(int stream);
    int count;
    int result;
    count = 0;
    result = 0;
    for (int dy = -RADIUS; dy <= RADIUS; dy++) begin
      for (int dx = -RADIUS; dx <= RADIUS; dx++) begin
        if (dx * dx + dy * dy <= RADIUS * RADIUS) begin
          if (count == stream) begin
            result = dy;
          end
          count++;
        end
      end
    end
    return result;
  endfunction

  function automatic int stream_row(int stream);
    return stream_dy(stream) + RADIUS;
  endfunction

  function automatic int stream_class(int stream);
    int dx;
    int dy;
    dx = stream_dx(stream);
    dy = stream_dy(stream);
    return class_of_r2(RADIUS, dx * dx + dy * dy);
  endfunction

  // Count the streams of one row
  function automatic int row_streams(int row);
    int count;
    count = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (stream_row(stream) == row) begin
        count++;
      end
    end
    return count;
  endfunction

  // Find the first stream of one row
  function automatic int row_first_stream(int row);
    int first;
    first = STREAMS;
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      if (stream_row(stream) == row) begin
        first = stream;
      end
    end
    return first;
  endfunction

  // Count the streams of one class
  function automatic int class_streams(int class_index);
    int count;
    count = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (stream_class(stream) == class_index) begin
        count++;
      end
    end
    return count;
  endfunction

endpackage
