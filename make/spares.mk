# Release 1.2: spare cells in the base layers of the release 1.1 layout

SPARE_DIR := build/spares
SPARE_FLOW := $(SPARE_DIR)/flow
SPARE_REPORTS := $(SPARE_DIR)/reports
SPARE_LEFS := $(addprefix --lef ,$(CELL_LEF) $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef))

# The view, report and check rules on the spare layout, for a second make
# Spares add no function, so the 1.1 sources and netlist stay the reference.
SPARE_VARS = FINAL_ODB=$(SPARE_FLOW)/12_finish.odb FINAL_DEF=$(SPARE_FLOW)/final.def FINAL_NETLIST=$(SPARE_FLOW)/final.v \
  FINAL_GDS=$(SPARE_FLOW)/final.gds SYNTH_NETLIST=$(ECO_SYNTH)/saft.v VIEW_DIR=$(SPARE_DIR)/views \
  SCAN_NETLIST=$(SPARE_FLOW)/final.v SCAN_CHAINS=$(SPARE_FLOW)/chains.txt FLOORPLAN_DEF=$(SPARE_FLOW)/final.def \
  RESET_RTL="$(ECO_RTL)" RESET_NETLIST=$(ECO_SYNTH)/saft.v

# Clusters over the logic of the 1.1 layout
$(SPARE_REPORTS)/clusters.tcl: $(call hash,$(ECO_FLOW)/final.def eco/spare_clusters.py scripts/spare_layout.py) $(KIT_FILES)
	@mkdir -p $(@D)
	python3 eco/spare_clusters.py --def $(ECO_FLOW)/final.def $(SPARE_LEFS) --tcl $@.part --report $(SPARE_REPORTS)/clusters.txt
	mv $@.part $@

# Spare stage on the 1.1 final database, then fill and the final files
$(SPARE_FLOW)/15_spares.odb: $(ECO_FLOW)/12_finish.odb $(SPARE_REPORTS)/clusters.tcl $(call hash,eco/spares.tcl flow/new_cells.tcl flow/trunk_repair.tcl) $(SETTINGS)
	@mkdir -p $(@D)
	FLOW_DIR=$(SPARE_FLOW) SPARE_START=$(ECO_FLOW)/12_finish.odb SPARE_CLUSTERS=$(SPARE_REPORTS)/clusters.tcl \
	  SPARE_REPORTS=$(SPARE_REPORTS) $(ROUTE) $(SPARE_FLOW)/15_spares.log eco/spares.tcl
$(SPARE_FLOW)/12_finish.odb: $(SPARE_FLOW)/15_spares.odb $(call hash,flow/finish.tcl) $(SETTINGS)
	FLOW_DIR=$(SPARE_FLOW) FINISH_START=15_spares $(ROUTE) $(SPARE_FLOW)/12_finish.log flow/finish.tcl
$(SPARE_FLOW)/final.def $(SPARE_FLOW)/final.v: $(SPARE_FLOW)/12_finish.odb
	@test -f $@
$(SPARE_FLOW)/chains.txt: $(ECO_FLOW)/chains.txt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: spare-layout spare-report spare-picture
spare-layout: $(SPARE_FLOW)/12_finish.odb $(SPARE_FLOW)/chains.txt

# Distances from the logic to the spares as placed
spare-report: $(SPARE_REPORTS)/distances.txt
$(SPARE_REPORTS)/distances.txt: $(SPARE_FLOW)/final.def $(call hash,eco/spare_clusters.py scripts/spare_layout.py) $(KIT_FILES)
	python3 eco/spare_clusters.py --def $(SPARE_FLOW)/final.def $(SPARE_LEFS) --measure $(SPARE_REPORTS)/spares.txt --report $@.part
	mv $@.part $@

# Picture of the spare clusters over the logic
spare-picture: $(SPARE_REPORTS)/spare_clusters.png
$(SPARE_REPORTS)/spare_clusters.png: $(SPARE_FLOW)/final.def $(call hash,eco/cells_picture.py scripts/spare_layout.py) $(KIT_FILES)
	cut -d ' ' -f 1 $(SPARE_REPORTS)/spares.txt > $(SPARE_REPORTS)/spare_names.txt
	python3 eco/cells_picture.py --def $(SPARE_FLOW)/final.def $(SPARE_LEFS) \
	  --new-cells $(SPARE_REPORTS)/spare_names.txt --output $@
