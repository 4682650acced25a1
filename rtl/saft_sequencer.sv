// Volume and line sequencer

module saft_sequencer
  import saft_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // Control
  input  logic                                 start_volume,
  input  logic                                 abort_volume,
  input  logic [LINE_BITS-1:0]                 n_lines,
  output logic                                 busy,
  output logic                                 volume_done,
  output logic                                 clear,

  // Units
  output logic                                 sweep_start,
  input  logic                                 sweep_done,
  input  logic                                 fill_line_done,
  output logic                                 fill_allow,
  output logic [BANK_BITS-1:0]                 fill_bank,
  output logic                                 line_start,
  input  logic                                 line_done,
  input  logic                                 fetch_idle,
  input  logic                                 out_idle,

  // Row to bank maps of the current output line
  output logic [ROWS-1:0]                      row_valid,
  output logic [ROWS-1:0][BANK_BITS-1:0]       row_bank,
  output logic [BANKS-1:0][ROW_BITS-1:0]       bank_row
);

  localparam int COUNT_BITS = LINE_BITS + 1;

  typedef enum logic [2:0] {
    IDLE,
    SWEEP,
    LINE_WAIT,
    LINE_START,
    LINE_RUN,
    DRAIN
  } state_t;

  state_t                state;
  logic [COUNT_BITS-1:0] lines_filled;
  logic [COUNT_BITS-1:0] out_line;
  logic [BANK_BITS-1:0]  out_bank;
  logic                  clear_pulse;
  logic                  abort_now;
  logic                  begin_volume;
  logic                  end_volume;
  logic                  last_line;
  logic                  line_ready;
  logic                  load_maps;

  // Line conditions
  logic [COUNT_BITS-1:0] needed_line;
  logic [COUNT_BITS-1:0] lines_total;

  assign lines_total = COUNT_BITS'(n_lines);
  assign last_line = out_line + 1'b1 == lines_total;

  always_comb begin
    if (out_line + COUNT_BITS'(RADIUS) < lines_total) begin
      needed_line = out_line + COUNT_BITS'(RADIUS);
    end else begin
      needed_line = lines_total - 1'b1;
    end
  end

  assign line_ready = lines_filled > needed_line && fetch_idle;
  assign load_maps = state == LINE_WAIT && line_ready;
  assign abort_now = abort_volume && state != IDLE;
  assign begin_volume = state == IDLE && start_volume && !abort_volume && n_lines != '0;
  assign end_volume = state == DRAIN && out_idle;

  // Volume state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      volume_done <= 1'b0;
      clear_pulse <= 1'b0;
      sweep_start <= 1'b0;
      line_start <= 1'b0;
    end else begin
      volume_done <= 1'b0;
      clear_pulse <= 1'b0;
      sweep_start <= 1'b0;
      line_start <= 1'b0;

      if (abort_now) begin
        state <= IDLE;
        busy <= 1'b0;
        clear_pulse <= 1'b1;
      end else begin
        case (state)
          IDLE: begin
            if (start_volume && !abort_volume) begin
              if (n_lines == '0) begin
                volume_done <= 1'b1;
              end else begin
                state <= SWEEP;
                busy <= 1'b1;
                sweep_start <= 1'b1;
              end
            end
          end

          SWEEP: begin
            if (sweep_done) begin
              state <= LINE_WAIT;
            end
          end

          LINE_WAIT: begin
            if (line_ready) begin
              state <= LINE_START;
            end
          end

          // Start the line a cycle after the maps change
          LINE_START: begin
            state <= LINE_RUN;
            line_start <= 1'b1;
          end

          LINE_RUN: begin
            if (line_done) begin
              state <= last_line ? DRAIN : LINE_WAIT;
            end
          end

          DRAIN: begin
            if (out_idle) begin
              state <= IDLE;
              busy <= 1'b0;
              volume_done <= 1'b1;
              clear_pulse <= 1'b1;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign clear = clear_pulse || rst;

  // Line counters
  always_ff @(posedge clk) begin
    if (rst || begin_volume) begin
      lines_filled <= '0;
      fill_bank <= '0;
      out_line <= '0;
      out_bank <= '0;
    end else begin
      if (fill_line_done) begin
        lines_filled <= lines_filled + 1'b1;
        fill_bank <= fill_bank == BANK_BITS'(BANKS - 1) ? '0 : fill_bank + 1'b1;
      end
      if (state == LINE_RUN && line_done) begin
        out_line <= out_line + 1'b1;
        out_bank <= out_bank == BANK_BITS'(BANKS - 1) ? '0 : out_bank + 1'b1;
      end
    end
  end

  // Fill permission
  // Bank L mod BANKS last held line L - BANKS, whose last reader is output line L - BANKS + RADIUS.
  logic [COUNT_BITS-1:0] filled_next;
  logic [COUNT_BITS-1:0] finished_next;
  logic                  fill_ok;

  assign filled_next = begin_volume ? '0 : lines_filled + COUNT_BITS'(fill_line_done);
  assign finished_next = begin_volume ? '0 : out_line + COUNT_BITS'(state == LINE_RUN && line_done);

  always_ff @(posedge clk) begin
    if (clear || abort_now) begin
      fill_ok <= 1'b0;
    end else begin
      fill_ok <= (busy || begin_volume) && !end_volume && filled_next < lines_total
              && (filled_next < COUNT_BITS'(BANKS)
                  || filled_next < finished_next + COUNT_BITS'(BANKS - RADIUS));
    end
  end

  // Withdraw the permission in the cycle that completes a line
  assign fill_allow = fill_ok && !fill_line_done;

  // Row maps
  logic [ROWS-1:0]                row_valid_next;
  logic [ROWS-1:0][BANK_BITS-1:0] row_bank_next;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_row_next;
  logic                           maps_clk;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic [BANK_BITS:0] bank_sum;

      row_valid_next[r] = out_line + COUNT_BITS'(r) >= COUNT_BITS'(RADIUS)
                       && out_line + COUNT_BITS'(r) < lines_total + COUNT_BITS'(RADIUS);
      bank_sum = (BANK_BITS + 1)'(out_bank) + (BANK_BITS + 1)'((r + BANKS - RADIUS) % BANKS);
      if (bank_sum >= (BANK_BITS + 1)'(BANKS)) begin
        bank_sum = bank_sum - (BANK_BITS + 1)'(BANKS);
      end
      row_bank_next[r] = BANK_BITS'(bank_sum);
    end

    for (int b = 0; b < BANKS; b++) begin
      bank_row_next[b] = ROW_BITS'(ROWS);
      for (int r = 0; r < ROWS; r++) begin
        if (row_valid_next[r] && row_bank_next[r] == BANK_BITS'(b)) begin
          bank_row_next[b] = ROW_BITS'(r);
        end
      end
    end
  end

  saft_clock_gate u_gate_maps (
    .clk         (clk),
    .enable      (load_maps || rst),
    .test_enable (scan_en),
    .gated_clk   (maps_clk)
  );

  always_ff @(posedge maps_clk) begin
    if (rst) begin
      row_valid <= '0;
      row_bank <= '0;
      for (int b = 0; b < BANKS; b++) begin
        bank_row[b] <= ROW_BITS'(ROWS);
      end
    end else begin
      row_valid <= row_valid_next;
      row_bank <= row_bank_next;
      bank_row <= bank_row_next;
    end
  end

endmodule
