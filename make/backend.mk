# Clock tree, routing, hand-off views and the sign-off run

.PHONY: cts route eco finish gds lef lib netlist spef sdc views check-views check-views-read check-views-bad \
  check-views-open check-views-open-bad routed-picture \
  clock-report check-clock-bad trunk-report check-trunk-bad signoff

# Database the clock tree starts from
CLOCK_START ?= 8_stitch
export CLOCK_START

# Final database and the files written beside it
# The view and report rules read only these, so that another database (an ECO of this one) gets
# the same views and reports. Set them on make's command line, because the rules expand them when
# this file is read. The reports go beside the database.
FINAL_ODB ?= $(FLOW_DIR)/12_finish.odb
FINAL_DEF ?= $(FLOW_DIR)/final.def
FINAL_NETLIST ?= $(FLOW_DIR)/final.v
FINAL_GDS ?= $(FLOW_DIR)/final.gds
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
VIEW_DIR ?= build/views
REPORT_DIR ?= $(patsubst %/,%,$(dir $(FINAL_ODB)))
export VIEW_DIR
CORNER_RC := slow:max typical:nom fast:min
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef

# Layout stages behind placement and scan stitching
$(FLOW_DIR)/9_cts.odb: $(FLOW_DIR)/$(CLOCK_START).odb $(call hash,flow/cts.tcl $(CONSTRAINTS)) $(SETTINGS)
$(FLOW_DIR)/10_route.odb: $(FLOW_DIR)/9_cts.odb $(call hash,flow/route.tcl) $(SETTINGS)
$(FLOW_DIR)/11_eco.odb: $(FLOW_DIR)/10_route.odb $(FLOW_DIR)/route_max.spef $(call hash,flow/eco.tcl flow/trunk_repair.tcl) $(SETTINGS)
$(FLOW_DIR)/12_finish.odb: $(FLOW_DIR)/11_eco.odb $(call hash,flow/finish.tcl) $(SETTINGS)
# The stage writes these files too. The recipe makes make read their dates again, without which
# the views behind them were not rebuilt after the stage ran.
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/12_finish.odb
	@test -f $@
cts: $(FLOW_DIR)/9_cts.odb
route: $(FLOW_DIR)/10_route.odb
eco: $(FLOW_DIR)/11_eco.odb
finish: $(FLOW_DIR)/12_finish.odb

# Parasitics of the routed database, for the timing repair behind routing
$(FLOW_DIR)/route_max.spef $(FLOW_DIR)/route_nom.spef $(FLOW_DIR)/route_min.spef &: $(FLOW_DIR)/10_route.odb $(call hash,flow/extract.tcl)
	EXTRACT_STAGE=10_route EXTRACT_OUTPUT=$(FLOW_DIR)/route $(ROUTE) $(FLOW_DIR)/route_extract.log flow/extract.tcl

# GDS: the DEF merged with the kit's cell and SRAM layouts
gds: $(FINAL_GDS) $(VIEW_DIR)/$(TOP).gds
$(FINAL_GDS): $(FINAL_DEF) $(call hash,flow/gds.py) $(KIT_FILES)
	$(KLAYOUT) -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef)" \
	  -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" -rd output=$@ 2>&1 | tee $(@D)/gds.log; test $${PIPESTATUS[0]} -eq 0
