# saft_r2 release 1.1: DONE at the edge at which BUSY falls, a metal-only ECO on the release 1.0 layout

# Release 1.0 is rebuilt in a folder of its own from the release 1.4 sources of saft with the
# derivative's patches, and the metal-only stages of saft put the patch of release 1.1 into its
# final database. The level's views, reports and sign-off read the patched layout, with the
# floorplan, stitching and synthesis folders of the 1.0 layout, whose base layers it keeps.
R2_BASE_DIR := build/saft_r2_1_0
R2_BASE_PATCHES = $(filter-out eco/release_1_5/%,$(R2_PATCHES))
R2_ECO_DIR := build/saft_r2_1_1
R2_ECO_FLOW := $(R2_ECO_DIR)/flow
R2_1_1_THROUGH := _27934_/B1 _27934_/A1

.PHONY: r2-1.0-layout r2-1.1-patch r2-1.1-layout r2-1.1-timing r2-1.1-check

# The release 1.0 layout, the start of the patch
r2-1.0-layout:
	$(MAKE) --no-print-directory r2-finish R2_DIR=$(R2_BASE_DIR) R2_PATCHES="$(R2_BASE_PATCHES)"

# The metal-only patch of release 1.1 on the 1.0 layout
# The old netlist is the 1.0 synthesis and the new one the level's own. The patch takes no spare,
# so the 1.0 spare inventory only has to be read.
R2_METAL = LEVEL=saft_r2 TOP=$(R2_TOP) METAL_DIR=$(R2_ECO_DIR) METAL_NET_PREFIX=metal_r2_1_1_ \
  METAL_START=$(R2_BASE_DIR)/flow METAL_OLD=$(R2_BASE_DIR)/synth/$(R2_TOP).v METAL_NEW=$(R2_SYNTH)/$(R2_TOP).v \
  METAL_SPARES=$(R2_BASE_DIR)/spares/spares.txt METAL_STRUCTURES="$(sort $(wildcard saft_r2/release_1_1/*_structure.v))" \
  METAL_REMOVED=u_sequencer.volume_done METAL_THROUGH="$(R2_1_1_THROUGH)"
r2-1.1-patch r2-1.1-layout r2-1.1-timing r2-1.1-check: r2-1.0-layout r2-synth
	$(MAKE) --no-print-directory $(patsubst r2-1.1-%,metal-%,$@) $(R2_METAL)

# Files of the release layout for the level's view, report and check rules
R2_RELEASE_VARS = SYNTH_DIR=$(R2_BASE_DIR)/synth FLOW_DIR=$(R2_BASE_DIR)/flow \
  SYNTH_NETLIST=$(R2_SYNTH)/$(R2_TOP).v RESET_NETLIST=$(R2_SYNTH)/$(R2_TOP).v \
  FINAL_ODB=$(R2_ECO_FLOW)/12_finish.odb FINAL_DEF=$(R2_ECO_FLOW)/final.def FINAL_NETLIST=$(R2_ECO_FLOW)/final.v \
  FINAL_GDS=$(R2_ECO_FLOW)/final.gds SCAN_NETLIST=$(R2_ECO_FLOW)/final.v SCAN_CHAINS=$(R2_ECO_FLOW)/chains.txt \
  FLOORPLAN_DEF=$(R2_ECO_FLOW)/final.def
