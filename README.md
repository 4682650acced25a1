# Hohhot-SAFT engine

The SAFT engine is the synthetic aperture focusing block of an immersion ultrasonic C-scan SoC. It
reconstructs a volume from A-scans replayed from DRAM: for every raster position and depth it sums
29 interpolated samples from the positions inside a disk of radius three, weights them by distance
class, and streams out voxels with each column's peak inside a programmable depth gate. It is one flat level, `saft`, on sky130hd at
82 MHz, with about 39,000 standard cells, eight 512x32 line-bank SRAMs and two 256x32 delay-table
SRAMs. Its derivative `saft_r2`, the same engine at radius 2 on a smaller die, is signed off as
its release 1.1 and described in section Derivative saft_r2.

![Routed layout of release 1.5](doc/images/routed.png)

Release 1.2 added 2,670 spare cells in 138 clusters, in red, to the base layers of the 1.1 layout,
so that a later fix can change only the metal masks
([cells that the release 1.1 ECO added](doc/images/eco_cells_units.png)):

![Spare clusters of release 1.2](doc/images/spare_clusters.png)

Release 1.3 uses 33 of them, in red below, for the new STALL flag of STATUS, and changes only the
signal metals and vias:

![Spares used by release 1.3](doc/images/metal_1_3_spares.png)

Release 1.4 uses 20 more, in red below, so that a peak tie keeps the larger depth, again in the
signal metals and vias alone:

![Spares used by release 1.4](doc/images/metal_1_4_spares.png)

Release 1.5 uses no spare. It moves one pin in metal, so that DONE is set at the edge that clears
BUSY.

**The block is signed off.** Release 1.5, commit `7cea828`, sets STATUS.DONE at the `clk_core`
edge at which BUSY falls, where releases 1.0 to 1.4 set it one edge later, so that no STATUS read
shows BUSY 0 with DONE 0 at the end of a volume that was not aborted. It is built into the
signed-off 1.4 layout as a metal-only ECO that moves one pin, with no cell added, removed, moved
or resized and no spare used. There `make signoff SIGNOFF_FLAGS=--release` ended in SIGNOFF PASS,
with the release bars, the `[frozen]` comparison against the 1.4 layout judged with its base
layers kept, and every check of the project's own passing, `make metal-check` included
([runs/release_1_5.rst](runs/release_1_5.rst)). Release 1.2 leaves its outer bands far from the
spares (see Open items).

## Releases

| Release | Commit | Content | Run record | Verdict |
|---|---|---|---|---|
| 1.0 | `3404ba6` | the engine, full layout | [runs/release_1_0.rst](runs/release_1_0.rst) | SIGNOFF PASS, `make signoff` and `--release`; again with `make signoff RELEASE=1.0` at `1a3add4`, at `f837430` and at `d35336c` |
| 1.1 | `b406449` | 1.0 plus the GATE register, by ECO on the 1.0 layout | [runs/release_1_1.rst](runs/release_1_1.rst) | SIGNOFF PASS, `make signoff` and `--release`; again with `make signoff RELEASE=1.1` at `1a3add4` and `f837430` |
| 1.2 | `1a3add4` | 1.1 plus 2,670 spare cells in the base layers, no 1.1 cell moved | [runs/release_1_2.rst](runs/release_1_2.rst) | SIGNOFF PASS, `make signoff` and `--release`; again with `make signoff RELEASE=1.2` at `f837430` |
| 1.3 | `f837430` | 1.2 plus STATUS bit 4 STALL, by a metal-only ECO on the 1.2 layout | [runs/release_1_3.rst](runs/release_1_3.rst) | SIGNOFF PASS, `make signoff` and `--release`; again with `make signoff RELEASE=1.3` at `d35336c` |
| 1.4 | `d35336c` | 1.3 with the larger depth on a peak tie, by a metal-only ECO on the 1.3 layout | [runs/release_1_4.rst](runs/release_1_4.rst) | SIGNOFF PASS, `make signoff` and `--release`; again with `make signoff` at `a1189c5` |
| 1.5 | `7cea828` | 1.4 with DONE set at the edge at which BUSY falls, by a metal-only ECO on the 1.4 layout | [runs/release_1_5.rst](runs/release_1_5.rst) | SIGNOFF PASS, `make signoff SIGNOFF_FLAGS=--release` |
| `saft_r2` 1.0 | `a1189c5` | the engine at radius 2 on its own die, with six line banks and one delay table, full layout | [runs/release_r2_1_0.rst](runs/release_r2_1_0.rst) | SIGNOFF PASS, `make r2-signoff SIGNOFF_FLAGS=--release` |
| `saft_r2` 1.1 | `a02d633` | `saft_r2` 1.0 with DONE set at the edge at which BUSY falls, by a metal-only ECO on the 1.0 layout | [runs/release_r2_1_1.rst](runs/release_r2_1_1.rst) | SIGNOFF PASS, `make r2-signoff SIGNOFF_FLAGS=--release` |

