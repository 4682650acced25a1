# Layout of the derivative saft_r2

# The common stage, view and check rules serve the derivative in a make of their own, with the
# level's folders on its command line. The core keeps the outline of the derivative's RTL
# freeze (flow/level_saft_r2.tcl).
R2_FLOW := $(R2_DIR)/flow
R2_VIEWS := $(R2_DIR)/views
R2_REPORTS := $(R2_DIR)/reports

# Database that the clock tree starts from, the spare stage behind stitching
# R2_CLOCK_START=8_stitch builds the tree on the stitched database without spares.
R2_CLOCK_START ?= 8_spares

R2_FLOW_VARS = LEVEL=saft_r2 TOP=$(R2_TOP) SYNTH_DIR=$(R2_SYNTH) FLOW_DIR=$(R2_FLOW) VIEW_DIR=$(R2_VIEWS) \
  REPORT_DIR=$(R2_REPORTS) CLOCK_START=$(R2_CLOCK_START) SCAN_WORK=$(R2_REPORTS)/scan \
  RESET_RTL="$(R2_RTL)" RESET_DEFINES="$(R2_DEFINES)"
R2_MAKE = $(MAKE) --no-print-directory $(R2_FLOW_VARS)

.PHONY: r2-floorplan r2-place r2-stitch r2-cts r2-route r2-finish r2-gds r2-views r2-picture r2-early \
  r2-timing r2-checks r2-ci-flow r2-equivalence

# Layout stages
r2-floorplan: r2-synth
	$(R2_MAKE) floorplan
r2-place: r2-synth
	$(R2_MAKE) place
r2-stitch: r2-synth
	$(R2_MAKE) stitch
r2-cts: r2-synth
	$(R2_MAKE) cts
r2-route: r2-synth
	$(R2_MAKE) route
r2-finish: r2-synth
	$(R2_MAKE) finish

# GDS, hand-off views and pictures of the release layout
r2-gds: r2-1.1-layout
	$(R2_MAKE) gds $(R2_RELEASE_VARS)
r2-views: r2-1.1-layout
	$(R2_MAKE) views $(R2_RELEASE_VARS)
r2-picture: r2-1.1-layout
	$(R2_MAKE) picture routed-picture $(R2_RELEASE_VARS)
	cp $(R2_REPORTS)/routed.png $(R2_ECO_FLOW)/routed.png

# Equivalence of the placed netlist with the RTL, and early sign-off on the placed DEF
# The early run is a sign-off subset of its own (constraints, exceptions and taps), in an output
# folder of its own.
r2-equivalence: r2-place
	$(R2_MAKE) equivalence EQUIVALENCE_TOP=$(R2_TOP) EQUIVALENCE_SYNTH=$(R2_SYNTH) \
	  EQUIVALENCE_NETLIST=$(R2_FLOW)/placed.v EQUIVALENCE_FOLDER=$(R2_DIR)/equivalence
r2-early: r2-place
	$(SIGNOFF) run signoff/saft_r2.toml --early $(R2_FLOW)/placed.def -j $(THREADS) \
	  --out build/signoff/r2_early

# Timing of the routed layout in both modes at every corner, with the clock and slew checks
r2-timing: r2-gds
	$(SIGNOFF) run signoff/saft_r2.toml --only slack,clocks,electrical -j $(THREADS) --out build/signoff/r2_timing

# The level's own checks, each beside the run on a bad input that must fail
R2_CHECKS := check-floorplan check-floorplan-bad check-floorplan-stitched clock-report check-clock-bad trunk-report check-trunk-bad \
  scan-shift check-scan-bad reset-sim check-reset-bad check-views check-views-bad check-views-open check-views-open-bad
r2-checks: r2-views check-derate check-derate-bad
	@mkdir -p $(R2_REPORTS)
	$(R2_MAKE) $(R2_CHECKS) $(R2_RELEASE_VARS)
	$(R2_MAKE) sram-hold check-sram-hold-bad $(R2_RELEASE_VARS)

