// Peak enable of release 1.4 on the release 1.3 layout
// Every port names the layout nets that it connects to, lowest bit first. An output drives the
// pins given, or every load of the layout net given, which it then replaces. The structure takes
// the place of the cut cone of the endpoint that it covers.
// covers u_output.u_gate_peak.u_cell GATE
module peak_structure (
  input  [15:0] voxel,          // nets net12382 net12389 net12390 net12391 net12392 net12393 net12394 net12395 net12396 net12397 net12383 net12384 net12385 net12386 net12387 net12388
  input         peak_0,         // nets u_output.peak_magnitude[0]
  input         peak_15,        // nets u_output.peak_magnitude[15]
  output        peak_above_0,   // pins eco_108 C
  output        magnitude_15_n, // loads eco_net_262
  output        peak_above_15   // pins eco_123 C1
);

  // First term of the ripple: the peak bit above the magnitude bit, so that a tie passes
  // The peak flop is an X1 cell on a long net, so its inverter is taken as a repeater at the
  // flop.
  wire peak_0_n;

  sky130_fd_sc_hd__inv_2  u_repeat_peak_0 (.A(peak_0), .Y(peak_0_n));
  sky130_fd_sc_hd__nor2_4 u_peak_above_0 (.A(peak_0_n), .B(voxel[0]), .Y(peak_above_0));

  // Magnitude bit 15 from a tree of the voxel bits, in place of the 1.1 carry chain
  // Only -32768 sets it: the sign with every lower bit clear.
  wire       sign_n;
  wire [6:0] none_pair;
  wire       sign_only_14;
  wire [3:0] any_quad;
  wire [1:0] none_half;

  sky130_fd_sc_hd__inv_2 u_sign_n (.A(voxel[15]), .Y(sign_n));
  for (genvar i = 0; i < 7; i++) begin : g_pair
    sky130_fd_sc_hd__nor2_4 u_none (.A(voxel[2*i]), .B(voxel[2*i+1]), .Y(none_pair[i]));
  end
  sky130_fd_sc_hd__nor2_4 u_sign_only_14 (.A(voxel[14]), .B(sign_n), .Y(sign_only_14));
  sky130_fd_sc_hd__nand2_2 u_any_0 (.A(none_pair[0]), .B(none_pair[1]), .Y(any_quad[0]));
  sky130_fd_sc_hd__nand2_2 u_any_1 (.A(none_pair[2]), .B(none_pair[3]), .Y(any_quad[1]));
  sky130_fd_sc_hd__nand2_2 u_any_2 (.A(none_pair[4]), .B(none_pair[5]), .Y(any_quad[2]));
  sky130_fd_sc_hd__nand2_2 u_any_3 (.A(none_pair[6]), .B(sign_only_14), .Y(any_quad[3]));
  sky130_fd_sc_hd__nor2_4  u_none_low (.A(any_quad[0]), .B(any_quad[1]), .Y(none_half[0]));
  sky130_fd_sc_hd__nor2_4  u_none_high (.A(any_quad[2]), .B(any_quad[3]), .Y(none_half[1]));
  sky130_fd_sc_hd__nand2_2 u_magnitude_15_n (.A(none_half[0]), .B(none_half[1]), .Y(magnitude_15_n));

  // Top term: the peak's top bit stops the lower compare only while the magnitude's is clear
  wire peak_above_15_n;

  sky130_fd_sc_hd__nand2_2 u_peak_above_15_n (.A(peak_15), .B(magnitude_15_n), .Y(peak_above_15_n));
  sky130_fd_sc_hd__inv_2   u_peak_above_15 (.A(peak_above_15_n), .Y(peak_above_15));

endmodule
