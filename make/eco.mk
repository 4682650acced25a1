# Release 1.1: the depth gate, as an ECO on the release 1.0 layout

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

# Patch a copy of the frozen sources
# rtl/ and tb/ stay as release 1.0 has them, so that make still rebuilds the 1.0 layout.
eco-src: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(call hash,$(RTL) $(sort $(wildcard tb/*.sv tb/models/*.v)) $(ECO_PATCHES))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	touch $@
$(ECO_RTL): $(ECO_SRC)/applied
	@test -f $@

# Synthesis of the patched RTL with the unchanged script
ECO_SYNTH := $(ECO_DIR)/synth
ECO_FLOW := $(ECO_DIR)/flow
ECO_REPORTS := $(ECO_DIR)/reports

# The view, report and check rules on the ECO's layout, for a second make
ECO_VARS = FINAL_ODB=$(ECO_FLOW)/12_finish.odb FINAL_DEF=$(ECO_FLOW)/final.def FINAL_NETLIST=$(ECO_FLOW)/final.v \
  FINAL_GDS=$(ECO_FLOW)/final.gds SYNTH_NETLIST=$(ECO_SYNTH)/saft.v VIEW_DIR=$(ECO_DIR)/views \
  SCAN_NETLIST=$(ECO_FLOW)/final.v SCAN_CHAINS=$(ECO_FLOW)/chains.txt FLOORPLAN_DEF=$(ECO_FLOW)/final.def \
  RESET_RTL="$(ECO_RTL)" RESET_NETLIST=$(ECO_SYNTH)/saft.v
$(ECO_SYNTH)/saft.v: $(call hash,$(ECO_RTL) tools/synth.tcl $(CONSTRAINTS)) $(KIT_FILES)
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(ECO_SYNTH) $(FLOW_THREADS) $(ECO_RTL) 2>&1 | tee $(ECO_SYNTH)/synth.log; test $${PIPESTATUS[0]} -eq 0

# The registers whose next state changed, and their cones
ECO_LIBERTY := $(CELL_LIB) $(SRAM_LIBS)
$(ECO_REPORTS)/patch.tcl: $(call hash,$(SYNTH_DIR)/saft.v $(ECO_SYNTH)/saft.v eco/find_patch.py) $(KIT_FILES)
	@mkdir -p $(@D)
	python3 eco/find_patch.py --old $(SYNTH_DIR)/saft.v --new $(ECO_SYNTH)/saft.v $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --work $(ECO_DIR)/proof --patch $@.part --report $(ECO_REPORTS)/patch.txt
	mv $@.part $@

# Layout stages of the ECO on the 1.0 final database
$(ECO_FLOW)/13_patch.odb: $(FLOW_DIR)/12_finish.odb $(FLOW_DIR)/chains.txt $(ECO_REPORTS)/patch.tcl $(call hash,eco/patch.tcl flow/new_cells.tcl) $(SETTINGS)
	@mkdir -p $(@D)
	FLOW_DIR=$(ECO_FLOW) ECO_START=$(FLOW_DIR)/12_finish.odb ECO_PATCH=$(ECO_REPORTS)/patch.tcl ECO_REPORTS=$(ECO_REPORTS) \
	  ECO_CHAINS_IN=$(FLOW_DIR)/chains.txt $(ROUTE) $(ECO_FLOW)/13_patch.log eco/patch.tcl
$(ECO_FLOW)/chains.txt: $(ECO_FLOW)/13_patch.odb
	@test -f $@
$(ECO_FLOW)/patch_max.spef $(ECO_FLOW)/patch_nom.spef $(ECO_FLOW)/patch_min.spef &: $(ECO_FLOW)/13_patch.odb $(call hash,flow/extract.tcl)
	FLOW_DIR=$(ECO_FLOW) EXTRACT_STAGE=13_patch EXTRACT_OUTPUT=$(ECO_FLOW)/patch $(ROUTE) $(ECO_FLOW)/patch_extract.log flow/extract.tcl
$(ECO_FLOW)/14_repair.odb: $(ECO_FLOW)/13_patch.odb $(ECO_FLOW)/patch_max.spef $(call hash,eco/repair.tcl flow/trunk_repair.tcl) $(SETTINGS)
	FLOW_DIR=$(ECO_FLOW) ECO_REPORTS=$(ECO_REPORTS) $(ROUTE) $(ECO_FLOW)/14_repair.log eco/repair.tcl
$(ECO_FLOW)/12_finish.odb: $(ECO_FLOW)/14_repair.odb $(call hash,flow/finish.tcl) $(SETTINGS)
	FLOW_DIR=$(ECO_FLOW) FINISH_START=14_repair $(ROUTE) $(ECO_FLOW)/12_finish.log flow/finish.tcl
$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v: $(ECO_FLOW)/12_finish.odb
	@test -f $@

.PHONY: eco-synth eco-patch eco-layout
eco-synth: $(ECO_SYNTH)/saft.v
eco-patch: $(ECO_REPORTS)/patch.tcl
eco-layout: $(ECO_FLOW)/12_finish.odb

# The frozen exceptions name exactly the cells that the ECO removes
.PHONY: eco-check
eco-check: $(ECO_FLOW)/13_patch.odb
	python3 eco/check_except.py --config signoff/saft_1_1.toml --removed $(ECO_REPORTS)/removed.txt

# Pictures of the new cells, on the whole die and on the register file and output unit
.PHONY: eco-picture
eco-picture: $(ECO_REPORTS)/eco_cells.png
$(ECO_REPORTS)/eco_cells.png: $(ECO_FLOW)/final.def $(call hash,eco/cells_picture.py scripts/spare_layout.py) $(KIT_FILES)
	python3 eco/cells_picture.py --def $(ECO_FLOW)/final.def $(addprefix --lef ,$(CELL_LEF) $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef)) \
	  --new-cells $(ECO_REPORTS)/new_cells.txt --output $@ --zoom 850 450 2150 950
