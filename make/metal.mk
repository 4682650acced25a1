# Metal-only ECOs: release 1.3 on the release 1.2 layout, release 1.4 on the release 1.3 layout
# The variables give release 1.3's build. Release 1.4 builds with the same rules in a second make,
# with the variables of METAL_1_4 below. The rehearsal of this flow builds with
# METAL_DIR=build/rehearsal and METAL_PATCHES="eco/rehearsal/rtl.patch eco/rehearsal/tb.patch".

METAL_DIR ?= build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_RTL := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL))
METAL_SYNTH := $(METAL_DIR)/synth
# The netlist synthesized from the changed RTL, which saft_r2 takes from its own synthesis
METAL_NEW ?= $(METAL_SYNTH)/saft.v
METAL_FLOW := $(METAL_DIR)/flow
METAL_REPORTS := $(METAL_DIR)/reports
# The patches of the change on top of release 1.1's, and the 1.2 layout that it starts from
METAL_PATCHES ?= $(sort $(wildcard eco/release_1_3/*.patch))
METAL_START ?= build/spares/flow
METAL_SPARES ?= build/spares/reports/spares.txt
# The netlist synthesized from the RTL of the start layout, and the metal-only report of the start
# layout if it has one, which names the spare flops that took registers
METAL_OLD ?= $(ECO_SYNTH)/saft.v
METAL_START_REPORT ?=
# Prefix of the nets that the patch adds, which must differ from an earlier patch's
METAL_NET_PREFIX ?= metal_
# Pins whose worst paths the timing reports give stage by stage, before and after the patch
METAL_THROUGH ?=
# Registers that the change removes, which stay in the layout
METAL_REMOVED ?=

.PHONY: metal-src metal-synth

# Patch a copy of the frozen sources, first with release 1.1's patches
metal-src: $(METAL_SRC)/applied
$(METAL_SRC)/applied: $(call hash,$(RTL) $(sort $(wildcard tb/*.sv tb/models/*.v)) $(ECO_PATCHES) $(METAL_PATCHES))
	@test -n "$(METAL_PATCHES)" || { echo "metal-src: no patch in eco/release_1_3/ and none given in METAL_PATCHES"; exit 1; }
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  echo "metal-src: applying $$patch"; \
	  patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	touch $@
$(METAL_RTL): $(METAL_SRC)/applied
	@test -f $@

# Synthesis of the patched RTL with the unchanged script
metal-synth: $(METAL_SYNTH)/saft.v
$(METAL_SYNTH)/saft.v: $(call hash,$(METAL_RTL) tools/synth.tcl $(CONSTRAINTS)) $(KIT_FILES)
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(METAL_SYNTH) $(FLOW_THREADS) $(METAL_RTL) 2>&1 | tee $(METAL_SYNTH)/synth.log; test $${PIPESTATUS[0]} -eq 0

# The changed cones, cut to the nets that the layout already has and mapped onto the spare types
# METAL_LAYOUT is the layout that the patch goes into, which has the 1.1 registers by name. The
# mapping takes the least area. A patch on a critical path comes as a structure whose late gates
# are given as spare types (the rehearsal mapped for a 2.0 ns period instead, with
# METAL_MAP_PERIOD=2.0, and took 148 spares where 83 served).
METAL_LAYOUT ?= $(METAL_START)
METAL_MAP_PERIOD ?=
# A driver's reach is the wire that keeps its output within the 1.0 ns transition limit less a
# fifth, at the slow corner, from a 0.3 ns input transition, at 0.2 fF per um.
METAL_REACH := --transition 0.8 --input-transition 0.3 --wire-capacitance 0.2
# Structures in layout nets that replace the cut cones of the endpoints that they drive
METAL_STRUCTURES ?= $(sort $(wildcard $(dir $(firstword $(METAL_PATCHES)))*_structure.v))
.PHONY: metal-patch
metal-patch: $(METAL_REPORTS)/patch.tcl
$(METAL_REPORTS)/patch.tcl: $(call hash,make/metal.mk $(METAL_OLD) $(METAL_NEW) $(METAL_LAYOUT)/final.v $(METAL_SPARES) eco/metal_patch.py eco/find_patch.py tools/spare_map.tcl $(METAL_STRUCTURES) $(METAL_START_REPORT)) $(KIT_FILES)
	@mkdir -p $(@D)
	python3 eco/metal_patch.py --old $(METAL_OLD) $(if $(METAL_START_REPORT),--start-report $(METAL_START_REPORT)) --new $(METAL_NEW) --layout $(METAL_LAYOUT)/final.v \
	  --def $(METAL_LAYOUT)/final.def $(addprefix --liberty ,$(ECO_LIBERTY)) --map "$(MAP_SPARES)" \
	  --spares $(METAL_SPARES) $(METAL_REACH) $(if $(METAL_MAP_PERIOD),--period $(METAL_MAP_PERIOD)) $(addprefix --structure ,$(METAL_STRUCTURES)) \
	  $(addprefix --removed ,$(METAL_REMOVED)) \
	  --work $(METAL_DIR)/proof --patch $@.part --report $(METAL_REPORTS)/patch.txt
	mv $@.part $@

# Netlist edit and routing on the 1.2 final database
$(METAL_FLOW)/13_metal.odb: $(METAL_START)/12_finish.odb $(METAL_START)/chains.txt $(METAL_REPORTS)/patch.tcl \
  $(METAL_DIR)/start/start_max.spef $(call hash,eco/metal.tcl eco/metal_procs.tcl flow/trunk_repair.tcl $(CONSTRAINTS)) $(SETTINGS)
	@mkdir -p $(@D)
	FLOW_DIR=$(METAL_FLOW) METAL_NET_PREFIX=$(METAL_NET_PREFIX) METAL_START=$(METAL_START)/12_finish.odb METAL_PATCH=$(METAL_REPORTS)/patch.tcl \
	  METAL_START_PARASITICS=$(METAL_DIR)/start/start \
	  METAL_REPORTS=$(METAL_REPORTS) METAL_CHAINS_IN=$(METAL_START)/chains.txt $(ROUTE) $(METAL_FLOW)/13_metal.log eco/metal.tcl
$(METAL_FLOW)/chains.txt: $(METAL_FLOW)/13_metal.odb
	@test -f $@

# Slew repair with spare buffers
$(METAL_FLOW)/14_metal_repair.odb: $(METAL_FLOW)/13_metal.odb $(call hash,eco/metal_repair.tcl eco/metal_procs.tcl flow/trunk_repair.tcl $(CONSTRAINTS)) $(SETTINGS)
	FLOW_DIR=$(METAL_FLOW) METAL_NET_PREFIX=$(METAL_NET_PREFIX) METAL_REPORTS=$(METAL_REPORTS) $(ROUTE) $(METAL_FLOW)/14_metal_repair.log eco/metal_repair.tcl

# Parasitics and timing of the patched layout, and of the 1.2 layout before it
# Timing repair would add or resize cells, so the timing stage only reports.
$(METAL_FLOW)/metal_max.spef $(METAL_FLOW)/metal_nom.spef $(METAL_FLOW)/metal_min.spef &: $(METAL_FLOW)/14_metal_repair.odb $(call hash,flow/extract.tcl)
	FLOW_DIR=$(METAL_FLOW) EXTRACT_STAGE=14_metal_repair EXTRACT_OUTPUT=$(METAL_FLOW)/metal $(ROUTE) $(METAL_FLOW)/metal_extract.log flow/extract.tcl
$(METAL_REPORTS)/timing.txt: $(METAL_FLOW)/metal_max.spef $(call hash,eco/metal_timing.tcl $(CONSTRAINTS))
	FLOW_DIR=$(METAL_FLOW) METAL_NET_PREFIX=$(METAL_NET_PREFIX) TIMING_STAGE=14_metal_repair TIMING_PARASITICS=$(METAL_FLOW)/metal TIMING_REPORT=$@.part \
	  TIMING_SPARES=$(METAL_REPORTS)/used.txt TIMING_MISSES=$(METAL_REPORTS)/misses.txt TIMING_THROUGH="$(METAL_THROUGH)" $(ROUTE) $(METAL_FLOW)/timing.log eco/metal_timing.tcl
	mv $@.part $@
$(METAL_DIR)/start/start_max.spef $(METAL_DIR)/start/start_nom.spef $(METAL_DIR)/start/start_min.spef &: $(METAL_START)/12_finish.odb $(call hash,flow/extract.tcl)
	@mkdir -p $(@D)
	FLOW_DIR=$(METAL_START) EXTRACT_STAGE=12_finish EXTRACT_OUTPUT=$(METAL_DIR)/start/start $(ROUTE) $(METAL_DIR)/start/extract.log flow/extract.tcl
$(METAL_REPORTS)/timing_start.txt: $(METAL_DIR)/start/start_max.spef $(call hash,eco/metal_timing.tcl $(CONSTRAINTS))
	FLOW_DIR=$(METAL_START) TIMING_STAGE=12_finish TIMING_PARASITICS=$(METAL_DIR)/start/start TIMING_REPORT=$@.part \
	  TIMING_SPARES=$(METAL_REPORTS)/used.txt TIMING_THROUGH="$(METAL_THROUGH)" $(ROUTE) $(METAL_DIR)/start/timing.log eco/metal_timing.tcl
	mv $@.part $@

# Final database, DEF and netlist, with the fill of the start database
$(METAL_FLOW)/12_finish.odb: $(METAL_FLOW)/14_metal_repair.odb $(call hash,eco/metal_finish.tcl) $(SETTINGS)
	FLOW_DIR=$(METAL_FLOW) $(ROUTE) $(METAL_FLOW)/12_finish.log eco/metal_finish.tcl
$(METAL_FLOW)/final.def $(METAL_FLOW)/final.v: $(METAL_FLOW)/12_finish.odb
	@test -f $@

.PHONY: metal-layout metal-timing metal-check
metal-layout: $(METAL_FLOW)/12_finish.odb $(METAL_FLOW)/chains.txt
metal-timing: $(METAL_REPORTS)/timing.txt $(METAL_REPORTS)/timing_start.txt

# The patch closes only without a miss: no spare or leaf beyond its reach, and no setup, hold or
# transition miss on the extracted parasitics
define metal_check
@if grep -q '^miss ' $(1); then \
  grep '^miss ' $(1); echo "metal-check: the patch misses, see $(1)"; exit 1; \
elif ! grep -q '^misses:' $(1); then \
  echo "metal-check: $(1) has no list of misses"; exit 1; \
else \
  echo "metal-check: the patch closes"; \
fi
endef
metal-check: $(METAL_REPORTS)/timing.txt
	$(call metal_check,$<)

# The check on a timing report with a miss, which it must fail
.PHONY: metal-check-bad
test: metal-check-bad
metal-check-bad:
	@if $(MAKE) --no-print-directory metal-check-report METAL_CHECK_REPORT=tests/cases/metal_timing_miss.txt; then \
	  echo "metal-check passed a timing report with a miss"; exit 1; \
	else \
	  echo "metal-check failed the timing report with a miss, as it must"; \
	fi
.PHONY: metal-check-report
metal-check-report:
	$(call metal_check,$(METAL_CHECK_REPORT))

# The view, report and check rules on the patched layout, for a second make
metal_vars = FINAL_ODB=$(1)/flow/12_finish.odb FINAL_DEF=$(1)/flow/final.def FINAL_NETLIST=$(1)/flow/final.v \
  FINAL_GDS=$(1)/flow/final.gds SYNTH_NETLIST=$(1)/synth/saft.v VIEW_DIR=$(1)/views \
  SCAN_NETLIST=$(1)/flow/final.v SCAN_CHAINS=$(1)/flow/chains.txt FLOORPLAN_DEF=$(1)/flow/final.def \
  RESET_RTL="$(patsubst rtl/%,$(1)/src/rtl/%,$(RTL))" RESET_NETLIST=$(1)/synth/saft.v
METAL_VARS = $(call metal_vars,$(METAL_DIR))

# GDS, trunk and clock reports and the scan shift of the patched layout
.PHONY: metal-reports
metal-reports: metal-layout
	$(MAKE) --no-print-directory gds trunk-report clock-report scan-shift $(METAL_VARS)

# Picture of the spares that the patch uses, over the logic
.PHONY: metal-picture
metal-picture: $(METAL_REPORTS)/metal_cells.png
$(METAL_REPORTS)/metal_cells.png: $(METAL_FLOW)/final.def $(METAL_REPORTS)/used.txt $(call hash,eco/cells_picture.py scripts/spare_layout.py) $(KIT_FILES)
	python3 eco/cells_picture.py --def $(METAL_FLOW)/final.def $(addprefix --lef ,$(CELL_LEF) $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef)) \
	  --new-cells $(METAL_REPORTS)/used.txt --output $@

# Release 1.4: the larger depth on a peak tie, a metal-only ECO on the release 1.3 layout
# Its sources are release 1.3's with the patches of eco/release_1_4 on top, and its patch is the
# structure there, in the nets of the 1.3 layout. The rules above build it in build/metal_1_4
# once the 1.3 layout is built. A try of another structure builds with its own METAL_1_4_DIR and
# METAL_1_4_STRUCTURES.
METAL_1_4_DIR ?= build/metal_1_4
METAL_1_4_STRUCTURES ?= $(sort $(wildcard eco/release_1_4/*_structure.v))
METAL_1_4 = METAL_DIR=$(METAL_1_4_DIR) METAL_NET_PREFIX=metal_1_4_ METAL_START=build/metal/flow METAL_OLD=build/metal/synth/saft.v \
  METAL_START_REPORT=build/metal/reports/metal_layout.txt \
  METAL_PATCHES="$(sort $(wildcard eco/release_1_3/*.patch)) $(sort $(wildcard eco/release_1_4/*.patch))" \
  METAL_STRUCTURES="$(METAL_1_4_STRUCTURES)" METAL_THROUGH="eco_108/C eco_123/C1 eco_75/B2 eco_286/B u_output.u_gate_peak.u_cell/GATE"
METAL_1_4_VARS = $(METAL_1_4) $(call metal_vars,$(METAL_1_4_DIR))
.PHONY: metal-1.4-src metal-1.4-synth metal-1.4-patch metal-1.4-layout metal-1.4-timing metal-1.4-check metal-1.4-picture \
  metal-1.4-reports
metal-1.4-src metal-1.4-synth:
	$(MAKE) --no-print-directory $(patsubst metal-1.4-%,metal-%,$@) $(METAL_1_4)
metal-1.4-patch metal-1.4-layout metal-1.4-timing metal-1.4-check metal-1.4-picture metal-1.4-reports: metal-synth metal-layout
	$(MAKE) --no-print-directory $(patsubst metal-1.4-%,metal-%,$@) $(METAL_1_4)