A checkout of release 1.5 rebuilds all six layouts from its own files, without git history.
The 1.0 RTL, testbench and flow scripts are kept as they were, and `make finish` rebuilds the 1.0
layout in `build/flow`, byte for byte the one that release 1.0 signed off (the flow runs at a
fixed 8 threads). The 1.1 change lives in `eco/`: the RTL and testbench patches, which make
applies to a copy in `build/eco/src`, and the ECO's scripts, which `make eco-layout` runs on the
1.0 final database into `build/eco/flow`. `make spare-layout` puts the spares into the 1.1 final
database, in `build/spares/flow`, and `make metal-layout` builds the metal-only ECO of 1.3 from the
patches in `eco/release_1_3/` on the 1.2 final database, in `build/metal/flow`, and
`make metal-1.4-layout` that of 1.4 from `eco/release_1_4/` on the 1.3 final database, in
`build/metal_1_4/flow`, and `make metal-1.5-layout` that of 1.5 from `eco/release_1_5/` on the
1.4 final database, in `build/metal_1_5/flow`. `make signoff` signs off release 1.5 with
`signoff/saft.toml`, and `make signoff RELEASE=1.4`, `RELEASE=1.3`, `RELEASE=1.2`, `RELEASE=1.1`
and `RELEASE=1.0` the earlier releases with `signoff/saft_1_4.toml`, `saft_1_3.toml`,
`saft_1_2.toml`, `saft_1_1.toml` and `saft_1_0.toml`. An older release can also
be rebuilt from its own commit with `git checkout` and `make signoff`.

## Derivative saft_r2

`saft_r2` is the same engine at an aperture radius of 2, for instruments that need less area: 13
streams in four distance classes, five aperture rows, six line banks and one delay table, with the
function of release 1.5 (GATE, STALL, the larger depth on a peak tie, DONE at the edge at which
BUSY falls). It has `saft`'s ports,
clocks, modes and scan chains, so the two are pin-compatible, and its own outline with seven SRAMs.
At radius 2 the TABLE1 window and W4 to W6 hold nothing: they read 0, and a write to them has no
effect and sets no flag, busy or not (the interface document, section Derivative saft_r2).

![Routed layout of saft_r2, release 1.1](doc/images/saft_r2_routed.png)

**`saft_r2` is signed off as its release 1.1**, commit `a02d633`. It sets DONE at the edge at which
BUSY falls, as `saft` release 1.5 does, in the release 1.0 layout as a metal-only ECO that moves one
pin and uses no spare. `make r2-signoff SIGNOFF_FLAGS=--release` ran the whole sign-off with the
release bars, the `[frozen]` comparison against the 1.0 layout and the metal-only goals, and it
ended in SIGNOFF PASS, with every own check of the level passing
([runs/release_r2_1_1.rst](runs/release_r2_1_1.rst)). Release 1.0,
commit `a1189c5`, was signed off from a clean clone
([runs/release_r2_1_0.rst](runs/release_r2_1_0.rst)). The hand-off views and the integration
notes for a chip that takes `saft_r2` in place of `saft` are in the integration document, section
Derivative saft_r2.

