// Clock gate behavioural model

module sky130_fd_sc_hd__sdlclkp_1 (
  output GCLK,
  input SCE,
  input GATE,
  input CLK
);

  reg enable_latch;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