# Continuous integration of the derivative
# As saft's: the flow to global placement, the floorplan check, the placed netlist's equivalence
# and the early sign-off, then the stitched design's floorplan check, scan shift and reset
# simulation, each with its bad input.
r2-ci-flow: r2-place
	$(R2_MAKE) check-floorplan check-floorplan-bad stitch check-floorplan-stitched scan-shift check-scan-bad \
	  reset-sim check-reset-bad
	$(MAKE) --no-print-directory r2-equivalence r2-early

# Hold at the SRAM inputs at the slow and the fast corner, on the final parasitics
# The clock tree must bring the SRAM clock pins within the skew of the registers that drive their
# address and data pins, or a path with no logic between misses hold.
.PHONY: sram-hold check-sram-hold-bad
sram-hold: $(REPORT_DIR)/sram_hold_slow.txt $(REPORT_DIR)/sram_hold_fast.txt
$(REPORT_DIR)/sram_hold_%.txt: $(FINAL_ODB) $(VIEW_DIR)/$(TOP)_max.spef $(call hash,scripts/sram_hold.tcl scripts/corner_session.tcl $(CONSTRAINTS))
	@mkdir -p $(@D)
	HOLD_CORNER=$* HOLD_DATABASE=$(FINAL_ODB) HOLD_REPORT=$@.part \
	  HOLD_PARASITICS=$(VIEW_DIR)/$(TOP)_$(patsubst $*:%,%,$(filter $*:%,$(CORNER_RC))).spef \
	  $(ROUTE) $(REPORT_DIR)/sram_hold_$*.log scripts/sram_hold.tcl
	mv $@.part $@

# The same report with the SRAM clock pins 1.1 ns late, as the first macro branch had them, which
# must fail
check-sram-hold-bad: $(FINAL_ODB) $(VIEW_DIR)/$(TOP)_max.spef
	@mkdir -p $(REPORT_DIR)
	@if HOLD_CORNER=slow HOLD_DATABASE=$(FINAL_ODB) HOLD_REPORT=$(REPORT_DIR)/sram_hold_bad.txt \
	  HOLD_PARASITICS=$(VIEW_DIR)/$(TOP)_max.spef HOLD_SRAM_CLOCK_LATE=1.1 \
	  $(ROUTE) $(REPORT_DIR)/sram_hold_bad.log scripts/sram_hold.tcl; then \
	  echo "the SRAM hold report passed SRAM clocks 1.1 ns late"; exit 1; \
	elif ! grep -q 'SRAM HOLD FAIL' $(REPORT_DIR)/sram_hold_bad.log; then \
	  echo "the SRAM hold report failed SRAM clocks 1.1 ns late, but gave no verdict"; exit 1; \
	else \
	  echo "the SRAM hold report failed SRAM clocks 1.1 ns late, as it must"; \
	fi

# Whole sign-off of the derivative and its own checks
# The layout, views and sources are brought up to date first. Each own check runs even when the
# sign-off fails, and the target fails if any of them did. The largest volume, which the sign-off's
# bench does not run, is among them.
.PHONY: r2-signoff
r2-signoff: r2-src r2-gds r2-views
	@status=0; \
	$(SIGNOFF) run signoff/saft_r2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/saft_r2 2>&1 | tee build/signoff_saft_r2.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	for check in r2-checks r2-1.1-check "r2-spare-report-check R2_SPARE_DEF=$(R2_ECO_FLOW)/final.def" \
	  "r2-spare-report-bad-check R2_SPARE_DEF=$(R2_ECO_FLOW)/final.def" \
	  test-volume-max test-volume-max-bad; do \
	  echo "r2-signoff: running $$check"; \
	  if $(MAKE) --no-print-directory $$check > build/signoff_saft_r2_$${check%% *}.log 2>&1; then \
	    echo "r2-signoff: $$check passed"; \
	  else \
	    echo "r2-signoff: $$check failed, see build/signoff_saft_r2_$${check%% *}.log"; status=1; \
	  fi; \
	done; \
	exit $$status
