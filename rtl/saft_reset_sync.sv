// Reset synchronizer

module saft_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_out,
  output logic rst_port
);

  // The stages have no reset of their own, because the pin must act only at clock edges.
  logic [STAGES-1:0] stage;
  logic              port_stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_pin};
  end

  // Copy the last stage for the ports
  // The ports' valid and ready flags are gated by this copy, which keeps them off the long
  // reset tree.
  always_ff @(posedge clk) begin
    port_stage <= stage[STAGES-2];
  end

  assign rst_out = !stage[STAGES-1];
  assign rst_port = !port_stage;

endmodule