$(VIEW_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# LEF abstract
lef: $(VIEW_DIR)/$(TOP).lef
$(VIEW_DIR)/$(TOP).lef: $(FINAL_ODB) $(call hash,flow/abstract.tcl)
	@mkdir -p $(@D)
	VIEW_DATABASE=$(FINAL_ODB) $(ROUTE) $(VIEW_DIR)/abstract.log flow/abstract.tcl

# Parasitics of the final layout at each RC corner
# The extraction script reads the stage EXTRACT_STAGE from FLOW_DIR, and it is left as it is
# because routing's own extraction runs it too, so both are pointed at the final database.
spef: $(VIEW_DIR)/$(TOP)_max.spef $(VIEW_DIR)/$(TOP)_nom.spef $(VIEW_DIR)/$(TOP)_min.spef
$(VIEW_DIR)/$(TOP)_max.spef $(VIEW_DIR)/$(TOP)_nom.spef $(VIEW_DIR)/$(TOP)_min.spef &: $(FINAL_ODB) $(call hash,flow/extract.tcl)
	@mkdir -p $(@D)
	FLOW_DIR=$(patsubst %/,%,$(dir $(FINAL_ODB))) EXTRACT_STAGE=$(basename $(notdir $(FINAL_ODB))) \
	  EXTRACT_OUTPUT=$(VIEW_DIR)/$(TOP) $(ROUTE) $(VIEW_DIR)/extract.log flow/extract.tcl

# Constraints of each mode at each corner, written out as plain SDC, and the set-up scripts
# The sign-off constraints source the sign-off command's helper, which counts every port budget
# from the register nearest the mean clock arrival. These files name that register and hold every
# value, each from a session with its corner and parasitics alone, as sign-off reads them.
MODE_SDC := $(foreach mode,func shift,$(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).sdc))
MODE_SDC_INPUTS := $(FINAL_ODB) $(call hash,flow/mode_sdc.tcl constraints/saft_shift.sdc $(CONSTRAINTS))
sdc: $(MODE_SDC) $(VIEW_DIR)/derate.tcl $(VIEW_DIR)/transition.tcl
$(VIEW_DIR)/$(TOP)_%_ss_100C_1v60.sdc: $(VIEW_DIR)/$(TOP)_max.spef $(MODE_SDC_INPUTS)
	VIEW_MODE=$* VIEW_CORNER=slow VIEW_DATABASE=$(FINAL_ODB) $(ROUTE) $(VIEW_DIR)/sdc_$*_slow.log flow/mode_sdc.tcl
$(VIEW_DIR)/$(TOP)_%_tt_025C_1v80.sdc: $(VIEW_DIR)/$(TOP)_nom.spef $(MODE_SDC_INPUTS)
	VIEW_MODE=$* VIEW_CORNER=typical VIEW_DATABASE=$(FINAL_ODB) $(ROUTE) $(VIEW_DIR)/sdc_$*_typical.log flow/mode_sdc.tcl
$(VIEW_DIR)/$(TOP)_%_ff_n40C_1v95.sdc: $(VIEW_DIR)/$(TOP)_min.spef $(MODE_SDC_INPUTS)
	VIEW_MODE=$* VIEW_CORNER=fast VIEW_DATABASE=$(FINAL_ODB) $(ROUTE) $(VIEW_DIR)/sdc_$*_fast.log flow/mode_sdc.tcl
$(VIEW_DIR)/derate.tcl $(VIEW_DIR)/transition.tcl: $(VIEW_DIR)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# Liberty view at each corner, one session each, from constraints without the board's drivers
# The slow view carries the aging derate, and the typical view rests on the nominal parasitics.
# Shift has a view of its own at the slow and the fast corner, for the chip's shift timing.
FUNC_LIBERTY_VIEWS := $(addprefix $(VIEW_DIR)/$(TOP)_,ss_100C_1v60.lib tt_025C_1v80.lib ff_n40C_1v95.lib)
SHIFT_LIBERTY_VIEWS := $(addprefix $(VIEW_DIR)/$(TOP)_,shift_ss_100C_1v60.lib shift_ff_n40C_1v95.lib)
LIBERTY_VIEWS := $(FUNC_LIBERTY_VIEWS) $(SHIFT_LIBERTY_VIEWS)
lib: $(LIBERTY_VIEWS)
MODEL_SETUP := $(addprefix $(VIEW_DIR)/model/,derate.tcl transition.tcl)
$(VIEW_DIR)/model/%: constraints/%
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
FUNC_MODEL := $(FINAL_ODB) $(VIEW_DIR)/model/saft_func.sdc $(MODEL_SETUP) $(call hash,flow/timing_model.tcl)
SHIFT_MODEL := $(FINAL_ODB) $(VIEW_DIR)/model/saft_shift.sdc $(MODEL_SETUP) $(call hash,flow/timing_model.tcl)
$(VIEW_DIR)/$(TOP)_ss_100C_1v60.lib: $(VIEW_DIR)/$(TOP)_max.spef $(FUNC_MODEL)
	VIEW_CORNER=slow VIEW_DATABASE=$(FINAL_ODB) $(ROUTE) $(VIEW_DIR)/model_slow.log flow/timing_model.tcl
