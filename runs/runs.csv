run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,notes
trial_synthesis_radius3,4b7252e,synthesis,,,,,,424251,"38954 cells, 10834 registers; slow corner estimate met by 0.005 ns"
trial_synthesis_radius2,4b7252e,synthesis,,,,,,223772,"19808 cells, 5938 registers; RADIUS 2 in a scratch copy, not used"
placed_trial,4b7252e,detailed placement,0.00,0.00,,,,545097,"worst setup slack +0.32 ns at ss with derates, ideal clocks; hold not judged before the tree"
cts_stock_tree,working tree,detailed route,0.31,0.00,0.29,,0,,"stock tree builder behind the same repairs, slow corner on extracted max RC; clk_core insertion 5.71 ns, skew 0.73 ns; see clock_tree.rst"
cts_own_leaves_32_taps,working tree,detailed route,0.23,0.00,0.18,,0,,"scripted trunk and H-tree (4-4-2), own leaf clusters; insertion 5.27 ns, skew 1.16 ns, 148 clock pins over 0.5 ns slew"
cts_builder_leaves_16_taps,working tree,detailed route,0.85,0.00,0.17,,0,,"builder below 16 taps; insertion 5.88 ns, skew 1.31 ns, 5 clock pins over 0.5 ns slew"
cts_own_leaves_64_taps,working tree,detailed route,0.62,0.00,0.18,,0,,"H-tree 2-4-4-2, clkbuf_8 leaves; insertion 5.50 ns, skew 1.03 ns, no clock slew fault"
route_signals_met5,working tree,detailed route,0.28,0.00,0.02,1587,0,,"slack at global route; 13 SRAM-pin nets break antenna rules on met5 over banks 3 and 7; see routing.rst"
route_signals_met4,working tree,detailed route,0.30,0.00,0.03,177,0,,"slack at global route; no antenna fault; overflow is over the adjusted capacity, no edge short of tracks"
signoff_first_whole,working tree,signoff,0.336,0.00,0.076,202,2,600150,"balanced leaves, insertion 5.82 ns, skew 0.64 ns; FAIL: equiv and rtl (web0, netlist older than the RTL), crossings, antenna (1 net), drc (npc.2 x2), electrical (scan enable slew), record; see signoff_first_whole.rst"
signoff_padded_o21ai,working tree,signoff,0.379,0.00,0.096,340,3,601297,"rebuilt from the sources with diodes at shared SRAM inputs, scan enable repair and o21ai_0 padding; FAIL: drc only (npc.2 x3, each at an and2_0), crossings open; see signoff_final_whole.rst"
signoff_final_whole,working tree,signoff,0.321,0.00,0.092,241,0,598510,"and2_0 padded too; SIGNOFF OPEN, 28 checks passed, crossings open; clk_core insertion 5.87 ns, skew 0.74 ns at ss (clock report fails, pending); trunk report passes 1124 nets; see signoff_final_whole.rst"
handoff_views,a73ff90,views,,,,,,,"hand-off views of the routed database whose clock and trunk figures equal signoff_final_whole; check-views passes, each bad-input run fails; trunk report 1124 nets, pin access within 1.98 um against 2.5; see handoff_views.rst"
mutants_closure,1c75b06,function checks,,,,,,,"bench 16 of 16, line_cycles 2060 (largest 2139); coverage 99.7% lines, 99.6% branches; mutants 29 of 30 and 17 of 20, survivors 21, 91, 95 and 101 kept with reasons; register file testbench passes and fails its faulty copy; see mutants_closure.rst"
bank_gap_east,3b3199a,detailed route,0.45,0.00,0.10,392,0,,"gap east of every bank column, earlier clock tree, slack at global route; overflow over the adjusted capacity 392 against 256 flush with the east edge, tightest 102%; no antenna net; worst addr1 slack of banks 3 and 7 +3.11 and +4.51 ns; see routing.rst"
clock_quadrant_buffers,working tree,clock tree,,,,,,,"estimate; the reviewed plan's macro branch of three buffer levels shared by quadrants; insertion 3.676 ns, skew 1.144 ns, port 1 read registers last; see clock_tree_budget.rst"
clock_group_inverters,working tree,clock tree,,,,,,,"estimate; two inverters for each macro group on three extra last trunk stages; insertion 3.457 ns, skew 1.098 ns, near groups 0.7 ns early; see clock_tree_budget.rst"
clock_group_buffers_first,working tree,detailed route,,,,,,,"routed; one buffer pair for each macro group, two hub inverters; insertion 3.673 ns, skew 1.049 ns; see clock_tree_budget.rst"
clock_group_buffers_kept,3b3199a,detailed route,0.425,0.00,0.086,,0,,"routed; four hub inverters, split last trunk stage, best-size balance; insertion 3.463 ns, skew 0.590 ns at ss, clock report passes at ss, typical and fast; see clock_tree_budget.rst"
signoff_tree_first,7a4a679,signoff,0.481,0.00,0.098,,,590440,"make signoff; FAIL clocks (859 register clock pins over 150 ps at the typical corner) and record; 28 passed; own checks run after the layout had moved on; see clock_tree_budget.rst"
clock_tree_final,a36d315,detailed route,,,,,0,,"routed; inverter halfway on far macro groups, leaf transition held, leaves moved from late taps; insertion 3.349 ns, skew 0.503 ns at ss; no register clock pin over 150 ps at the typical corner; see clock_tree_budget.rst"
signoff_tree_second,0642e32,signoff,0.298,0.00,0.076,267,,585720,"make signoff; FAIL drc and lvs (the GDS was older than the final DEF: 384 wires missing), record; 27 passed; every own check passed: clock report, trunk report, floorplan, scan shift, reset simulation, view read-back, SRAM ratios"
signoff_record,9dc6c76,signoff,0.298,0.00,0.076,267,0,585721,"make signoff with --record on the build of signoff_tree_second; SIGNOFF PASS, 29 passed, every own check passed; clk_core 3.349 ns and 0.503 ns at ss; static drop 1.53% at 158 mW; see signoff_record.rst"
release_1_0,3404ba6,signoff,0.298,0.00,0.076,267,0,585721,"tag v1.0, clean clone with an empty build; make signoff SIGNOFF PASS (30 passed) with every own check passing, then signoff --release SIGNOFF PASS on the same build; figures equal signoff_record; see release_1_0.rst"
eco_1_1,b406449,signoff,0.271,0.00,0.085,,0,587169,"ECO of release 1.1 on the 1.0 final database; make signoff: 30 passed, record failed (excepted endpoints), trunk report failed one narrowed tap net, both fixed and the ECO rerun; clk_core 3.358 ns and 0.514 ns at ss; 414 cells added, 213 removed, 0 moved; see eco_1_1.rst"
release_1_1,b406449,signoff,0.271,0.00,0.085,,0,587169,"clean clone with an empty build; make signoff SIGNOFF PASS (31 passed, frozen judged) with every own check passing, then signoff --release SIGNOFF PASS on the same build; see release_1_1.rst"
signoff_1_2,fcfd5ca,signoff,0.271,0.00,0.085,,0,616205,"spare layout of release 1.2 on the working build; make signoff with --record SIGNOFF PASS (30 passed, frozen judged with the spare flops and gates excepted from the clock-tree comparison), every own check passed; 2,670 spares added, 0 moved; clk_core 3.360 ns and 0.510 ns at ss; see release_1_2.rst"
release_1_2,1a3add4,signoff,0.271,0.00,0.085,,0,616205,"clean clone with an empty build; make signoff SIGNOFF PASS (31 passed, frozen judged) with every own check passing, then signoff --release on the same build, then make signoff RELEASE=1.1 (SIGNOFF PASS, 31 passed) and RELEASE=1.0 (SIGNOFF PASS, 30 passed), record within 2% for each; see release_1_2.rst"
metal_eco_rehearsal,6751ad4,signoff,-6.822,,0.087,,0,616205,"metal-only ECO of the rehearsal patch on the 1.2 layout; 0 cells added, removed, moved or resized, trunks unchanged; signoff --only: equiv, frozen, placement, routing, antenna, drc, lvs, clocks, structure, crossings pass; slack fails by 6.82 ns on the peak enable and electrical on 244 pins; see metal_eco_rehearsal.rst"
peak_tie_try_1,uncommitted,metal-timing,-0.533,,0.097,,,616205,"tie rule on the 1.2 spares: a spare a21oi in place of the enable gate, carry-free equality from the registers, least-area carry chain; 125 spare gates, 163 pins over the transition limit; see peak_tie_tries.rst"
peak_tie_try_2,uncommitted,metal-timing,-0.112,,0.097,,,616205,"tie on the enable gate's early input, carry-free equality, carry trees given gate by gate; 176 spare gates, 209 pins over the transition limit; see peak_tie_tries.rst"
peak_tie_try_3,uncommitted,metal-timing,-0.376,,0.097,,,616205,"as try 2 with the equality from the layout's magnitude nets; 83 spare gates, 116 pins over the transition limit; see peak_tie_tries.rst"
peak_tie_try_4,4069c58,metal-timing,-2.665,-8.02,0.097,,,616205,"as try 3 with a repeater at each weak net; 113 spare gates, 97 pins over the transition limit; the tie rule is not built; see peak_tie_tries.rst"
r13_layout,36bbaf1,signoff,0.251,0.00,0.0856,,0,616205,"STALL-only metal ECO on the working build; signoff --only frozen, equiv, slack, electrical, placement, routing, antenna, drc, lvs, clocks, structure, crossings: 12 passed; metal-check passed"
release_1_3_first,19a5474,signoff,0.251,0.00,0.0856,,0,616205,"clean clone; make signoff: 30 passed, record failed (excepted endpoints 1036 against 1032 of 1.2), every own check passed; the 1.3 figures were recorded and the release built again"
release_1_3,f837430,signoff,0.251,0.00,0.0856,,0,616205,"clean clone with an empty build; make signoff SIGNOFF PASS (31 passed, frozen judged with base layers kept, record 16 of 16) with every own check passing, metal-check included, then signoff --release SIGNOFF PASS on the same build, then make signoff RELEASE=1.2 and RELEASE=1.1 SIGNOFF PASS (31 passed each, record 16 of 16) and RELEASE=1.0 SIGNOFF PASS (30 passed, record 16 of 16); see release_1_3.rst"
r14_try_1,b68d1c5,metal-timing,-0.218,-0.65,0.097,,,616205,"tie rule on the 1.3 layout: the ripple's first term and the top term as an AND on eco_net_262 (eco/release_1_4/tries/top_and_structure.v); 4 spare gates; misses on eco_net_262's path; see release_1_4.rst"
r14_try_2a,uncommitted,metal-timing,0.003,0.00,0.097,,,616205,"the first term and the top term from a voxel tree that takes over eco_net_262; 20 spare gates; 5 pins 0.03 ns over the transition limit on peak_magnitude[0], whose inverter stood 95 um out; see release_1_4.rst"
r14_try_2,b68d1c5,metal-timing,0.001,0.00,0.097,,,616205,"as try 2a with the inverter of peak_magnitude[0] named as a repeater; no miss, metal-check passes; peak enable slack 0.25 ns (0.19 ns in 1.3); the release structure; see release_1_4.rst"
r14_layout,b68d1c5,signoff,0.252,0.00,0.0857,,0,616205,"working build of the 1.4 metal-only ECO; signoff --only of the layout checks (frozen, goals aside from the bench figure, equiv, slack, electrical, placement, routing, antenna, ir, drc, lvs, clocks, structure, crossings): 23 passed, goals failed only for the bench figure of a run without the bench"
r14_record,0fa1f88,signoff,0.252,0.00,0.0857,,,616205,"same build; signoff --only of the bench and figure checks with --record, 15 passed, 14 figures written under saft; gatesim, coverage, mutants and rtl then passed in a run of their own (bench 16 of 16, gatesim 24 of 24)"
release_1_4,d35336c,signoff,0.252,0.00,0.0857,,0,616205,"clean clone with an empty build; make signoff SIGNOFF PASS (31 passed, frozen judged against the 1.3 layout with base layers kept, record 16 of 16) with every own check passing, metal-check included, then signoff --release SIGNOFF PASS on the same build, then make signoff RELEASE=1.3 SIGNOFF PASS (31 passed, record 16 of 16) and RELEASE=1.0 SIGNOFF PASS (30 passed, record 16 of 16); see release_1_4.rst"
trial_synthesis_r2,5d18e95,synthesis,,,,,,224031,"make r2-synth: 19789 cells and 7 SRAMs, 5951 registers, 219 clock gates; stream fetch 54% of the cell area; layout estimate met by 0.04 ns; see trial_synthesis_r2.rst"
r2_first_pass,8e36bc4,signoff,0.555,0.00,0.0911,,0,329781,"saft_r2 first full pass, whole signoff run: SIGNOFF FAIL, 28 passed, gatesim (bench run empty at a random power-up state) and record failed; placed setup +0.26 ns at ss; spare report on the final layout failed (one cell at 159.9 um); see first_pass_r2.rst"
r2_second_pass,7ab775b,signoff,0.577,0.00,0.0769,,0,331897,"saft_r2 with the bench fix, 112 spare clusters and the frozen outline (die 2751.72 x 1719.04 um); whole signoff run with --record: SIGNOFF PASS, 29 passed; every own check and the spare report pass; see first_pass_r2.rst"
clean_1_4,0c04e51,signoff,0.252,0.00,0.0857,,0,616205,"clean clone with an empty build on a machine with no earlier results; make signoff SIGNOFF PASS (31 passed, record 16 of 16) with every own check passing, metal-check included; final DEFs of 1.0 to 1.4 equal to their releases; trunk report 167 nets with the delay buffers followed; see clean_rebuild_r2_freeze.rst"
clean_r2,0c04e51,signoff,0.577,0.00,0.0769,,0,331897,"same clone after clean_1_4; make r2-signoff: SIGNOFF PASS saft_r2 (30 passed, record 16 of 16, goals 1 of 1), r2-checks and the spare report on the final layout passing; final.def cb1a61fb as in r2_second_pass; see clean_rebuild_r2_freeze.rst"
ci_0c04e51,0c04e51,ci,,,,,,,"clean clone, empty HOME, THREADS=4: .ci/run passed in 54 minutes beside clean_1_4"
r2_lock_goal,55d6ef9,signoff,0.577,0.00,0.0769,,0,331897,"make r2-signoff THREADS=4 on the kept build after the locked limits gained the die area goal: SIGNOFF PASS saft_r2 (30 passed, goals 3 of 3 with die_area_um2 4.7303e+06), r2-checks and the spare report passing, 33 minutes; final.def cb1a61fb unchanged"
rel_1_4_a1189c5,a1189c5,signoff,0.252,0.00,0.0857,,0,616205,"clean clone with an empty build; make signoff THREADS=4: SIGNOFF PASS saft (31 passed, record 16 of 16) with every own check passing, metal-check included; final DEFs of 1.0 to 1.4 equal to their releases; 82 minutes beside ci_a1189c5; see release_r2_1_0.rst"
r2_release_1_0,a1189c5,signoff,0.577,0.00,0.0769,,0,331897,"clean clone with an empty build; make r2-signoff THREADS=4 SIGNOFF_FLAGS=--release: SIGNOFF PASS saft_r2 with the release bars (30 passed, goals 3 of 3, record 16 of 16); r2-checks, the spare report and test-volume-max with their bad inputs passing; final.def cb1a61fb as in r2_second_pass; release 1.0 of saft_r2; see release_r2_1_0.rst"
ci_a1189c5,a1189c5,ci,,,,,,,"clean clone, empty HOME, THREADS=4: .ci/run passed in 65 minutes beside rel_1_4_a1189c5 and r2_release_1_0"
ci_e83dce4,e83dce4,ci,,,,,,,"clean clone, empty HOME, THREADS=8: .ci/run passed in 50 minutes at the commit that names release 1.0 of saft_r2, with check-views-open in the make files"
release_1_5,7cea828,signoff,0.252,0.00,0.0857,,0,616205,"make signoff THREADS=12 SIGNOFF_FLAGS=--release on the working build (1.0 to 1.4 rebuilt from an empty build/ with their release DEFs): SIGNOFF PASS saft with the release bars (31 passed, frozen 8 of 8 against the 1.4 layout, goals 7 of 7, record 16 of 16) and every own check passing, metal-check included; one pin moved, no spare used, 2 nets rerouted; final.def 4b4d71fe; 42 minutes; release 1.5; see release_1_5.rst"
r2_new_run_1_1,7cea828,signoff,0.708,0.00,0.0821,,0,337086,"new run of the layout flow on the saft_r2 1.1 sources (final.def 3fe28ee0), make r2-signoff THREADS=12 SIGNOFF_FLAGS=--release: SIGNOFF FAIL on record alone (excepted_endpoints 900 against 908); the trunk report (a via 2.5 um from every pin) and the spare reach (170.3 um) failed; not taken; see release_r2_1_1.rst"
r2_release_1_1,a02d633,signoff,0.577,0.00,0.0769,,0,331897,"make r2-signoff THREADS=12 SIGNOFF_FLAGS=--release on the metal-only ECO of the rebuilt 1.0 layout (cb1a61fb): SIGNOFF PASS saft_r2 with the release bars (31 passed, frozen 8 of 8, goals 7 of 7, record 16 of 16); r2-checks, r2-1.1-check, the spare report and its bad copy and test-volume-max with its bad copy passing; one pin moved, no spare used; final.def 5f0172e9; 27 minutes; release 1.1 of saft_r2; see release_r2_1_1.rst"
ci_898d510,898d510,ci,,,,,,,"clean clone, empty HOME, THREADS=8: .ci/run failed after 63 minutes at make r2-same-at-radius-3-bad, whose faulty copy (a busy write to GATE no longer setting DROPPED) the checker left without an answer at its 1800 s budget against the 1.5 netlist; make test, ci-flow and r2-ci-flow had passed; fixed at cfcf00d"
ci_cfcf00d,cfcf00d,ci,,,,,,,"clean clone, empty HOME, THREADS=8: .ci/run passed in 34 minutes, with make test-status-end-bad and the new faulty copy of r2-same-at-radius-3 failing as they must"
