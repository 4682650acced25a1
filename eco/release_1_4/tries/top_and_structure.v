// Peak enable on the release 1.3 layout, try 1: the top term on the layout's carry
// Every port names the layout nets that it connects to, lowest bit first. An output drives the
// pins given. The structure takes the place of the cut cone of the endpoint that it covers.
// covers u_output.u_gate_peak.u_cell GATE
module peak_structure (
  input  peak_0,             // nets u_output.peak_magnitude[0]
  input  voxel_0,            // nets net12382
  input  peak_15,            // nets u_output.peak_magnitude[15]
  input  magnitude_15_n,     // nets eco_net_262
  output peak_above_0,       // pins eco_108 C
  output peak_above_15       // pins eco_123 C1
);

  // First term of the ripple: the peak bit above the magnitude bit, so that a tie passes
  wire peak_0_n;

  sky130_fd_sc_hd__inv_2  u_peak_0_n (.A(peak_0), .Y(peak_0_n));
  sky130_fd_sc_hd__nor2_4 u_peak_above_0 (.A(peak_0_n), .B(voxel_0), .Y(peak_above_0));

  // Top term: the peak's top bit stops the lower compare only while the magnitude's is clear
  wire peak_above_15_n;

  sky130_fd_sc_hd__nand2_2 u_peak_above_15_n (.A(peak_15), .B(magnitude_15_n), .Y(peak_above_15_n));
  sky130_fd_sc_hd__inv_2   u_peak_above_15 (.A(peak_above_15_n), .Y(peak_above_15));

endmodule
