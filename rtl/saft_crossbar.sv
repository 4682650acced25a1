// Bank to row crossbar

module saft_crossbar
  import saft_pkg::*;
#(
  parameter int SLOT_BITS = 1,
  parameter int TAG_BITS = ROW_INDEX_BITS + SLOT_BITS
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic clear,
  input  logic [ROWS-1:0][BANK_BITS-1:0] row_bank,
  input  logic [ROWS-1:0][PORTS-1:0] grant_valid,
  input  logic [ROWS-1:0][PORTS-1:0][TAG_BITS-1:0] grant_tag,
  input  logic [BANKS-1:0][PORTS-1:0][31:0] rd_data,
  output logic [ROWS-1:0][PORTS-1:0] arrive_valid,
  output logic [ROWS-1:0][PORTS-1:0][TAG_BITS-1:0] arrive_tag,
  output logic [ROWS-1:0][PORTS-1:0][31:0] arrive_data
);

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    localparam int COUNT = row_streams(row);
    localparam int INDEX_USED = (COUNT > 1) ? $clog2(COUNT) : 1;

    for (genvar port = 0; port < PORTS; port++) begin : g_port
      // A row of one stream never uses port 1
      if (port == 0 || COUNT > 1) begin : g_carry
        logic address_valid;
        logic read_valid;
        logic valid;
        logic [SLOT_BITS-1:0] address_slot;
        logic [SLOT_BITS-1:0] read_slot;
        logic [SLOT_BITS-1:0] slot;
        logic [INDEX_USED-1:0] index;
        logic [31:0] selected;
        logic [31:0] data;
        logic data_clk;

        // Carry each grant's tag beside the macro and its read register
        always_ff @(posedge clk) begin
          if (rst || clear) begin
            address_valid <= 1'b0;
            read_valid <= 1'b0;
            valid <= 1'b0;
            address_slot <= '0;
            read_slot <= '0;
            slot <= '0;
          end else begin
            address_valid <= grant_valid[row][port];
            read_valid <= address_valid;
            valid <= read_valid;
            address_slot <= grant_tag[row][port][SLOT_BITS-1:0];
            read_slot <= address_slot;
            slot <= read_slot;
          end
        end

        // Carry the stream index only where the row has several streams
        if (COUNT > 1) begin : g_index
          logic [INDEX_USED-1:0] address_index;
          logic [INDEX_USED-1:0] read_index;

          always_ff @(posedge clk) begin
            if (rst || clear) begin
              address_index <= '0;
              read_index <= '0;
              index <= '0;
            end else begin
              address_index <= grant_tag[row][port][SLOT_BITS +: INDEX_USED];
              read_index <= address_index;
              index <= read_index;
            end
          end
        end else begin : g_first
          assign index = '0;
        end

        // Select the bank that serves the row
        always_comb begin
          selected = '0;
          for (int bank = 0; bank < BANKS; bank++) begin
            if (row_bank[row] == BANK_BITS'(bank)) begin
              selected = rd_data[bank][port];
            end
          end
        end

        // Register the word when a tag comes with it
        saft_clock_gate u_data_gate (
          .clk         (clk),
          .enable      (read_valid),
          .test_enable (scan_en),
          .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
          data <= selected;
        end

        assign arrive_valid[row][port] = valid;
        assign arrive_tag[row][port] = {ROW_INDEX_BITS'(index), slot};
        assign arrive_data[row][port] = data;
      end else begin : g_idle
        assign arrive_valid[row][port] = 1'b0;
        assign arrive_tag[row][port] = '0;
        assign arrive_data[row][port] = '0;
      end
    end
  end

endmodule