$(VIEW_DIR)/$(TOP)_tt_025C_1v80.lib: $(VIEW_DIR)/$(TOP)_nom.spef $(FUNC_MODEL)
	VIEW_CORNER=typical VIEW_DATABASE=$(FINAL_ODB) $(ROUTE) $(VIEW_DIR)/model_typical.log flow/timing_model.tcl
$(VIEW_DIR)/$(TOP)_ff_n40C_1v95.lib: $(VIEW_DIR)/$(TOP)_min.spef $(FUNC_MODEL)
	VIEW_CORNER=fast VIEW_DATABASE=$(FINAL_ODB) $(ROUTE) $(VIEW_DIR)/model_fast.log flow/timing_model.tcl
$(VIEW_DIR)/$(TOP)_shift_ss_100C_1v60.lib: $(VIEW_DIR)/$(TOP)_max.spef $(SHIFT_MODEL)
	VIEW_MODE=shift VIEW_CORNER=slow VIEW_DATABASE=$(FINAL_ODB) $(ROUTE) $(VIEW_DIR)/model_shift_slow.log flow/timing_model.tcl
$(VIEW_DIR)/$(TOP)_shift_ff_n40C_1v95.lib: $(VIEW_DIR)/$(TOP)_min.spef $(SHIFT_MODEL)
	VIEW_MODE=shift VIEW_CORNER=fast VIEW_DATABASE=$(FINAL_ODB) $(ROUTE) $(VIEW_DIR)/model_shift_fast.log flow/timing_model.tcl

# Netlists: the sign-off netlist, routed with its scan chains and without fill and taps, and the
# synthesized one
netlist: $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_synth.v
$(VIEW_DIR)/$(TOP).v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@
$(VIEW_DIR)/$(TOP)_synth.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

views: gds lef lib netlist spef sdc

# Read-back of the views, one session for each file that the others are read against
# The abstract and the timing views are read in a fresh router session, each netlist is linked
# with the kit's cells, and each parasitics file and mode is read on the sign-off netlist. A
# second parasitics file in one session would only add to the first, so each gets its own.
VIEW_FILES := $(addprefix $(VIEW_DIR)/,$(TOP).gds $(TOP).lef $(TOP).v $(TOP)_synth.v $(TOP)_max.spef $(TOP)_nom.spef \
  $(TOP)_min.spef derate.tcl transition.tcl) $(MODE_SDC) $(LIBERTY_VIEWS)
check_views = VIEW_LEF=$(VIEW_DIR)/$(TOP).lef $(1) $(ROUTE) $(2) scripts/check_views.tcl
CHECK_GDS = $(KLAYOUT) -r scripts/check_gds.py -rd gds_file=$(VIEW_DIR)/$(TOP).gds -rd lef_file=$(VIEW_DIR)/$(TOP).lef \
  -rd netlist_file=$(VIEW_DIR)/$(TOP).v -rd macros="$(SRAMS)"
SIGNOFF_NETLIST := VIEW_NETLIST=$(VIEW_DIR)/$(TOP).v

# Read one mode's SDC at one corner: mode, corner, RC corner, library corner, more settings, log,
# and the SDC's folder if not VIEW_DIR
# The resets are asynchronous inputs, bounded to their synchronizers, so their delays need no
# reference pin.
MODE_CLOCKS_func := clk_core=12.2 clk_reg=40.0
MODE_CLOCKS_shift := clk_core=40.0 clk_reg=40.0
check_sdc = $(call check_views,$(SIGNOFF_NETLIST) VIEW_CORNER=$(2) VIEW_SPEF=$(VIEW_DIR)/$(TOP)_$(3).spef \
  VIEW_SDC=$(or $(7),$(VIEW_DIR))/$(TOP)_$(1)_$(4).sdc VIEW_CLOCKS="$(MODE_CLOCKS_$(1))" VIEW_UNREFERENCED="rst_core_n rst_reg_n" $(5),$(6))
CHECK_LOG_DIR ?= $(VIEW_DIR)
check-views: check-views-read
	$(CHECK_GDS) 2>&1 | tee $(VIEW_DIR)/check_gds.log; test $${PIPESTATUS[0]} -eq 0
	@echo "check-views: every view read back"
