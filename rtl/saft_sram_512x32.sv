// Line bank macro wrapper

module saft_sram_512x32 (
  input  logic clk,
  input  logic test_mode,
  input  logic p0_enable,
  input  logic p0_write,
  input  logic [8:0] p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic p1_enable,
  input  logic [8:0] p1_addr,
  output logic [31:0] p1_rdata
);

  logic p0_select_n;
  logic p0_write_n;
  logic p1_select_n;

  // Hold both chip selects off in test mode
  assign p0_select_n = !(p0_enable && !test_mode);
  assign p1_select_n = !(p1_enable && !test_mode);

  // Qualify the write with the enable
  assign p0_write_n = !(p0_write && p0_enable);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (p0_select_n),
    .web0   (p0_write_n),
    .wmask0 (4'hF),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk),
    .csb1   (p1_select_n),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
