// Line banks and fill path

module saft_line_banks
  import saft_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic test_mode,
  input  logic clear,
  input  logic fill_allow,
  input  logic [BANK_BITS-1:0] fill_bank,
  input  logic [31:0] ain_data,
  input  logic ain_valid,
  output logic ain_ready,
  output logic fill_line_done,
  input  logic [BANKS-1:0][ROW_BITS-1:0] bank_row,
  input  logic [ROWS-1:0][PORTS-1:0] port_req,
  input  logic [ROWS-1:0][PORTS-1:0][ADDR_BITS-1:0] port_addr,
  output logic [BANKS-1:0][PORTS-1:0][31:0] rd_data
);

  // The sequencer answers fill_line_done with a new fill_allow and fill_bank. Hold the port shut
  // for three cycles after each line so that a stale fill_allow cannot open the next one.
  localparam int SETTLE_CYCLES = 3;

  logic fill_open;
  logic take;
  logic take_last;
  logic [ADDR_BITS-1:0] fill_count;
  logic [1:0] fill_settle;
  logic [BANK_BITS-1:0] fill_target;
  logic [BANKS-1:0] fill_write;
  logic fill_last;
  logic fill_clk;
  logic [ADDR_BITS-1:0] fill_address;
  logic [31:0] fill_data;
  logic [BANKS-1:0][ROWS-1:0] row_select;

  // Force ain_ready low from the edge at which a reset or a flush begins, a cycle before the
  // flop clears. No word is then taken while the logic behind the port is in reset.
  assign ain_ready = fill_open && !rst && !clear;
  assign take = ain_valid && ain_ready;
  assign take_last = take && fill_count == ADDR_BITS'(LINE_WORDS - 1);

  // Open the port for one line at a time
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fill_open <= 1'b0;
      fill_count <= '0;
      fill_settle <= '0;
      fill_target <= '0;
    end else if (fill_open) begin
      if (take) begin
        fill_count <= fill_count + 1'b1;
      end
      if (take_last) begin
        fill_open <= 1'b0;
        fill_settle <= 2'(SETTLE_CYCLES);
      end
    end else if (fill_settle != '0) begin
      fill_settle <= fill_settle - 1'b1;
    end else if (fill_allow) begin
      fill_open <= 1'b1;
      fill_target <= fill_bank;
    end
  end

  // Write each word at the edge after it is taken
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fill_write <= '0;
      fill_last <= 1'b0;
      fill_line_done <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        fill_write[bank] <= take && fill_target == BANK_BITS'(bank);
      end
      fill_last <= take_last;
      fill_line_done <= fill_last;
    end
  end

  saft_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_address <= fill_count;
    fill_data <= ain_data;
  end

  // Decode the row map ahead of the line's first request
  always_ff @(posedge clk) begin
    if (rst) begin
      row_select <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int row = 0; row < ROWS; row++) begin
          row_select[bank][row] <= bank_row[bank] == ROW_BITS'(row);
        end
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [PORTS-1:0] read_valid;
    logic [PORTS-1:0][ADDR_BITS-1:0] read_address;
    logic [PORTS-1:0] read_issued;
    logic [PORTS-1:0][31:0] macro_data;
    logic port0_enable;
    logic [ADDR_BITS-1:0] port0_address;

    // Select the row that reads this bank
    always_comb begin
      read_valid = '0;
      read_address = '0;
      for (int row = 0; row < ROWS; row++) begin
        for (int port = 0; port < PORTS; port++) begin
          read_valid[port] = read_valid[port] | (port_req[row][port] & row_select[bank][row]);
          read_address[port] = read_address[port] | (port_addr[row][port] & {ADDR_BITS{row_select[bank][row]}});
        end
      end
    end

    // Give the fill write port 0
    assign port0_enable = fill_write[bank] || read_valid[0];
    assign port0_address = fill_write[bank] ? fill_address : read_address[0];

    saft_sram_512x32 u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .p0_enable (port0_enable),
      .p0_write  (fill_write[bank]),
      .p0_addr   (port0_address),
      .p0_wdata  (fill_data),
      .p0_rdata  (macro_data[0]),
      .p1_enable (read_valid[1]),
      .p1_addr   (read_address[1]),
      .p1_rdata  (macro_data[1])
    );

    // Note the reads that the macro took at this edge
    always_ff @(posedge clk) begin
      if (rst) begin
        read_issued <= '0;
      end else begin
        read_issued[0] <= read_valid[0] && !fill_write[bank];
        read_issued[1] <= read_valid[1];
      end
    end

    // The filling bank never serves a row
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(fill_write[bank] && read_valid[0]))
          else $error("bank %0d read while it fills", bank);
      end
    end

    // Register the read data straight from the macro
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      logic read_clk;
      logic [31:0] read_data;

      saft_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_issued[port]),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
      );

      always_ff @(posedge read_clk) begin
        read_data <= macro_data[port];
      end

      assign rd_data[bank][port] = read_data;
    end
  end

endmodule