check-views-read: $(VIEW_FILES) $(KIT_FILES)
	@mkdir -p $(CHECK_LOG_DIR)
	$(call check_views,VIEW_LIBERTY="$(LIBERTY_VIEWS)",$(CHECK_LOG_DIR)/check_abstract.log)
	$(call check_sdc,func,slow,max,ss_100C_1v60,VIEW_CHAINS='scan_out*',$(CHECK_LOG_DIR)/check_func_slow.log)
	$(call check_sdc,func,typical,nom,tt_025C_1v80,,$(CHECK_LOG_DIR)/check_func_typical.log)
	$(call check_sdc,func,fast,min,ff_n40C_1v95,,$(CHECK_LOG_DIR)/check_func_fast.log)
	$(call check_sdc,shift,slow,max,ss_100C_1v60,,$(CHECK_LOG_DIR)/check_shift_slow.log)
	$(call check_sdc,shift,typical,nom,tt_025C_1v80,,$(CHECK_LOG_DIR)/check_shift_typical.log)
	$(call check_sdc,shift,fast,min,ff_n40C_1v95,,$(CHECK_LOG_DIR)/check_shift_fast.log)
	$(call check_views,VIEW_NETLIST=$(VIEW_DIR)/$(TOP)_synth.v,$(CHECK_LOG_DIR)/check_synth.log)

# Read the same views back in OpenROAD, which wrote none of them, with their bad inputs
# The router wrote the LEF, Liberty, SPEF, SDC and routed netlist, and synthesis the synthesized
# netlist. The GDS, which KLayout merged, is read by the sign-off's LVS extraction.
check-views-open: $(VIEW_FILES) $(KIT_FILES)
	$(MAKE) --no-print-directory check-views-read ROUTE="$(OPEN_ROAD)" CHECK_LOG_DIR=$(VIEW_DIR)/open
	@echo "check-views-open: every view but the GDS read back in OpenROAD"
check-views-open-bad: $(VIEW_FILES) $(KIT_FILES)
	$(MAKE) --no-print-directory check-views-bad ROUTE="$(OPEN_ROAD)" VIEW_BAD_DIR=$(VIEW_DIR)_open_bad

# The read-back on a LEF without one pin, on a SPEF cut after half its nets, on the sign-off SDC of
# shift, which sources the helper, and on the plain SDC of func without clk_reg, each of which must
# fail, the SDCs for their fault
VIEW_BAD_DIR ?= $(VIEW_DIR)_bad
check-views-bad: $(VIEW_FILES) $(KIT_FILES)
	@mkdir -p $(VIEW_BAD_DIR)
	python3 tests/cases/dropped_pin.py $(VIEW_DIR)/$(TOP).lef $(VIEW_BAD_DIR)/$(TOP).lef
	python3 tests/cases/cut_spef.py $(VIEW_DIR)/$(TOP)_max.spef $(VIEW_BAD_DIR)/$(TOP)_max.spef
	cp constraints/saft_shift.sdc $(VIEW_BAD_DIR)/$(TOP)_shift_ss_100C_1v60.sdc
	cp constraints/derate.tcl constraints/transition.tcl $(VIEW_BAD_DIR)/
	python3 tests/cases/dropped_clock.py $(VIEW_DIR)/$(TOP)_func_ss_100C_1v60.sdc $(VIEW_BAD_DIR)/$(TOP)_func_ss_100C_1v60.sdc clk_reg
	@if $(call check_views,VIEW_LEF=$(VIEW_BAD_DIR)/$(TOP).lef VIEW_LIBERTY="$(LIBERTY_VIEWS)" $(SIGNOFF_NETLIST),$(VIEW_BAD_DIR)/check_lef.log); then \
	  echo "the read-back passed a LEF without a pin"; exit 1; \
	else \
	  echo "the read-back failed the LEF without a pin, as it must"; \
	fi
	@if $(call check_views,$(SIGNOFF_NETLIST) VIEW_SPEF=$(VIEW_BAD_DIR)/$(TOP)_max.spef,$(VIEW_BAD_DIR)/check_spef.log); then \
	  echo "the read-back passed a SPEF without half its nets"; exit 1; \
	else \
	  echo "the read-back failed the SPEF without half its nets, as it must"; \
	fi
	@if $(call check_sdc,shift,slow,max,ss_100C_1v60,,$(VIEW_BAD_DIR)/check_helper.log,$(VIEW_BAD_DIR)); then \
	  echo "the read-back passed an SDC that sources the sign-off helper"; exit 1; \
	elif ! grep -q 'FAIL .*: source .*sdc.tcl' $(VIEW_BAD_DIR)/check_helper.log; then \
	  echo "the read-back failed the SDC that sources the helper, but not for sourcing"; exit 1; \
	else \
	  echo "the read-back failed the SDC that sources the sign-off helper, as it must"; \
	fi
	@if $(call check_sdc,func,slow,max,ss_100C_1v60,,$(VIEW_BAD_DIR)/check_clock.log,$(VIEW_BAD_DIR)); then \
	  echo "the read-back passed an SDC without clk_reg"; exit 1; \
	elif ! grep -q 'creates no clock clk_reg' $(VIEW_BAD_DIR)/check_clock.log; then \
	  echo "the read-back failed the SDC without clk_reg, but not for the clock"; exit 1; \
	else \
	  echo "the read-back failed the SDC without clk_reg, as it must"; \
	fi

