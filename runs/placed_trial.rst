Placed trial at 46% start utilization
=====================================

The first full-size run of the flow through detailed placement, on the netlist of commit 4b7252e
(38,954 cells). Timing is at the slow corner (ss_100C_1v60) with the derate and transition
set-up scripts, 0.4 ns setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 3,274.28 x 2,045.44 um (1.601:1)
   * - Start utilization (synthesized cells and macros over the core)
     - 46.02%
   * - Placed utilization (with taps, scan flops and repair buffers)
     - 49.0%
   * - Worst setup slack
     - +0.32 ns (WNS 0, TNS 0)

The worst paths, from the placement timing report::

  u_output.count[4]$_DFF_P_/D            11.33   11.01    0.32 (MET)
  u_class_sum.group_sum[83]$_DFF_P_/D    11.40   10.64    0.76 (MET)
  u_class_sum.product[173]$_DFF_P_/D     11.29   10.42    0.87 (MET)
  u_delay_gen.onaxis[22]$_DFF_P_/D       11.31   10.32    0.98 (MET)

The first is the voxel port's ``vox_ready`` input, which has 5.5 ns of the cycle outside the
block, into the output FIFO's count. The rest are the weight products of the class sum and the
on-axis accumulator. The register-port crossings have at least 2.59 ns against their 12.2 ns
bound.

The placed timing meets the target of the trial netlist (WNS no worse than −0.6 ns) without
any RTL change, so the outline stays provisional at these figures until RTL freeze. Hold is not
judged before the clock tree, and the SRAM timing rests on the typical-only view, so SRAM figures
are estimates.
