# Hohhot-SAFT engine

The SAFT engine is the synthetic aperture focusing block of an immersion ultrasonic C-scan SoC. It
reconstructs a volume from A-scans replayed from DRAM: for every raster position and depth it sums
29 interpolated samples from the positions inside a disk of radius three, weights them by distance
class, and streams out voxels with each column's peak. It is one flat level, `saft`, on sky130hd at
82 MHz, with about 39,000 standard cells, eight 512x32 line-bank SRAMs and two 256x32 delay-table
SRAMs.

![Routed layout](doc/images/routed.png)

The block is routed and the sign-off command passes every check on it, but **the block is not
signed off**: the project's own clock report misses the insertion-delay and skew limits at the
slow corner (see `signoff/pending`). RTL freeze is declared below.

## Targets and results

Figures from the whole sign-off run `signoff_final_whole` (`make signoff`, 28 checks passed and
crossings open, then passed alone after the fix in commit "Drop the shift-mode crossing entry")
unless another run is named. Timing is on extracted parasitics with 5% OCV and, at ss, the 1.092
late derate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `func` and `shift` | ≥ 0 at ss | +0.321 ns (func, ss), +3.74 ns (shift, ss) | signoff_final_whole |
| Hold, both modes | ≥ 0 at ss and ff | +0.092 ns worst | signoff_final_whole |
| Output line time | ≤ 2,400 cycles | 2,060 (workload, STEP 1.0), 2,139 (slope 1.25) | testbench runs workload, slope125 |
| Clock insertion, `clk_core` | ≤ 3.5 ns | **5.87 ns** at ss with aging, 3.05 ns typical, 1.98 ns ff | make clock-report, signoff_final_whole |
| Clock skew, `clk_core` | ≤ 0.6 ns | **0.74 ns** at ss with aging, 0.37 ns typical, 0.23 ns ff | make clock-report, signoff_final_whole |
| Clock trunks | met3/met4, double width and spacing | 1,124 trunk nets, none off the rule, with pin access at most 1.98 um out of its pin (allowance 2.5 um) | make trunk-report, signoff_final_whole, handoff_views |
| Max transition | 1.0 ns data, 0.5 ns clock | met (electrical 19 of 19) | signoff_final_whole |
| Static IR drop | 3% per rail | 1.60% (28.7 mV) at 164 mW | signoff_final_whole |
| DRC, LVS, antennas | clean | clean | signoff_final_whole |
| Cells | about 36,000 (ceiling 72,000) | 38,991 synthesized | trial_synthesis, 24d188b |
| Start utilization | 46% | 46.02% | placed_trial |
| Outline | 1.6:1 | die 3,309.24 x 2,067.20 µm, core 3,274.28 x 2,045.44 µm | placed_trial |
| Coverage | 90% lines and branches | 99.7% lines, 99.6% branches | signoff_closure, 1c75b06 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20, four survivors with their reasons in the verification document | signoff_closure, 1c75b06 |
| Gate-level simulation | every run, synthesized and final netlists | 24 of 24 | signoff_final_whole |
| Scan shift | every chain | 16 chains pass (716 or 717 flops, 87 on clk_reg) | make scan-shift, signoff_final_whole |
| Four-state reset | no unknown control output | 0 unknown of 5,298 values, RTL and netlist | make reset-sim, signoff_final_whole |

SRAM timing rests on the macros' typical-only view, scaled to the corners by the kit's cell
ratios, so every figure through an SRAM is an estimate.

## RTL freeze

The RTL is frozen at the commit that declares this section ("Declare RTL freeze"). The frozen
netlist has 38,991 cells with 424,166 µm² of cell area, and the ten macros take 2,657,733 µm².
At 46% start utilization and 1.6:1 they give a core of 3,274.28 x 2,045.44 µm and a die of
3,309.24 x 2,067.20 µm (6,840,861 µm²), which the floorplan now keeps whatever the netlist.
Later RTL changes need a reason from a report, a review or a failing test.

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
| `make test` | The model's own tests, the cases against the model, the register file testbench with its run on a faulty copy (`make test-regs`, `make test-regs-bad`), and `signoff run --only lock,design,bench,coverage,mutants`. This is the test command of CI. |
| `make place` | Synthesis, floorplan, macros, pins, power grid, scan swap and placement, each stage saved in `build/flow`. |
| `make ci-flow` | `place`, the equivalence check of the placed netlist, `signoff run --early` on the placed DEF and the floorplan check. |
| `make check-floorplan-bad` | Runs the floorplan check on a DEF with a moved pin, which it must fail. |
| `make picture` | The picture of the placed layout. |
| `make views` | The hand-off views in `build/views`: GDS, LEF, Liberty at the slow, typical and fast corners, the sign-off and synthesized netlists, SPEF and SDC, as [doc/integration.rst](doc/integration.rst) describes. |
| `make check-views` | Reads every view back: the LEF and Liberty in a fresh router session, both netlists linked with the kit's cells, each SPEF and SDC on the sign-off netlist, and the GDS. `make check-views-bad` must fail on a LEF without a pin and on a cut SPEF. |
| `make check-derate` | Holds the SRAM corner ratios of `constraints/derate.tcl` to the installed kit. `make check-derate-bad` must fail on a copy with a changed ratio. |
| `make signoff` | The flow to GDS, the hand-off views, the whole sign-off and the project's own checks: floorplan, clock report, trunk report, scan shift, reset simulation, view read-back and SRAM ratios. |

`build/` holds every result and is not kept in git. Link it to a cache folder if you want results
to survive a fresh checkout.
