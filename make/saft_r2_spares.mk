# Spare cell clusters of saft_r2, in the base layers from its first layout

R2_FLOW ?= $(R2_DIR)/flow
R2_SPARES ?= $(R2_DIR)/spares
R2_SPARE_LEFS := --lef $(CELL_LEF) $(foreach sram,$(SRAMS),--lef $(KIT_DIR)/$(sram).lef)
R2_SPARE_MAKE = $(MAKE) --no-print-directory LEVEL=saft_r2 TOP=$(R2_TOP) SYNTH_DIR=$(R2_SYNTH) FLOW_DIR=$(R2_FLOW)

.PHONY: r2-spares r2-spare-report r2-spare-report-bad r2-spare-picture \
  r2-spare-report-check r2-spare-report-bad-check r2-spare-picture-draw

# Clusters over the stitched placement
$(R2_SPARES)/clusters.tcl: $(call hash,$(R2_FLOW)/8_stitch.def scripts/spare_plan.py scripts/spare_layout.py) $(KIT_FILES)
	@mkdir -p $(@D)
	python3 scripts/spare_plan.py --def $(R2_FLOW)/8_stitch.def $(R2_SPARE_LEFS) --tcl $@.part --report $(R2_SPARES)/plan.txt
	mv $@.part $@

# Spare stage between scan stitching and the clock tree
$(R2_FLOW)/8_spares.odb: $(R2_FLOW)/8_stitch.odb $(R2_SPARES)/clusters.tcl \
  $(call hash,flow/spares.tcl flow/new_cells.tcl flow/scan_chains.tcl flow/settings.tcl flow/level_saft_r2.tcl)
	LEVEL=saft_r2 FLOW_DIR=$(R2_FLOW) SPARE_CLUSTERS=$(R2_SPARES)/clusters.tcl SPARE_REPORTS=$(R2_SPARES) \
	  $(ROUTE) $(R2_FLOW)/8_spares.log flow/spares.tcl
# The stage writes these files too. The recipe makes make read their dates again.
$(R2_FLOW)/8_spares.def $(R2_FLOW)/8_spares.v: $(R2_FLOW)/8_spares.odb
	@test -f $@
r2-spares: r2-synth
	$(R2_SPARE_MAKE) $(R2_FLOW)/8_spares.def

# Reach, mix and area of the spares as placed
# The check fails when a logic cell lies beyond 150 um of every cluster, when the output unit or
# register file holds fewer spares of a type than twice the metal-only draw of saft there, or
# when the spare area leaves 5 to 7% of the logic cell area.
# Set R2_SPARE_DEF to measure a later layout, the final one for instance.
R2_SPARE_MEASURE = python3 scripts/spare_plan.py --measure $(R2_SPARE_LEFS)
R2_SPARE_DEF ?= $(R2_FLOW)/8_spares.def
R2_SPARE_STAGE = $(basename $(notdir $(R2_SPARE_DEF)))
r2-spare-report: r2-spares
	$(MAKE) --no-print-directory r2-spare-report-check
r2-spare-report-check:
	$(R2_SPARE_MEASURE) --def $(R2_SPARE_DEF) --report $(R2_SPARES)/report_$(R2_SPARE_STAGE).txt \
	  --names $(R2_SPARES)/names_$(R2_SPARE_STAGE).txt

# The same check on a copy of the DEF without the cluster that alone reaches the most logic,
# which must fail
r2-spare-report-bad: r2-spares
	$(MAKE) --no-print-directory r2-spare-report-bad-check
r2-spare-report-bad-check:
	python3 scripts/spare_plan.py $(R2_SPARE_LEFS) --def $(R2_SPARE_DEF) --cut $(R2_SPARES)/cut_cluster_$(R2_SPARE_STAGE).def
	rm -f $(R2_SPARES)/report_bad_$(R2_SPARE_STAGE).txt
	@if $(R2_SPARE_MEASURE) --def $(R2_SPARES)/cut_cluster_$(R2_SPARE_STAGE).def \
	  --report $(R2_SPARES)/report_bad_$(R2_SPARE_STAGE).txt; then \
	  echo "the spare check passed a layout without one cluster"; exit 1; \
	elif ! grep -q '^FAIL .* beyond 150 um' $(R2_SPARES)/report_bad_$(R2_SPARE_STAGE).txt; then \
	  echo "the spare check stopped without measuring the layout without one cluster"; exit 1; \
	else \
	  echo "the spare check failed the layout without one cluster, as it must"; \
	fi

# Picture of the clusters over the logic
r2-spare-picture: r2-spares
	$(MAKE) --no-print-directory r2-spare-picture-draw
r2-spare-picture-draw: r2-spare-report-check
	python3 eco/cells_picture.py --def $(R2_SPARE_DEF) $(addprefix --lef ,$(CELL_LEF) $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef)) \
	  --new-cells $(R2_SPARES)/names_$(R2_SPARE_STAGE).txt --output $(R2_SPARES)/spare_clusters_$(R2_SPARE_STAGE).png
