// Peak enable of release 1.3 on the release 1.2 layout
// Every port names the layout nets that it connects to, lowest bit first. An output drives the
// pins given, or every load of the layout net given, which it then replaces. The structure takes
// the place of the cut cone of the endpoint that it covers.
// covers u_output.u_gate_peak.u_cell GATE
module peak_structure (
  input  [15:0] voxel,          // nets net12382 net12389 net12390 net12391 net12392 net12393 net12394 net12395 net12396 net12397 net12383 net12384 net12385 net12386 net12387 net12388
  input  [15:0] peak,           // nets u_output.peak_magnitude[0] u_output.peak_magnitude[1] u_output.peak_magnitude[2] u_output.peak_magnitude[3] u_output.peak_magnitude[4] u_output.peak_magnitude[5] u_output.peak_magnitude[6] u_output.peak_magnitude[7] u_output.peak_magnitude[8] u_output.peak_magnitude[9] u_output.peak_magnitude[10] u_output.peak_magnitude[11] u_output.peak_magnitude[12] u_output.peak_magnitude[13] u_output.peak_magnitude[14] u_output.peak_magnitude[15]
  input  [14:1] magnitude_n,    // nets eco_net_10 eco_net_7 eco_net_5 eco_net_15 eco_net_18 net12437 eco_net_24 eco_net_25 eco_net_27 net12446 eco_net_32 eco_net_33 eco_net_38 eco_net_40
  input         in_gate,        // nets eco_net_69
  input         keep_other,     // nets eco_net_90
  output        keep_other_tie, // pins eco_151 A2
  output        carry_4,        // loads eco_net_274
  output        carry_6,        // loads eco_net_275
  output        carry_8,        // loads eco_net_276
  output        no_carry_10,    // loads eco_net_277
  output        carry_11,       // loads eco_net_279
  output        carry_13,       // loads eco_net_280
  output        carry_15        // loads eco_net_262
);

  // Carries of the magnitude's negation as trees, in place of the 1.1 chain on the late path
  wire [4:0] none_pair;
  wire       any_4_7;
  wire       none_4;
  wire       none_4_7;
  wire       none_8;
  wire       any_8_9;
  wire       voxel_10_n;
  wire       none_10_11;
  wire       none_12_13;
  wire       any_10_11;
  wire       none_10_12;
  wire       any_10_13;
  wire       none_10_14;
  wire       none_10_14_sign;
  wire       none_10_14_sign_n;

  for (genvar i = 0; i < 5; i++) begin : g_pair
    sky130_fd_sc_hd__nor2_4 u_none (.A(voxel[2*i]), .B(voxel[2*i+1]), .Y(none_pair[i]));
  end
  sky130_fd_sc_hd__nand2_2 u_carry_4 (.A(none_pair[0]), .B(none_pair[1]), .Y(carry_4));
  sky130_fd_sc_hd__inv_2   u_none_4 (.A(carry_4), .Y(none_4));
  sky130_fd_sc_hd__nand2_2 u_carry_6 (.A(none_4), .B(none_pair[2]), .Y(carry_6));
  sky130_fd_sc_hd__nand2_2 u_any_4_7 (.A(none_pair[2]), .B(none_pair[3]), .Y(any_4_7));
  sky130_fd_sc_hd__nor2_4  u_none_8 (.A(carry_4), .B(any_4_7), .Y(none_8));
  sky130_fd_sc_hd__inv_2   u_carry_8 (.A(none_8), .Y(carry_8));
  sky130_fd_sc_hd__inv_2   u_any_8_9 (.A(none_pair[4]), .Y(any_8_9));
  sky130_fd_sc_hd__nor2_4  u_no_carry_10 (.A(carry_8), .B(any_8_9), .Y(no_carry_10));
  sky130_fd_sc_hd__inv_2   u_voxel_10_n (.A(voxel[10]), .Y(voxel_10_n));
  sky130_fd_sc_hd__nand2_2 u_carry_11 (.A(no_carry_10), .B(voxel_10_n), .Y(carry_11));
  sky130_fd_sc_hd__nor2_4  u_none_10_11 (.A(voxel[10]), .B(voxel[11]), .Y(none_10_11));
  sky130_fd_sc_hd__nor2_4  u_none_12_13 (.A(voxel[12]), .B(voxel[13]), .Y(none_12_13));
  sky130_fd_sc_hd__inv_2   u_any_10_11 (.A(none_10_11), .Y(any_10_11));
  sky130_fd_sc_hd__nor2_4  u_none_10_12 (.A(any_10_11), .B(voxel[12]), .Y(none_10_12));
  sky130_fd_sc_hd__nand2_2 u_carry_13 (.A(no_carry_10), .B(none_10_12), .Y(carry_13));
  sky130_fd_sc_hd__nand2_2 u_any_10_13 (.A(none_10_11), .B(none_12_13), .Y(any_10_13));
  sky130_fd_sc_hd__nor2_4  u_none_10_14 (.A(any_10_13), .B(voxel[14]), .Y(none_10_14));
  sky130_fd_sc_hd__nand2_2 u_none_10_14_sign (.A(none_10_14), .B(voxel[15]), .Y(none_10_14_sign));
  sky130_fd_sc_hd__inv_2   u_none_10_14_sign_inv (.A(none_10_14_sign), .Y(none_10_14_sign_n));
  sky130_fd_sc_hd__nand2_2 u_carry_15 (.A(no_carry_10), .B(none_10_14_sign_n), .Y(carry_15));

  // Magnitude equal to the peak, bit by bit from the layout's magnitude nets
  // The layout has the complement of magnitude bits 1 to 14, bit 0 is the voxel's, and bit 15 is
  // set only by -32768, which is when carry_15 is low. The trees above make these nets early.
  // Their drivers and the peak flops cannot drive to the XOR spares, so each first meets a
  // repeater at its own net, of whatever type the nearest clusters hold. Both repeaters of a bit
  // invert or neither does, so the XOR keeps its sense. Bit 15 compares carry_15, the complement
  // of the magnitude bit, and so takes an XNOR.
  wire [14:1] magnitude_n_copy;
  wire [15:0] peak_copy;
  wire [15:0] match;

  sky130_fd_sc_hd__nor2_4        u_repeat_peak_0 (.A(peak[0]), .B(peak[0]), .Y(peak_copy[0]));
  sky130_fd_sc_hd__xor2_2        u_match_0 (.A(voxel[0]), .B(peak_copy[0]), .X(match[0]));
  sky130_fd_sc_hd__buf_8         u_repeat_magnitude_1 (.A(magnitude_n[1]), .X(magnitude_n_copy[1]));
  sky130_fd_sc_hd__buf_8         u_repeat_peak_1 (.A(peak[1]), .X(peak_copy[1]));
  sky130_fd_sc_hd__xor2_2        u_match_1 (.A(magnitude_n_copy[1]), .B(peak_copy[1]), .X(match[1]));
  sky130_fd_sc_hd__buf_8         u_repeat_magnitude_2 (.A(magnitude_n[2]), .X(magnitude_n_copy[2]));
  sky130_fd_sc_hd__buf_8         u_repeat_peak_2 (.A(peak[2]), .X(peak_copy[2]));
  sky130_fd_sc_hd__xor2_2        u_match_2 (.A(magnitude_n_copy[2]), .B(peak_copy[2]), .X(match[2]));
  sky130_fd_sc_hd__nand2_2       u_repeat_magnitude_3 (.A(magnitude_n[3]), .B(magnitude_n[3]), .Y(magnitude_n_copy[3]));
  sky130_fd_sc_hd__nand2_2       u_repeat_peak_3 (.A(peak[3]), .B(peak[3]), .Y(peak_copy[3]));
  sky130_fd_sc_hd__xor2_2        u_match_3 (.A(magnitude_n_copy[3]), .B(peak_copy[3]), .X(match[3]));
  sky130_fd_sc_hd__nand2_2       u_repeat_magnitude_4 (.A(magnitude_n[4]), .B(magnitude_n[4]), .Y(magnitude_n_copy[4]));
  sky130_fd_sc_hd__nand2_2       u_repeat_peak_4 (.A(peak[4]), .B(peak[4]), .Y(peak_copy[4]));
  sky130_fd_sc_hd__xor2_2        u_match_4 (.A(magnitude_n_copy[4]), .B(peak_copy[4]), .X(match[4]));
  sky130_fd_sc_hd__mux2_2        u_repeat_magnitude_5 (.S(magnitude_n[5]), .A0(magnitude_n[5]), .A1(magnitude_n[5]), .X(magnitude_n_copy[5]));
  sky130_fd_sc_hd__mux2_2        u_repeat_peak_5 (.S(peak[5]), .A0(peak[5]), .A1(peak[5]), .X(peak_copy[5]));
  sky130_fd_sc_hd__xor2_2        u_match_5 (.A(magnitude_n_copy[5]), .B(peak_copy[5]), .X(match[5]));
  sky130_fd_sc_hd__mux2_2        u_repeat_magnitude_6 (.S(magnitude_n[6]), .A0(magnitude_n[6]), .A1(magnitude_n[6]), .X(magnitude_n_copy[6]));
  sky130_fd_sc_hd__mux2_2        u_repeat_peak_6 (.S(peak[6]), .A0(peak[6]), .A1(peak[6]), .X(peak_copy[6]));
  sky130_fd_sc_hd__xor2_2        u_match_6 (.A(magnitude_n_copy[6]), .B(peak_copy[6]), .X(match[6]));
  sky130_fd_sc_hd__inv_2         u_repeat_magnitude_7 (.A(magnitude_n[7]), .Y(magnitude_n_copy[7]));
  sky130_fd_sc_hd__inv_2         u_repeat_peak_7 (.A(peak[7]), .Y(peak_copy[7]));
  sky130_fd_sc_hd__xor2_2        u_match_7 (.A(magnitude_n_copy[7]), .B(peak_copy[7]), .X(match[7]));
  sky130_fd_sc_hd__inv_2         u_repeat_magnitude_8 (.A(magnitude_n[8]), .Y(magnitude_n_copy[8]));
  sky130_fd_sc_hd__inv_2         u_repeat_peak_8 (.A(peak[8]), .Y(peak_copy[8]));
  sky130_fd_sc_hd__xor2_2        u_match_8 (.A(magnitude_n_copy[8]), .B(peak_copy[8]), .X(match[8]));
  sky130_fd_sc_hd__inv_2         u_repeat_magnitude_9 (.A(magnitude_n[9]), .Y(magnitude_n_copy[9]));
  sky130_fd_sc_hd__inv_2         u_repeat_peak_9 (.A(peak[9]), .Y(peak_copy[9]));
  sky130_fd_sc_hd__xor2_2        u_match_9 (.A(magnitude_n_copy[9]), .B(peak_copy[9]), .X(match[9]));
  sky130_fd_sc_hd__inv_2         u_repeat_magnitude_10 (.A(magnitude_n[10]), .Y(magnitude_n_copy[10]));
  sky130_fd_sc_hd__inv_2         u_repeat_peak_10 (.A(peak[10]), .Y(peak_copy[10]));
  sky130_fd_sc_hd__xor2_2        u_match_10 (.A(magnitude_n_copy[10]), .B(peak_copy[10]), .X(match[10]));
  sky130_fd_sc_hd__o21ai_2       u_repeat_magnitude_11 (.A1(magnitude_n[11]), .A2(magnitude_n[11]), .B1(magnitude_n[11]), .Y(magnitude_n_copy[11]));
  sky130_fd_sc_hd__o21ai_2       u_repeat_peak_11 (.A1(peak[11]), .A2(peak[11]), .B1(peak[11]), .Y(peak_copy[11]));
  sky130_fd_sc_hd__xor2_2        u_match_11 (.A(magnitude_n_copy[11]), .B(peak_copy[11]), .X(match[11]));
  sky130_fd_sc_hd__o21ai_2       u_repeat_magnitude_12 (.A1(magnitude_n[12]), .A2(magnitude_n[12]), .B1(magnitude_n[12]), .Y(magnitude_n_copy[12]));
  sky130_fd_sc_hd__o21ai_2       u_repeat_peak_12 (.A1(peak[12]), .A2(peak[12]), .B1(peak[12]), .Y(peak_copy[12]));
  sky130_fd_sc_hd__xor2_2        u_match_12 (.A(magnitude_n_copy[12]), .B(peak_copy[12]), .X(match[12]));
  sky130_fd_sc_hd__a21oi_2       u_repeat_magnitude_13 (.A1(magnitude_n[13]), .A2(magnitude_n[13]), .B1(magnitude_n[13]), .Y(magnitude_n_copy[13]));
  sky130_fd_sc_hd__a21oi_2       u_repeat_peak_13 (.A1(peak[13]), .A2(peak[13]), .B1(peak[13]), .Y(peak_copy[13]));
  sky130_fd_sc_hd__xor2_2        u_match_13 (.A(magnitude_n_copy[13]), .B(peak_copy[13]), .X(match[13]));
  sky130_fd_sc_hd__a21oi_2       u_repeat_magnitude_14 (.A1(magnitude_n[14]), .A2(magnitude_n[14]), .B1(magnitude_n[14]), .Y(magnitude_n_copy[14]));
  sky130_fd_sc_hd__nor2_4        u_repeat_peak_14 (.A(peak[14]), .B(peak[14]), .Y(peak_copy[14]));
  sky130_fd_sc_hd__xor2_2        u_match_14 (.A(magnitude_n_copy[14]), .B(peak_copy[14]), .X(match[14]));
  sky130_fd_sc_hd__nor2_4        u_repeat_peak_15 (.A(peak[15]), .B(peak[15]), .Y(peak_copy[15]));
  sky130_fd_sc_hd__xnor2_2       u_match_15 (.A(carry_15), .B(peak_copy[15]), .Y(match[15]));

  // AND of the sixteen matches
  wire [7:0] match_n;
  wire [3:0] match_4;
  wire [1:0] match_8_n;
  wire       equal;

  for (genvar i = 0; i < 8; i++) begin : g_and_2
    sky130_fd_sc_hd__nand2_2 u_and (.A(match[2*i]), .B(match[2*i+1]), .Y(match_n[i]));
  end
  for (genvar i = 0; i < 4; i++) begin : g_and_4
    sky130_fd_sc_hd__nor2_4 u_and (.A(match_n[2*i]), .B(match_n[2*i+1]), .Y(match_4[i]));
  end
  for (genvar i = 0; i < 2; i++) begin : g_and_8
    sky130_fd_sc_hd__nand2_2 u_and (.A(match_4[2*i]), .B(match_4[2*i+1]), .Y(match_8_n[i]));
  end
  sky130_fd_sc_hd__nor2_4 u_equal (.A(match_8_n[0]), .B(match_8_n[1]), .Y(equal));

  // Load also on a tie inside the gate, so that the later depth is kept
  // The peak's clock gate keeps its enable gate, whose early input now also passes a tie, so
  // that the late compare meets no new gate.
  wire keep_other_n;

  sky130_fd_sc_hd__inv_2   u_keep_other_n (.A(keep_other), .Y(keep_other_n));
  sky130_fd_sc_hd__a21oi_2 u_keep_other_tie (.A1(in_gate), .A2(equal), .B1(keep_other_n), .Y(keep_other_tie));

endmodule