# Picture of the routed layout
routed-picture: $(REPORT_DIR)/routed.png
$(REPORT_DIR)/routed.png: $(FINAL_DEF) $(call hash,flow/routed_picture.tcl)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$@ $(PICTURE) flow/routed_picture.tcl

# Clock insertion and skew at each corner, on the final parasitics
clock-report: $(foreach corner,slow typical fast,$(REPORT_DIR)/clock_$(corner).txt)
$(REPORT_DIR)/clock_%.txt: $(FINAL_ODB) $(VIEW_DIR)/$(TOP)_max.spef $(call hash,scripts/clock_report.tcl scripts/corner_session.tcl $(CONSTRAINTS))
	CLOCK_CORNER=$* CLOCK_DATABASE=$(FINAL_ODB) CLOCK_REPORT=$@.part \
	  CLOCK_PARASITICS=$(VIEW_DIR)/$(TOP)_$(patsubst $*:%,%,$(filter $*:%,$(CORNER_RC))).spef \
	  $(ROUTE) $(REPORT_DIR)/clock_$*.log scripts/clock_report.tcl
	mv $@.part $@

# The same report at the slow corner on a copy of the database with one SRAM clock pin behind two
# delay cells, which must fail
check-clock-bad: $(FINAL_ODB) $(VIEW_DIR)/$(TOP)_max.spef
	@mkdir -p $(REPORT_DIR)
	BAD_INPUT=$(FINAL_ODB) BAD_OUTPUT=$(REPORT_DIR)/clock_bad.odb \
	  $(ROUTE) $(REPORT_DIR)/clock_bad_make.log tests/cases/late_sram_clock.tcl
	@if CLOCK_CORNER=slow CLOCK_DATABASE=$(REPORT_DIR)/clock_bad.odb CLOCK_REPORT=$(REPORT_DIR)/clock_bad.txt \
	  CLOCK_PARASITICS=$(VIEW_DIR)/$(TOP)_max.spef $(ROUTE) $(REPORT_DIR)/clock_bad.log scripts/clock_report.tcl; then \
	  echo "the clock report passed an SRAM clock pin behind two delay cells"; exit 1; \
	elif ! grep -q '^clk_core .* FAIL$$' $(REPORT_DIR)/clock_bad.txt; then \
	  echo "the clock report failed the late SRAM clock pin, but without a clk_core finding"; exit 1; \
	else \
	  echo "the clock report failed the SRAM clock pin behind two delay cells, as it must"; \
	fi

# Clock trunk report on the final database, and its run on a database with a narrow trunk
# segment, one off the trunk layers and one too long for pin access, which must fail on all three
trunk-report: $(REPORT_DIR)/trunk.txt
$(REPORT_DIR)/trunk.txt: $(FINAL_ODB) $(call hash,scripts/trunk_report.tcl)
	TRUNK_DATABASE=$(FINAL_ODB) TRUNK_REPORT=$@.part $(ROUTE) $(REPORT_DIR)/trunk.log scripts/trunk_report.tcl
	mv $@.part $@
