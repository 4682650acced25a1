Release 1.0
===========

Release 1.0 is commit 3404ba6, tagged ``v1.0``. It was built from a clean clone with an empty
``build/`` in a sibling folder of the working checkout, in two runs on the same build (8 threads):

1. ``make signoff``, which rebuilt synthesis, the layout to GDS, the hand-off views and the
   pictures, ran the whole sign-off and then the project's own checks. It took 22 minutes.
2. ``signoff run signoff/saft.toml --release -j 8``, the release bars, with nothing allowed open.
   It took 21 minutes.

Verdicts
--------

::

  make signoff:
  SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff: check-floorplan passed
  signoff: clock-report passed
  signoff: trunk-report passed
  signoff: scan-shift passed
  signoff: reset-sim passed
  signoff: check-views passed
  signoff: check-derate passed

  signoff run signoff/saft.toml --release:
  SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, faults

The checks not applicable are ``frozen`` (no frozen design is named, since this is not an ECO),
``rebuilt`` (no rebuilt view is listed), ``levels`` (no macro is a hardened block of the project)
and ``faults`` (no fault special to the project is listed). ``lock`` compared the locked limits
and passed. ``record`` found every main figure within 2% of ``runs/signoff.csv``, which the run
``signoff_record`` wrote at commit 9dc6c76 on a build of the same sources.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Release 1.0
   * - Setup, func at ss with the aging derate
     - ≥ 0
     - +0.298 ns
   * - Setup, shift at ss
     - ≥ 0
     - +4.18 ns
   * - Hold, worst of both modes and corners
     - ≥ 0
     - +0.076 ns (ff)
   * - ``clk_core`` insertion and skew, ss with the aging derate
     - 3.5 ns, 0.6 ns
     - 3.349 ns, 0.503 ns
   * - ``clk_core`` insertion and skew, typical and fast
     -
     - 1.832 / 0.290 ns, 1.227 / 0.195 ns
   * - ``clk_reg`` insertion and skew, ss with the aging derate
     - 3.5 ns, 0.6 ns
     - 2.229 ns, 0.141 ns
   * - Register clock-pin transition at typical
     - 150 ps
     - 142 ps worst
   * - Clock trunk nets off met3/met4 or below double width
     - none
     - none of 165
   * - Static IR drop, each rail
     - 3%
     - 1.53% (27.6 mV) at 158.4 mW
   * - DRC, LVS, antennas
     - clean
     - 0 violations, clean, 0 nets
   * - Output line time
     - ≤ 2,400 cycles
     - 2,060 (workload), 2,139 (slope 1.25)
   * - Coverage, lines and branches
     - 90%
     - 99.7%, 99.6%
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 17 of 20
   * - Die area
     - 6,840,000 to 6,842,000 um²
     - 6,840,861 um²
   * - Scan shift
     - every chain
     - 16 of 16 chains
   * - Four-state reset simulation
     - no unknown control output
     - 0 of 5,298 values unknown, RTL and netlist

Report lines
------------

::

  clk_core slow      sinks  10767  insertion 3.349 ns (u_output.g_entry[6].word[24]$_DFF_P_/CLK)  earliest 2.846 ns (u_line_banks.g_bank[1].read_issued[1]$_DFF_P_/CLK)  median 3.165 ns  skew 0.503 ns  ok
  clk_reg  slow      sinks     87  insertion 2.229 ns (u_reg_port.access_wdata[7]$_DFF_P_/CLK)  earliest 2.088 ns (u_reg_port.access_wdata[24]$_DFF_P_/CLK)  median 2.134 ns  skew 0.141 ns  ok
  # trunk nets: 165, every clock net from the clock ports to the last buffer level (levels 0 to 6)
  # pin access: 3710 wire pieces (met1 361, met2 3134, met3 208, met4 7), longest 2.76 um on clock_hub_west_0_3_0, and 5013 vias below met3
  # pin access reaches at most 2.35 um out of the bounding box of a pin of its net, against an allowance of 2.5 um
  # nets off the rule: 0
  setup/func/ss_100C_1v60 | 0.29815 ns (at least 0), u_class_sum.group_sum[30]$_DFF_P_/Q to u_class_sum.product[65]$_DFF_P_/D
  hold/func/ff_n40C_1v95 | 0.076487 ns (at least 0), scan_in[8] to u_line_banks.g_bank[2].read_issued[1]$_DFF_P_/SCD
  slew/func/tt_025C_1v80 | 142.37 ps (at most 150), u_stream_fetch.g_stream[0].u_stream.g_slot[0].word[0]$_DFF_P_/CLK; 0 of 10834 pins over
  drop/VDD | 1.5318 % (at most 3), 27.6 mV at u_line_banks.g_bank[1].u_bank.u_sram (1366.43, 317.07)

Every figure through an SRAM pin rests on the macros' typical-only Liberty view, scaled to the
corners by the kit's cell ratios, and is an estimate. Not run: a chip that places the block, a
comparison of the Liberty views with flat timing, and metal density, which the sign-off's DRC
leaves out. Four mutants survive, each with its reason in the SAFT engine verification document.
