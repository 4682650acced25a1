# Metal-only ECO on the release 1.2 layout, rehearsed with a patch of the 1.1 RTL

METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_RTL := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL))
METAL_SYNTH := $(METAL_DIR)/synth
METAL_FLOW := $(METAL_DIR)/flow
METAL_REPORTS := $(METAL_DIR)/reports
# The patches of the change on top of release 1.1's, and the 1.2 layout that it starts from
METAL_PATCHES ?= $(sort $(wildcard eco/rehearsal/*.patch))
METAL_START := build/spares/flow

.PHONY: metal-src metal-synth

# Patch a copy of the frozen sources, first with release 1.1's patches
metal-src: $(METAL_SRC)/applied
$(METAL_SRC)/applied: $(call hash,$(RTL) $(sort $(wildcard tb/*.sv tb/models/*.v)) $(ECO_PATCHES) $(METAL_PATCHES))
	@test -n "$(METAL_PATCHES)" || { echo "metal-src: no patch in eco/rehearsal/ and none given in METAL_PATCHES"; exit 1; }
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

# Spare types with their count in a single cluster
SPARE_CELL_TYPES := inv=sky130_fd_sc_hd__inv_2=2 nand2=sky130_fd_sc_hd__nand2_2=2 nor2=sky130_fd_sc_hd__nor2_2=2 \
  a21oi=sky130_fd_sc_hd__a21oi_1=1 o21ai=sky130_fd_sc_hd__o21ai_1=1 mux2=sky130_fd_sc_hd__mux2_2=1 \
  xor2=sky130_fd_sc_hd__xor2_1=1 xnor2=sky130_fd_sc_hd__xnor2_1=1 buf=sky130_fd_sc_hd__buf_8=1

# The changed cones, cut to the nets that the layout already has and mapped onto the spare types
# METAL_LAYOUT is the layout that the patch goes into, which has the 1.1 registers by name.
METAL_LAYOUT ?= $(METAL_START)
.PHONY: metal-patch
metal-patch: $(METAL_REPORTS)/patch.tcl
$(METAL_REPORTS)/patch.tcl: $(call hash,$(ECO_SYNTH)/saft.v $(METAL_SYNTH)/saft.v $(METAL_LAYOUT)/final.v eco/metal_patch.py eco/find_patch.py tools/spare_map.tcl) $(KIT_FILES)
	@mkdir -p $(@D)
	python3 eco/metal_patch.py --old $(ECO_SYNTH)/saft.v --new $(METAL_SYNTH)/saft.v --layout $(METAL_LAYOUT)/final.v \
	  --def $(METAL_LAYOUT)/final.def $(addprefix --liberty ,$(ECO_LIBERTY)) --map "$(MAP_SPARES)" \
	  $(addprefix --spare ,$(SPARE_CELL_TYPES)) --work $(METAL_DIR)/proof --patch $@.part --report $(METAL_REPORTS)/patch.txt
	mv $@.part $@
