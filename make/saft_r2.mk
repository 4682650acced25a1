# Derivative saft_r2: the engine at aperture radius 2, from the release 1.4 sources

R2_DIR := build/saft_r2
R2_SRC := $(R2_DIR)/src
R2_RTL := $(patsubst rtl/%,$(R2_SRC)/rtl/%,$(subst rtl/saft.sv,rtl/saft_r2.sv,$(RTL)))
# Release 1.1, 1.3 and 1.4 patches, then the derivative's own
R2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/release_1_3/*.patch)) $(sort $(wildcard eco/release_1_4/*.patch)) \
  $(sort $(wildcard saft_r2/*.patch))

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
