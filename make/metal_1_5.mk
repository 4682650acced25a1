# Release 1.5: BUSY and DONE change at the same edge, a metal-only ECO on the release 1.4 layout
# Its sources are release 1.4's with the patches of eco/release_1_5 on top, and its patch is the
# structure there, in the nets of the 1.4 layout. The volume_done register that the change removes
# stays in the layout as a scan flop that feeds only its chain.
METAL_1_5_DIR ?= build/metal_1_5
METAL_1_5_REMOVED := u_sequencer.volume_done
METAL_1_5_THROUGH := _56542_/A1 _56542_/A2
METAL_1_5_STRUCTURES ?= $(sort $(wildcard eco/release_1_5/*_structure.v))
METAL_1_5_PATCHES = $(sort $(wildcard eco/release_1_3/*.patch)) $(sort $(wildcard eco/release_1_4/*.patch)) \
  $(sort $(wildcard eco/release_1_5/*.patch))
METAL_1_5 = METAL_DIR=$(METAL_1_5_DIR) METAL_NET_PREFIX=metal_1_5_ METAL_START=$(METAL_1_4_DIR)/flow \
  METAL_OLD=$(METAL_1_4_DIR)/synth/saft.v METAL_START_REPORT=build/metal/reports/metal_layout.txt \
  METAL_PATCHES="$(METAL_1_5_PATCHES)" METAL_STRUCTURES="$(METAL_1_5_STRUCTURES)" METAL_REMOVED="$(METAL_1_5_REMOVED)" \
  METAL_THROUGH="$(METAL_1_5_THROUGH)"
METAL_1_5_VARS = $(METAL_1_5) $(call metal_vars,$(METAL_1_5_DIR))
.PHONY: metal-1.5-src metal-1.5-synth metal-1.5-patch metal-1.5-layout metal-1.5-timing metal-1.5-check metal-1.5-picture \
  metal-1.5-reports
metal-1.5-src metal-1.5-synth:
	$(MAKE) --no-print-directory $(patsubst metal-1.5-%,metal-%,$@) $(METAL_1_5)
metal-1.5-patch metal-1.5-layout metal-1.5-timing metal-1.5-check metal-1.5-picture metal-1.5-reports: metal-1.4-synth metal-1.4-layout
	$(MAKE) --no-print-directory $(patsubst metal-1.5-%,metal-%,$@) $(METAL_1_5)
