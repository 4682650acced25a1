# Derivative saft_r2: the engine at aperture radius 2, from the release 1.5 sources

R2_DIR := build/saft_r2
R2_SRC := $(R2_DIR)/src
R2_RTL := $(patsubst rtl/%,$(R2_SRC)/rtl/%,$(subst rtl/saft.sv,rtl/saft_r2.sv,$(RTL)))
# Release 1.1, 1.3, 1.4 and 1.5 patches, then the derivative's own
R2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/release_1_3/*.patch)) $(sort $(wildcard eco/release_1_4/*.patch)) \
  $(sort $(wildcard eco/release_1_5/*.patch)) $(sort $(wildcard saft_r2/*.patch))

.PHONY: r2-src

# Patch a copy of the sources, and name its top saft_r2 in the design and the bench
# The top's file is renamed in the copy alone, so that both levels keep one RTL. The radius comes
# from the define SAFT_RADIUS, which the level's design file gives.
r2-src: $(R2_SRC)/applied
$(R2_SRC)/applied: $(call hash,$(RTL) $(sort $(wildcard tb/*.sv tb/models/*.v)) $(R2_PATCHES))
	rm -rf $(R2_SRC) && mkdir -p $(R2_SRC)
	cp -r rtl tb $(R2_SRC)/
	@for patch in $(R2_PATCHES); do \
	  echo "r2-src: applying $$patch"; \
	  patch -d $(R2_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	sed 's/^module saft$$/module saft_r2/' $(R2_SRC)/rtl/saft.sv > $(R2_SRC)/rtl/saft_r2.sv
	rm $(R2_SRC)/rtl/saft.sv
	test $$(grep -c '^module saft_r2$$' $(R2_SRC)/rtl/saft_r2.sv) -eq 1
	sed -i 's/^  saft dut ($$/  saft_r2 dut (/' $(R2_SRC)/tb/saft_tb.sv
	test $$(grep -c '^  saft_r2 dut ($$' $(R2_SRC)/tb/saft_tb.sv) -eq 1
	touch $@
$(R2_RTL): $(R2_SRC)/applied
	@test -f $@

# Synthesis at radius 2, with the top and defines of the level's design file
R2_SYNTH := $(R2_DIR)/synth
R2_TOP := $(shell python3 -c 'import json; print(json.load(open("saft_r2/design.json"))["top"])')
R2_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("saft_r2/design.json"))["defines"]))')
.PHONY: r2-synth r2-equivalence-synth
r2-synth: $(R2_SYNTH)/$(R2_TOP).v
$(R2_SYNTH)/$(R2_TOP).v: $(call hash,$(R2_RTL) saft_r2/design.json tools/synth.tcl $(CONSTRAINTS)) $(KIT_FILES)
	@mkdir -p $(@D)
	SYNTH_TOP=$(R2_TOP) SYNTH_DEFINES="$(R2_DEFINES)" $(SYNTHESIZE) $(R2_SYNTH) $(FLOW_THREADS) $(R2_RTL) 2>&1 | tee $(R2_SYNTH)/synth.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Equivalence of the synthesized netlist with the reference of the same run
r2-equivalence-synth: $(R2_SYNTH)/$(R2_TOP).v
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_TOP=$(R2_TOP) EQUIVALENCE_SYNTH=$(R2_SYNTH) \
	  EQUIVALENCE_NETLIST=$(R2_SYNTH)/$(R2_TOP).v EQUIVALENCE_FOLDER=$(R2_DIR)/equivalence_synth

# The derivative's sources at radius 3 against the release 1.5 netlist
# The reference of the patched sources at SAFT_RADIUS=3 is proved equal to the netlist that
# synthesis made of the 1.5 sources, which is itself proved equal to them. The check takes a
# few seconds once both exist.
R2_SAME_DIR ?= build/saft_r2/same_at_radius_3
R2_SAME_RTL ?= $(R2_RTL)
METAL_1_5_SYNTH := build/metal_1_5/synth
.PHONY: r2-same-at-radius-3 r2-same-at-radius-3-check r2-same-at-radius-3-bad
r2-same-at-radius-3: r2-src metal-1.5-synth
	$(MAKE) --no-print-directory r2-same-at-radius-3-check
r2-same-at-radius-3-check:
	@mkdir -p $(R2_SAME_DIR)
	$(call write_reference,$(R2_SAME_DIR)/reference.v,saft_r2,SAFT_RADIUS=3,$(R2_SAME_RTL))
	$(call check_equivalence,$(R2_SAME_DIR)/check,$(R2_SAME_DIR)/reference.v,$(METAL_1_5_SYNTH)/saft.v,$(METAL_1_5_SYNTH)/stages,saft_r2,saft)

# The same check on a copy whose GATE resets with END at depth 0, which it must find not
# equivalent (the checker's exit 1, not a check that gave no answer)
# A fault that shows only after a volume has started lies too deep for the checker's budget.
R2_BAD_DIR := build/saft_r2/same_at_radius_3_bad
r2-same-at-radius-3-bad: r2-src metal-1.5-synth
	rm -rf $(R2_BAD_DIR) && mkdir -p $(R2_BAD_DIR)
	cp -r $(R2_SRC)/rtl $(R2_BAD_DIR)/
	sed -i "s/^      gate_end <= '1;$$/      gate_end <= '0;/" $(R2_BAD_DIR)/rtl/saft_regs.sv
	test $$(grep -c "^      gate_end <= '0;$$" $(R2_BAD_DIR)/rtl/saft_regs.sv) -eq 1
	@if $(MAKE) --no-print-directory r2-same-at-radius-3-check R2_SAME_DIR=$(R2_BAD_DIR)/same \
	  R2_SAME_RTL="$(patsubst $(R2_SRC)/%,$(R2_BAD_DIR)/%,$(R2_RTL))"; then \
	  echo "r2-same-at-radius-3 passed a changed copy"; exit 1; \
	elif ! grep -q 'exit 1' $(R2_BAD_DIR)/same/check/equivalence.log; then \
	  echo "r2-same-at-radius-3 gave no verdict on the changed copy, see $(R2_BAD_DIR)/same/check/equivalence.log"; exit 1; \
	else \
	  echo "r2-same-at-radius-3 found the changed copy not equivalent, as it must"; \
	fi