Both levels are built from one RTL. `make r2-src` patches a copy of the release 1.5 sources in
`build/saft_r2/src` with `saft_r2/rtl.patch` and `saft_r2/tb.patch` and names its top `saft_r2`,
and the radius comes from the define `SAFT_RADIUS=2` that `saft_r2/design.json` gives.
`make r2-same-at-radius-3` proves that copy, without the define, equal to the release 1.5
netlist. The layout runs the scripts of `saft` with the settings of `flow/level_saft_r2.tcl`, and
adds a spare stage between scan stitching and the clock tree. `make r2-1.0-layout` builds the
release 1.0 layout so from the release 1.4 sources in `build/saft_r2_1_0`, and
`make r2-1.1-layout` puts the patch of release 1.1 into it with the metal-only stages of `saft`
and the structure `saft_r2/release_1_1/done_structure.v`, in `build/saft_r2_1_1`. The level's
views, reports, own checks and `signoff/saft_r2.toml` read that layout, against the locked limits
of the level.

**The RTL of `saft_r2` is frozen** at commit `f5b8d0b`, which declares it ("Declare RTL freeze of
saft_r2"), after the first full pass, which called for no RTL change. The frozen netlist has 19,789 standard cells (SRAMs aside) with 224,031 µm² of cell
area, and the seven macros take 1,897,943 µm². At 46% start utilization and 1.6:1 they give a core
of 2,716.76 x 1,697.28 µm and a die of 2,751.72 x 1,719.04 µm (4,730,316.75 µm²), which
`flow/level_saft_r2.tcl` keeps from now on. Later RTL changes need a reason from a report, a review
or a failing test.

| Item | State | Commit and run |
|---|---|---|
| Interface, plan and design review at radius 2 | written; the plan section read by a reviewer with no part in it, F1 to F10 in the design review | the documents, section Derivative saft_r2 |
| Bench at radius 2 | 12 runs with `long_volume` (N = 70), 16 of 16 bench items, `FIGURE line_cycles` 2,059 (workload, 16 lines) and 2,058 (slope 1.25) against 2,400, coverage 99.7% of lines and 99.6% of branches, mutants 28 of 30 and 15 of 20 (full draw) | `r2_release_1_0` at a1189c5 |
| Long volumes | `long_volume` (N = 70) in the bench catches survivor 22 of the focused draw, now 28 of 30 and 18 of 20; N = 1,023 at radius 2 and 3 passes with every word checked, and fails a copy whose row window drops bit 9 | `make test-bench-r2` at efbfd2f, `make test-volume-max` and `test-volume-max-bad` at 46f25a2 |
| W4 probe at both radii (D1), empty windows (D3) | pass, with runs on faulty copies that fail | `make test-probe-r3`, `test-probe-r3-bad`, `test-empty-r2-bad` |
| First full pass | SIGNOFF FAIL on a bench fault at a random power-up state and the missing record row, both fixed | `r2_first_pass` at 8e36bc4, [runs/first_pass_r2.rst](runs/first_pass_r2.rst) |
| Second pass | **SIGNOFF PASS**, 29 passed, with the bench fix, 112 spare clusters and the frozen outline, the figures recorded | `r2_second_pass` at 7ab775b, [runs/first_pass_r2.rst](runs/first_pass_r2.rst) |
| Own checks | floorplan, clock report, hold at the SRAM inputs, trunk report, scan shift, reset simulation, view read-back, SRAM ratios and the spare report all pass, each failing its bad input | `make r2-checks` and `make r2-spare-report-check R2_SPARE_DEF=build/saft_r2/flow/final.def` in `r2_release_1_0` |
| Clean rebuild | `make signoff` (release 1.4 of `saft`: SIGNOFF PASS, 31 passed, every own check passing, final DEFs of 1.0 to 1.4 equal to their releases) and then `make r2-signoff` (SIGNOFF PASS, 30 passed, the same `final.def` and figures as `r2_second_pass`) from a clean clone with an empty `build/`; `.ci/run` passed on another | `clean_1_4`, `clean_r2` and `ci_0c04e51` at 0c04e51, [runs/clean_rebuild_r2_freeze.rst](runs/clean_rebuild_r2_freeze.rst) |
| Die area goal | the locked limits gained the goal on `die_area_um2`; the whole sign-off on the kept layout passed, goals 3 of 3 | `r2_lock_goal` at 55d6ef9 |
| Release 1.0 | **SIGNOFF PASS** with `--release`, 30 passed, from a clean clone; own checks, the spare report and the largest volumes pass, and the view read-back in OpenROAD passed on the same build after it; hand-off views listed with their hashes | `r2_release_1_0` at a1189c5, [runs/release_r2_1_0.rst](runs/release_r2_1_0.rst) |
| New run on the 1.1 sources | SIGNOFF FAIL on the record alone; the trunk report and the spare reach (170.3 µm) failed; not taken | `r2_new_run_1_1` at 7cea828, [runs/release_r2_1_1.rst](runs/release_r2_1_1.rst) |
| Release 1.1 | **SIGNOFF PASS** with `--release`, 31 passed, frozen 8 of 8 against the 1.0 layout, goals 7 of 7; every own check, the ECO's `metal-check`, the spare report and the largest volumes pass | `r2_release_1_1` at a02d633, [runs/release_r2_1_1.rst](runs/release_r2_1_1.rst) |

Figures of release 1.1 (`r2_release_1_1`, a02d633, and `make r2-checks` in the same run), equal to
those of release 1.0 on the same base layers but for the synthesized cell count:

| Target | Limit | Measured |
|---|---|---|
| Setup, `func` and `shift` | ≥ 0 at ss | +0.577 ns (func, ss), +3.385 ns (shift, ss) |
| Hold, both modes | ≥ 0 at ss and ff | +0.077 ns worst (ff) |
| Output line time | ≤ 2,400 cycles | 2,059 (workload), 2,058 (slope 1.25) |
| Clock insertion and skew, `clk_core` | ≤ 3.5 ns, ≤ 0.6 ns | 3.040 ns and 0.470 ns at ss with aging, over 5,878 sinks with the SRAM clock pins |
| Hold at the SRAM inputs | ≥ 0 | +0.363 ns at ss, +0.133 ns at ff |
| Static IR drop | 3% per rail | 1.23% (22.1 mV) at 103.6 mW |
| DRC, LVS, antennas | clean | 0 DRC violations, LVS clean, 0 antenna nets |
| Cells | about 20,000 (ceiling 40,000) | 19,879 standard cells and 7 SRAMs synthesized (19,789 for 1.0) |
| Spares | every logic cell within 150 µm of a cluster | 112 clusters, 1,806 cells, 6.20% of the logic area, largest distance 141.6 µm (outer bands 128.5 µm), none used |
| Metal-only change | no cell added, removed, moved or resized; base layers, met5 and via4 kept | 0, 0, 0, 0; frozen 8 of 8; 2 nets rerouted |
| Die | 1.6:1 at 46%, fixed at RTL freeze | 2,751.72 x 1,719.04 µm (4,730,317 µm²) |
| Coverage, mutants | 90%; 85% and 70% | 99.7% of lines, 99.6% of branches; 28 of 30 and 15 of 20 |

Figures through the SRAMs rest on their typical-only timing view and are estimates.

## Targets and results

Figures of release 1.5 from its release run `release_1_5` (`make signoff SIGNOFF_FLAGS=--release`
at `7cea828`) unless another run is named. Timing is on extracted parasitics with 5% OCV and, at
ss, the 1.092 late derate. The figures of release 1.4 beside them are in
[runs/release_1_5.rst](runs/release_1_5.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `func` and `shift` | ≥ 0 at ss | +0.252 ns (func, ss), +1.816 ns (shift, ss) | release_1_5 |
| Hold, both modes | ≥ 0 at ss and ff | +0.086 ns worst (ff) | release_1_5 |
| Output line time | ≤ 2,400 cycles | 2,060 (workload, STEP 1.0), 2,139 (slope 1.25) | testbench runs workload, slope125, release_1_5 |
| Clock insertion, `clk_core` | ≤ 3.5 ns | 3.367 ns at ss with aging, 1.827 ns typical, 1.231 ns ff | make clock-report, release_1_5 |
| Clock skew, `clk_core` | ≤ 0.6 ns | 0.518 ns at ss with aging, 0.284 ns typical, 0.198 ns ff | make clock-report, release_1_5 |
| Clock insertion and skew, `clk_reg` | ≤ 3.5 ns, ≤ 0.6 ns | 2.232 ns and 0.143 ns at ss with aging | make clock-report, release_1_5 |
| Clock-pin transition | 150 ps at typical (sign-off) | 142.4 ps (clocks 16 of 16) | release_1_5 |
| Clock trunks | met3/met4, double width and spacing | 167 trunk nets, none off the rule, with 3,730 pieces of pin access reaching at most 2.35 µm out of their pin (allowance 2.5 µm) | make trunk-report, release_1_5 |
| Max transition | 1.0 ns data, 0.5 ns clock | met (electrical 19 of 19) | release_1_5 |
| Static IR drop | 3% per rail | 1.53% (27.6 mV) at 158.6 mW | release_1_5 |
| DRC, LVS, antennas | clean | 0 DRC violations, LVS clean, 0 antenna nets | release_1_5 |
| Cells | about 36,000 (ceiling 72,000) | 39,263 standard cells and 10 SRAMs synthesized for 1.5 (39,077 for 1.4, 39,042 for 1.3, 39,036 for 1.1 and 1.2, 38,981 for 1.0), SRAMs aside as sign-off counts them | release_1_5 |
| Spare cells | 1.1 cells keep their places | 2,670 spares in 138 clusters, 29,035 µm² (4.9% of cell area), of which release 1.3 uses 33, release 1.4 20 more and release 1.5 none | frozen check, make spare-report, release_1_2, release_1_3, release_1_4, release_1_5 |
| Metal-only change | no cell added, removed, moved or resized; base layers, met5 and via4 kept | 0, 0, 0, 0; frozen 8 of 8 with base layers kept; 2 nets rerouted (152 in 1.4, 165 in 1.3) | frozen and goals checks, release_1_5 |
| Start utilization | 46% | 46.02% | make check-floorplan, release_1_5 |
| Outline | 1.6:1, fixed at RTL freeze | die 3,309.24 x 2,067.20 µm (6,840,861 µm²), core 3,274.28 x 2,045.44 µm | release_1_5 |
| Coverage | 90% lines and branches | 99.7% lines, 99.6% branches | release_1_5 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20, survivors with their reasons in the verification document | release_1_5 |
| Gate-level simulation | every run, synthesized and final netlists | 24 of 24 | release_1_5 |
| Scan shift | every chain | 16 chains pass (716 to 723 flops, 87 on clk_reg) | make scan-shift, release_1_5 |
| Four-state reset | no unknown control output | no unknown control value, RTL and netlist | make reset-sim, release_1_5 |

SRAM timing rests on the macros' typical-only view, scaled to the corners by the kit's cell
ratios, so every figure through an SRAM is an estimate.

## RTL freeze

The RTL is frozen at the commit that declares this section ("Declare RTL freeze"). The frozen
netlist has 38,981 standard cells (SRAMs aside) with 424,166 µm² of cell area, and the ten macros take 2,657,733 µm².
At 46% start utilization and 1.6:1 they give a core of 3,274.28 x 2,045.44 µm and a die of
3,309.24 x 2,067.20 µm (6,840,861 µm²), which the floorplan now keeps whatever the netlist.
Later RTL changes need a reason from a report, a review or a failing test.

Release 1.1 changes the RTL after freeze for a change of the specification: the interface
document now specifies the GATE register at 0x20E and the depth-gated peak word (sections
"Output stream" and "Registers"). The change is the patch `eco/rtl.patch`, applied to a copy of
the frozen RTL, and was built into the frozen layout as an ECO (the plan, section "ECO for
release 1.1"), so the outline, pins and every 1.0 cell's place stay as frozen.

Release 1.2 adds spare cells and no function, so its RTL is that of release 1.1. The rehearsal
of the metal-only ECO changes the RTL by `eco/rehearsal/rtl.patch` only on a copy, and is not
released. Release 1.3 changes the RTL for a change of the specification, STATUS bit 4 STALL
(`eco/release_1_3/stall.patch` on top of release 1.1's patches), and builds it into the 1.2
layout in metal alone. Release 1.4 changes it for another, the larger depth on a peak tie
(`eco/release_1_4/rtl.patch` on top of release 1.3's), and builds it into the 1.3 layout in metal
alone. Release 1.5 changes it for a failing test: a STATUS read at the end of a volume showed BUSY
0 with DONE 0, against the interface document, section Engine states (the status_end run fails on
the 1.4 RTL). Its patch `eco/release_1_5/rtl.patch` goes on top of release 1.4's and is built
into the 1.4 layout in metal alone.

## Open items

`signoff/pending` lists what stands open.

- Release 1.2 leaves 500 logic cells of the outer bands, under the SRAM port wiring, farther than
  150 µm from every spare cluster (largest 361 µm), because the legalizer kept spares out from
  under routed wire there. A fix there takes its cluster's `buf_8` (0.81 ns at ss for 361 µm, the
  plan, section "Release 1.3").
- The rehearsal of the metal-only ECO, which is not a release, misses setup by 6.82 ns with 244
  pins over the transition limit ([runs/metal_eco_rehearsal.rst](runs/metal_eco_rehearsal.rst)).
- After release 1.4 the two spare clusters next to the output unit's peak registers, `c09_02` and
  `c09_03`, hold no `nor2_4` and one `nand2_2`. A later fix there takes its NAND and NOR functions
  from their remaining `a21oi_2`, `o21ai_2` and `mux2_2` or from clusters about 200 µm out (the
  plan, section "Release 1.4").
- After release 1.4 the net of voxel bit 0 behind the repeater `load_slew12871` (a `buf_4` with
  ten loads) runs 882.5 µm of routed wire, and its worst transition is 0.926 ns at ss, at
  `spare_c10_02_nor2_2/B`, against the 1.0 ns limit. It meets the limit, but the next metal-only
  change that puts a load on a voxel net needs a repeater there, from a spare `buf_8` of a nearby
  cluster. The figures were read on the release 1.4 final database (`build/metal_1_4/flow`) in
  a router session of its own at ss, with `saft_max.spef` and the sign-off derate and transition
  scripts.

- On `saft_r2` the tree stage moves the tree points that land on the delay table to its edge, as
  on `saft`, so the built arms differ from the budget's (design review, F1). The clock report of
  release 1.1 (run `r2_release_1_1`) gives 0.470 ns of skew against 0.6 ns, as release 1.0 and the second pass,
  and hold at the SRAM inputs keeps +0.133 ns at ff.
- On `saft_r2` the port 0 read registers stand up to 889 µm from their bank's `dout0` pins, behind
  repeaters, and no placement rule holds them near the port. The half-cycle read keeps +2.98 ns at
  ss in run `r2_second_pass` (design review, F4), whose layout release 1.0 keeps unchanged and
  release 1.1 keeps in its base layers. It was not measured again on release 1.1.
- The spare planners of release 1.2 (`eco/spare_clusters.py`) and `saft_r2`
  (`scripts/spare_plan.py`) share their readers, cluster list, totals and reach measure in
  `scripts/spare_layout.py`, and the spare stages share cluster creation, legalization and the
  check of unmoved cells in `flow/new_cells.tcl`. Each planner still keeps its own type list,
  because the two lists give different cells the same instance names (`nor2` is a `nor2_4` in
  release 1.2 and a `nor2_2` in `saft_r2`). Each also keeps its own way of placing clusters.
  Release 1.2 put one cluster per 200 µm tile into the fill of the routed 1.1 layout, while
  `saft_r2` plans on the stitched placement, adds clusters for reach and keeps the outer-band
  clusters in their regions. Either method run on the other level would place the spares
  elsewhere and change a signed-off layout, release 1.2 with 1.3 and 1.4 built on it, or the
  `saft_r2` layout of run `r2_second_pass`. For the same reason the spare report of release 1.2
  measures from the lower left corner of each logic cell, as its recorded figures were taken, and
  that of `saft_r2` from the centre.
- `make test` draws the mutants of `saft_r2` from five units only (28 of 30 and 18 of 20 with
  `long_volume`). The draw over every module (`make test-bench-r2-full`, about 11 minutes, and the
  whole sign-off) caught 28 of 30 and 15 of 20 in run `r2_release_1_0`. Its survivors, in the
  stream fetch and the sequencer, change when a word is fetched but not what leaves the voxel
  port (the verification document, section Derivative saft_r2).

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
| `make test` | The model's own tests, the cases against the model, the register file testbench with its run on a faulty copy (`make test-regs`, `make test-regs-bad`), `signoff run --only lock,design,bench,coverage,mutants` on release 1.5's patched sources, the 1.4, 1.3, 1.2 and 1.0 benches on their sources (`make test-bench-1.4`, `test-bench-1.3`, `test-bench-1.2`, `test-bench-1.0`), the mutant draws held to the register file, output unit and top of 1.1, 1.3 and 1.4 (`make mutants-focus`, `make mutants-focus-1.3`, `make mutants-focus-1.4`, two to five minutes each), the top-level testbench on faulty copies (`make test-vox-wait-bad`, `make test-stall-clear-bad`, `make test-tie-bad` with the 1.3 compare and `make test-tie-full-scale-bad` with a tie of two magnitudes of 0x8000 lost, and `make test-status-end-bad`, the 1.5 bench on the 1.4 sequencer at both radii), the tie runs on the 1.4 sources (`make test-tie`), the metal-only check on a report with a miss (`make metal-check-bad`), and for `saft_r2` its bench with coverage and a mutant draw held to the register file, sequencer, line banks, output unit and top (`make test-bench-r2`), the W4 probe on its sources at radius 3 (`make test-probe-r3`), the largest volume, N = 1,023, at radius 2 and 3 in the four-state simulator (`make test-volume-max`, about two minutes with its cases) and the runs on faulty copies (`make test-probe-r3-bad`, `make test-empty-r2-bad`, `make test-volume-max-bad`). It takes 25 to 40 minutes at 4 threads, 40 at commit 46f25a2 with other jobs loading the machine. This is the test command of CI. |
| `make place` | Synthesis, floorplan, macros, pins, power grid, scan swap and placement, each stage saved in `build/flow`. |
| `make ci-flow` | The SRAM ratio check and its bad-input run, `place`, the equivalence check of the placed netlist, `signoff run --early` on the placed DEF, the floorplan check before and after scan stitching with its bad-input run, the scan shift and four-state reset simulations with their bad-input runs, and the synthesis and patch search of release 1.1. With `make test`, `make r2-ci-flow`, `make r2-same-at-radius-3` and `make r2-spare-report` (each with its bad input) it is what CI runs. |
| `make check-floorplan-bad` | Runs the floorplan check on a DEF with a moved pin, which it must fail. |
| `make picture` | The picture of the placed layout. |
| `make views` | The hand-off views in `build/views`: GDS, LEF, Liberty of func at the slow, typical and fast corners and of shift at the slow and fast ones, the sign-off and synthesized netlists, SPEF, and plain SDC for each mode and corner, as [doc/integration.rst](doc/integration.rst) describes. |
| `make check-views` | Reads every view back: the LEF and Liberty in a fresh router session, both netlists linked with the kit's cells, each SDC on the sign-off netlist with its corner's SPEF, in a session that can source no file, and the GDS. `make check-views-bad` must fail on a LEF without a pin, on a cut SPEF, on the sign-off SDC of shift, which sources the sign-off helper, and on an SDC without `clk_reg`. `make check-views-open` reads every view but the GDS back in the same way in OpenROAD, which wrote none of them, and `make check-views-open-bad` must fail on the same bad inputs there. The GDS, which KLayout merged, is read by the LVS extraction of the sign-off. |
| `make views FINAL_ODB=... VIEW_DIR=...` | The same views, `check-views`, `clock-report`, `trunk-report` and `routed-picture` from another final database. `FINAL_ODB`, `FINAL_DEF`, `FINAL_NETLIST`, `FINAL_GDS` and `SYNTH_NETLIST` name its files (by default those of `build/flow` and `build/synth`), `VIEW_DIR` its views, and the reports go into the database's folder (`REPORT_DIR`). |
| `make check-derate` | Holds the SRAM corner ratios of `constraints/derate.tcl` to the installed kit. `make check-derate-bad` must fail on a copy with a changed ratio. |
| `make eco-layout` | Release 1.1's ECO: the patched sources in `build/eco/src`, their synthesis, the patch search (`make eco-patch`), and the patch, repair and finish stages on the 1.0 final database, in `build/eco/flow`. `make eco-check` holds the frozen exceptions to the cells that the ECO removes, and `make eco-picture` draws the new cells. |
| `make spare-layout` | Release 1.2's spare stage on the 1.1 final database and its finish, in `build/spares/flow`. `make spare-report` measures the spares' distances to the logic, and `make spare-picture` draws the clusters. |
| `make signoff` | Release 1.5: the 1.0 flow to GDS, the 1.1 ECO, the 1.2 spare stage, the metal-only ECOs of 1.3 on the 1.2 layout, of 1.4 on the 1.3 layout and of 1.5 on the 1.4 layout, the hand-off views of the 1.5 layout in `build/metal_1_5/views`, the whole sign-off with `signoff/saft.toml` and the project's own checks: floorplan, clock report, trunk report, scan shift, reset simulation, view read-back in the router and in OpenROAD, SRAM ratios and `metal-check`. `make signoff RELEASE=1.4`, `RELEASE=1.3`, `RELEASE=1.2`, `RELEASE=1.1` and `RELEASE=1.0` do the same for the earlier layouts with `signoff/saft_1_4.toml`, `signoff/saft_1_3.toml`, `saft_1_2.toml`, `saft_1_1.toml` and `saft_1_0.toml`. |
| `make metal-layout` | Release 1.3's metal-only ECO: the patched sources in `build/metal/src` and their synthesis, the patch search cut to layout nets and mapped onto the spare types (`make metal-patch`), which takes structures written in layout nets where a file `*_structure.v` stands beside the patches and proves every output by SAT, and the layout stages on the 1.2 final database, in `build/metal/flow`. `make metal-timing`, `make metal-reports` and `make metal-check` time and check it. The rehearsal builds with `METAL_DIR=build/rehearsal METAL_PATCHES="eco/rehearsal/rtl.patch eco/rehearsal/tb.patch" METAL_MAP_PERIOD=2.0` and is judged with `signoff/metal_eco.toml`. |
| `make r2-finish` | `saft_r2`: the patched sources (`make r2-src`), their synthesis (`make r2-synth`), and the layout stages with the spare stage (`make r2-spares`) in `build/saft_r2/flow`, a new run on the 1.1 sources that the release does not use (`make r2-ci-flow` runs it through stitching). |
| `make r2-1.1-layout` | `saft_r2` release 1.1: the release 1.0 layout (`make r2-1.0-layout`, in `build/saft_r2_1_0`) and the metal-only stages of `saft` on it, in `build/saft_r2_1_1`; `make r2-1.1-timing` and `make r2-1.1-check` time and check the patch, and `make r2-views` and `make r2-picture` give the views and pictures of the patched layout. |
| `make r2-signoff` | The whole sign-off of `saft_r2` release 1.1 with `signoff/saft_r2.toml`, then its own checks (`make r2-checks`: floorplan, clock report, hold at the SRAM inputs, trunk report, scan shift, reset simulation, view read-back in the router and in OpenROAD and SRAM ratios, each with its bad input), the ECO's `metal-check` (`make r2-1.1-check`), the spare report on the final layout with its bad input, and the largest volume with its bad input (`make test-volume-max`, `make test-volume-max-bad`). |
| `make r2-ci-flow` | `saft_r2` through global placement with the floorplan check, equivalence, `--early` sign-off, stitching, scan shift and reset simulation, each with its bad input. |
| `make metal-1.4-layout` | Release 1.4's metal-only ECO with the same rules: the 1.3 sources with `eco/release_1_4/` on top in `build/metal_1_4/src`, their synthesis, the patch search with the structure `eco/release_1_4/peak_structure.v` against the 1.3 netlist and layout, and the layout stages on the 1.3 final database, in `build/metal_1_4/flow`. `make metal-1.4-timing`, `metal-1.4-reports`, `metal-1.4-check` and `metal-1.4-picture` time, report, check and draw it. A try of another structure builds with `METAL_1_4_DIR=build/metal_1_4_try1 METAL_1_4_STRUCTURES=eco/release_1_4/tries/top_and_structure.v`. |
| `make metal-1.5-layout` | Release 1.5's metal-only ECO with the same rules: the 1.4 sources with `eco/release_1_5/` on top in `build/metal_1_5/src`, their synthesis, the patch search with the structure `eco/release_1_5/done_structure.v` and the register that the change removes (`u_sequencer.volume_done`, kept in the layout with its scan chain), and the layout stages on the 1.4 final database, in `build/metal_1_5/flow`. `make metal-1.5-timing`, `metal-1.5-reports` and `metal-1.5-check` time, report and check it. |

`build/` holds every result and is not kept in git. Link it to a cache folder if you want results
to survive a fresh checkout.
