// DONE of saft_r2 release 1.1 on its release 1.0 layout
// Every port names the layout nets that it connects to. An output drives the pins given. The
// structure takes the place of the cut cone of the endpoint that it covers.
// covers u_regs.done_flag$_DFF_P_ D
module done_structure (
  input  volume_end, // nets _15059_
  output done_set    // pins _27934_ B1
);

  // Set DONE from the next state of the removed volume_done register, which is low in reset
  // The DONE flag's own gate still clears it in reset, and the two cells stand 6 um apart.
  assign done_set = volume_end;

endmodule