check-trunk-bad: $(FINAL_ODB)
	BAD_INPUT=$(FINAL_ODB) BAD_OUTPUT=$(REPORT_DIR)/trunk_bad.odb \
	  $(ROUTE) $(REPORT_DIR)/trunk_bad_make.log tests/cases/bad_trunk.tcl
	@if TRUNK_DATABASE=$(REPORT_DIR)/trunk_bad.odb TRUNK_REPORT=$(REPORT_DIR)/trunk_bad.txt \
	  $(ROUTE) $(REPORT_DIR)/trunk_bad.log scripts/trunk_report.tcl; then \
	  echo "the trunk report passed a trunk with three faults"; exit 1; \
	elif [ "$$(grep -c '^    off the rule:' $(REPORT_DIR)/trunk_bad.txt)" -lt 3 ]; then \
	  echo "the trunk report failed the bad trunk but listed fewer than its three faults"; exit 1; \
	else \
	  echo "the trunk report failed the trunk with three faults, as it must"; \
	fi

# Whole sign-off from the sources to GDS, with the project's own checks
# RELEASE=1.5 (the default) signs off the metal-only ECO on the 1.4 layout, RELEASE=1.4 that on the
# 1.3 layout, RELEASE=1.3 that on the 1.2 layout, RELEASE=1.2 the spare layout, RELEASE=1.1 the
# ECO's layout and RELEASE=1.0 the 1.0 layout.
# Each own check that fails must have a row under its key in signoff/pending.
RELEASE ?= 1.5
OWN_CHECKS := check-floorplan clock-report trunk-report scan-shift reset-sim check-views check-views-open check-derate
SIGNOFF_CONFIG_1.0 := signoff/saft_1_0.toml
SIGNOFF_CONFIG_1.1 := signoff/saft_1_1.toml
SIGNOFF_CONFIG_1.2 := signoff/saft_1_2.toml
SIGNOFF_CONFIG_1.3 := signoff/saft_1_3.toml
SIGNOFF_CONFIG_1.4 := signoff/saft_1_4.toml
SIGNOFF_CONFIG_1.5 := signoff/saft.toml
RELEASE_VARS_1.0 = SCAN_NETLIST=$(FLOW_DIR)/final.v
RELEASE_VARS_1.1 = $(ECO_VARS)
RELEASE_TARGETS_1.1 = eco-src eco-picture
RELEASE_CHECKS_1.1 = eco-check
RELEASE_VARS_1.2 = $(SPARE_VARS)
RELEASE_TARGETS_1.2 = eco-src spare-layout spare-report spare-picture
RELEASE_VARS_1.3 = $(METAL_VARS)
RELEASE_TARGETS_1.3 = eco-src metal-src metal-layout metal-timing
RELEASE_CHECKS_1.3 = metal-check
RELEASE_FIRST_1.4 = eco-src metal-src metal-layout
RELEASE_VARS_1.4 = $(METAL_1_4_VARS)
RELEASE_TARGETS_1.4 = metal-src metal-layout metal-timing
RELEASE_CHECKS_1.4 = metal-check
RELEASE_FIRST_1.5 = eco-src metal-src metal-layout metal-1.4-layout
RELEASE_VARS_1.5 = $(METAL_1_5_VARS)
RELEASE_TARGETS_1.5 = metal-src metal-layout metal-timing
RELEASE_CHECKS_1.5 = metal-check
SIGNOFF_FLAGS ?=
signoff:
	$(if $(RELEASE_FIRST_$(RELEASE)),$(MAKE) --no-print-directory $(RELEASE_FIRST_$(RELEASE)))
	$(MAKE) --no-print-directory views routed-picture $(RELEASE_TARGETS_$(RELEASE)) $(RELEASE_VARS_$(RELEASE))
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_$(RELEASE)) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_$(RELEASE).log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	for check in $(OWN_CHECKS) $(RELEASE_CHECKS_$(RELEASE)); do \
	  echo "signoff: running $$check"; \
	  if $(MAKE) --no-print-directory $$check $(RELEASE_VARS_$(RELEASE)) > build/signoff_$(RELEASE)_$$check.log 2>&1; then \
	    echo "signoff: $$check passed"; \
	  elif grep -q "^$$check " signoff/pending 2>/dev/null; then \
	    echo "signoff: $$check failed and is pending, see build/signoff_$(RELEASE)_$$check.log"; \
	  else \
	    echo "signoff: $$check failed, see build/signoff_$(RELEASE)_$$check.log"; status=1; \
	  fi; \
	done; \
	exit $$status
