# SAFT engine build

SHELL := /bin/bash
THREADS ?= 8
# Synthesis and layout always run at 8 threads, since their results repeat exactly only at a
# fixed count, and the ECO's frozen exceptions name cells of that layout.
FLOW_THREADS := 8
include tools/tools.mk

RTL := rtl/saft_pkg.sv $(filter-out rtl/saft_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := constraints/saft_func.sdc constraints/derate.tcl constraints/transition.tcl
KIT_DIR := build/kit
HASH_DIR := build/hash

# Level and its folders
# A level other than saft sets these on the command line of a make of its own, with its
# settings in flow/level_$(LEVEL).tcl (make/saft_r2_flow.mk).
LEVEL ?= saft
TOP ?= saft
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
export LEVEL SYNTH_DIR FLOW_DIR

SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT_FILES := $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef $(KIT_DIR)/$(sram)_TT_1p8V_25C.lib)
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

.PHONY: all synth floorplan place early check-floorplan check-floorplan-stitched check-floorplan-bad picture equivalence ci-flow kit \
  check-derate check-derate-bad clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# Content stamps: a stage reruns when the content of an input changes, not its time
hash = $(patsubst %,$(HASH_DIR)/%.sha,$(1))
$(HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# Run-time SRAM views
# The Liberty copy drops the 0.04 ns pin limit, which stops repair, and the LEF copy gives
# every input an antenna gate area, so that the router protects the macro pins.
kit: $(KIT_FILES)
$(KIT_DIR)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
$(KIT_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e '/^NAMESCASESENSITIVE/d' -e 's/^VERSION 5.4 ;/VERSION 5.7 ;/' -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# SRAM corner ratios of the derate set-up against the installed kit, and the same check on a copy
# with one ratio raised by 0.01, which must fail
RATIO_CHECK = python3 scripts/corner_ratio.py --ratio sram_slow_ratio=ss_100C_1v60 --ratio sram_fast_ratio=ff_n40C_1v95
check-derate:
	$(RATIO_CHECK) --derate constraints/derate.tcl
check-derate-bad:
	@mkdir -p build/derate_bad
	python3 tests/cases/changed_ratio.py constraints/derate.tcl build/derate_bad/derate.tcl sram_slow_ratio
	@if $(RATIO_CHECK) --derate build/derate_bad/derate.tcl; then \
	  echo "the ratio check passed a derate file with a changed ratio"; exit 1; \
	else \
	  echo "the ratio check failed the derate file with a changed ratio, as it must"; \
	fi

# Synthesis
# Another level's netlist comes from that level's own make file.
synth: $(SYNTH_DIR)/$(TOP).v
ifeq ($(LEVEL),saft)
$(SYNTH_DIR)/saft.v: $(call hash,$(RTL) tools/synth.tcl $(CONSTRAINTS)) $(KIT_FILES)
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(SYNTH_DIR) $(FLOW_THREADS) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
endif

# Layout stages, each on the database of the one before
SETTINGS := $(call hash,flow/settings.tcl flow/level_$(LEVEL).tcl)
$(FLOW_DIR)/2_floorplan.odb: $(call hash,$(SYNTH_DIR)/$(TOP).v flow/floorplan.tcl) $(SETTINGS) $(KIT_FILES)
$(FLOW_DIR)/3_macros.odb: $(FLOW_DIR)/2_floorplan.odb $(call hash,flow/macros.tcl) $(SETTINGS)
$(FLOW_DIR)/4_pins.odb: $(FLOW_DIR)/3_macros.odb $(call hash,flow/pins.tcl) $(SETTINGS)
$(FLOW_DIR)/5_pdn.odb: $(FLOW_DIR)/4_pins.odb $(call hash,flow/pdn.tcl) $(SETTINGS)
$(FLOW_DIR)/6_scan.odb: $(FLOW_DIR)/5_pdn.odb $(call hash,flow/scan.tcl) $(SETTINGS)
$(FLOW_DIR)/7_place.odb: $(FLOW_DIR)/6_scan.odb $(call hash,flow/place.tcl $(CONSTRAINTS)) $(SETTINGS)
$(FLOW_DIR)/%.odb:
	@mkdir -p $(@D)
	$(ROUTE) $(FLOW_DIR)/$*.log flow/$(word 2,$(subst _, ,$*)).tcl

floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/7_place.odb
# The stage writes these files too. The recipe makes make read their dates again, without which
# the views behind them were not rebuilt after the stage ran.
$(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v: $(FLOW_DIR)/7_place.odb
	@test -f $@

# Picture of the placed layout
picture: $(FLOW_DIR)/placed.png
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.def $(call hash,flow/picture.tcl)
	$(PICTURE) flow/picture.tcl

# Early sign-off on the placed DEF
early: $(FLOW_DIR)/placed.def
	$(SIGNOFF) run signoff/$(TOP).toml --early $(FLOW_DIR)/placed.def

# Floorplan and scan check, and its run on a DEF with a moved pin, which must fail
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --figures $(FLOW_DIR)/floorplan.txt \
  --settings flow/settings.tcl --settings flow/level_$(LEVEL).tcl \
  --lef $(CELL_LEF) $(foreach sram,$(SRAMS),--lef $(KIT_DIR)/$(sram).lef)
FLOORPLAN_DEF ?= $(FLOW_DIR)/placed.def
check-floorplan: $(FLOORPLAN_DEF)
	$(CHECK_FLOORPLAN) --def $(FLOORPLAN_DEF)
check-floorplan-stitched: $(FLOW_DIR)/8_stitch.def
	$(CHECK_FLOORPLAN) --def $(FLOW_DIR)/8_stitch.def
check-floorplan-bad: $(FLOW_DIR)/placed.def
	python3 tests/cases/moved_pin.py $(FLOW_DIR)/placed.def $(FLOW_DIR)/moved_pin.def
	@if $(CHECK_FLOORPLAN) --def $(FLOW_DIR)/moved_pin.def; then \
	  echo "the floorplan check passed a DEF with a moved pin"; exit 1; \
	else \
	  echo "the floorplan check failed the DEF with a moved pin, as it must"; \
	fi

# Equivalence of the placed netlist with the RTL
include tools/equivalence.mk

# Tests: the model, the cases, and the sign-off function checks of the bench
# Mutants and coverage run from the first landing whose bench passes.
# Release 1.5 is tested in full on its patched sources, the 1.4 and 1.3 benches on their sources,
# the 1.2 bench still on the 1.1 sources and the 1.0 bench on the 1.0 RTL. The focused mutant draws of the
# 1.1, 1.3 and 1.4 logic take about two minutes each at 4 threads, so they run here too.
TEST_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: test test-model test-bench test-bench-1.4 test-bench-1.3 test-bench-1.2 test-bench-1.0
test: test-model test-bench test-bench-1.4 test-bench-1.3 test-bench-1.2 test-bench-1.0 mutants-focus mutants-focus-1.3 \
  mutants-focus-1.4
test-model:
	python3 tests/test_model.py
	python3 model/saft_model.py $(sort $(wildcard tests/cases/*/))
test-bench: metal-1.5-src
	$(SIGNOFF) run signoff/saft.toml --only $(TEST_CHECKS) -j $(THREADS) --out build/signoff/test
test-bench-1.4: metal-1.4-src
	$(SIGNOFF) run signoff/saft_1_4.toml --only lock,design,bench -j $(THREADS) --out build/signoff/test_1_4
test-bench-1.3: metal-src
	$(SIGNOFF) run signoff/saft_1_3.toml --only lock,design,bench -j $(THREADS) --out build/signoff/test_1_3
test-bench-1.2: eco-src
	$(SIGNOFF) run signoff/saft_1_2.toml --only lock,design,bench -j $(THREADS) --out build/signoff/test_1_2
test-bench-1.0:
	$(SIGNOFF) run signoff/saft_1_0.toml --only lock,design,bench -j $(THREADS) --out build/signoff/test_1_0

# Mutants drawn from the register file, the output unit and the top alone, which releases 1.1, 1.3
# and 1.4 change
.PHONY: mutants-focus mutants-focus-1.3 mutants-focus-1.4
mutants-focus: eco-src
	$(SIGNOFF) run signoff/saft_mutants_focus.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/mutants_focus
mutants-focus-1.3: metal-src
	$(SIGNOFF) run signoff/saft_mutants_1_3.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/mutants_focus_1_3
mutants-focus-1.4: metal-1.4-src
	$(SIGNOFF) run signoff/saft_mutants_1_4.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/mutants_focus_1_4

# Later stages, each in a make fragment of its own
include $(sort $(wildcard make/*.mk))

# Continuous integration
# The equivalence check and the early sign-off read the placed design, before stitching. The
# stitched design then gets the floorplan check with its chains and the scan-shift simulation.
ci-flow: check-derate check-derate-bad synth place equivalence early check-floorplan check-floorplan-bad \
  stitch check-floorplan-stitched scan-shift check-scan-bad reset-sim check-reset-bad eco-patch

clean-flow:
	rm -rf $(FLOW_DIR) $(HASH_DIR)/$(FLOW_DIR)
