# Hohhot-SAFT engine

The SAFT engine is the synthetic aperture focusing block of an immersion ultrasonic C-scan SoC. It
reconstructs a volume from A-scans replayed from DRAM: for every raster position and depth it sums
29 interpolated samples from the positions inside a disk of radius three, weights them by distance
class, and streams out voxels with each column's peak. It is one flat level, `saft`, on sky130hd at
82 MHz, with about 39,000 standard cells, eight 512x32 line-bank SRAMs and two 256x32 delay-table
SRAMs.

![Placed layout](doc/images/placed.png)

The layout is placed, not routed. **The block is not signed off.**

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 12.2 ns | placed worst setup slack +0.32 ns at ss with derates, ideal clocks | placed_trial, 4b7252e |
| Clock `clk_reg` | 40 ns | placed worst setup slack +17.50 ns; crossings +2.59 ns against their 12.2 ns bound | placed_trial, 4b7252e |
| Output line time | ≤ 2,400 cycles | 2,060 (workload, STEP 1.0), 2,139 (slope 1.25) | testbench runs workload, slope125 |
| Cells | about 36,000 (ceiling 72,000) | 38,991 synthesized | trial_synthesis, 24d188b |
| Start utilization | 46% | 46.02% | placed_trial |
| Aspect ratio | 1.6:1 | 1.601:1 (core 3,274.28 x 2,045.44 µm) | placed_trial |
| Coverage | 90% lines and branches | 99.7% lines, 99.6% branches | signoff coverage, 6f1c3d7 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | signoff mutants, 6f1c3d7 |
| Gate-level simulation | every run, synthesized and final netlists | 24 of 24 | signoff gatesim, 6f1c3d7 |
| Scan shift | every chain | 16 chains pass (716 or 717 flops, 87 on clk_reg) | make scan-shift, c45a31a |
| Four-state reset | no unknown control output | 0 unknown of 5,298 values, RTL and netlist | make reset-sim, 24d188b |
| Hold, both modes | ≥ 0 at ss and ff | not run yet (needs the clock tree) | |
| Max transition | 1.0 ns data, 0.5 ns clock | not run yet | |
| Clock insertion and skew | ≤ 3.5 ns, ≤ 0.6 ns | not run yet | |
| Clock trunks | met3/met4, double width and spacing | not run yet | |
| Static IR drop | 3% per rail | not run yet | |
| DRC, LVS | clean | not run yet | |

Runs are recorded in [runs/](runs/). Figures that rest on the SRAMs' typical-only timing view are
estimates.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, formats, registers, resets and throughput, as you see
  them at the block's boundary.
- [doc/plan.rst](doc/plan.rst): the implementation plan, with the floorplan, clocking and power.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each.
- [doc/verification.rst](doc/verification.rst): the test plan and the testbench.
- [doc/integration.rst](doc/integration.rst): notes for chip integration and the hand-off views.

## Building

You need the installed sky130A kit (`PDK_ROOT`), OpenROAD-flow-scripts (`FLOW_HOME`), Python 3,
Verilator, and the team's synthesis, layout, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) names with their versions and steps. Sign-off needs the
installed `signoff` command: only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The model's own tests, the cases against the model, and `signoff run --only lock,design,bench,coverage,mutants`. This is the test command of CI. |
| `make place` | Synthesis, floorplan, macros, pins, power grid, scan swap and placement, each stage saved in `build/flow`. |
| `make ci-flow` | `place`, the equivalence check of the placed netlist, `signoff run --early` on the placed DEF and the floorplan check. |
| `make check-floorplan-bad` | Runs the floorplan check on a DEF with a moved pin, which it must fail. |
| `make picture` | The picture of the placed layout. |

`build/` holds every result and is not kept in git. Link it to a cache folder if you want results
to survive a fresh checkout.
