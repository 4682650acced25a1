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
