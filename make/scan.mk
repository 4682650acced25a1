# Scan chains, scan shift and reset simulations

.PHONY: stitch scan-shift reset-sim check-scan-bad check-reset-bad

# Stitching on the placed database
$(FLOW_DIR)/8_stitch.odb: $(FLOW_DIR)/7_place.odb $(call hash,flow/stitch.tcl flow/scan_chains.tcl $(CONSTRAINTS)) $(SETTINGS)
# The stage writes these files too. The recipe makes make read their dates again, without which
# the views behind them were not rebuilt after the stage ran.
$(FLOW_DIR)/8_stitch.def $(FLOW_DIR)/8_stitch.v $(FLOW_DIR)/chains.txt: $(FLOW_DIR)/8_stitch.odb
	@test -f $@
stitch: $(FLOW_DIR)/8_stitch.odb

# Scan shift through every chain of the stitched netlist, or of a later one
SCAN_NETLIST ?= $(FLOW_DIR)/8_stitch.v
SCAN_CHAINS ?= $(FLOW_DIR)/chains.txt
SCAN_WORK ?= build/scan
SCAN_SHIFT = python3 scripts/scan_shift.py --simulator "$(SIMULATE_NETLIST)" --netlist $(SCAN_NETLIST) \
  --chains $(SCAN_CHAINS) --top $(TOP)
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(SCAN_SHIFT) --work $(SCAN_WORK)/shift

# The same run on a copy with chain 7 cut, which must fail
check-scan-bad: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@if $(SCAN_SHIFT) --work $(SCAN_WORK)/shift-bad --break-chain 7; then \
	  echo "the scan shift passed a netlist with a cut chain"; exit 1; \
	else \
	  echo "the scan shift failed the netlist with a cut chain, as it must"; \
	fi

# Four-state reset simulation of the RTL and the synthesized netlist
RESET_RTL ?= $(RTL)
RESET_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
RESET_DEFINES ?=
RESET_SIM = python3 scripts/reset_sim.py --simulator "$(SIMULATE_FOUR_STATE)" \
  --netlist-simulator "$(SIMULATE_NETLIST)" --rtl $(RESET_RTL) --netlist $(RESET_NETLIST) --top $(TOP) \
  $(addprefix --define ,$(RESET_DEFINES))
reset-sim: $(RESET_RTL) $(RESET_NETLIST)
	$(RESET_SIM) --work $(SCAN_WORK)/reset

# The same run with both resets released after 100 ns, before the core reset acts, which must fail
check-reset-bad: $(RESET_RTL) $(RESET_NETLIST)
	@if $(RESET_SIM) --work $(SCAN_WORK)/reset-bad --reset-ns 100; then \
	  echo "the reset simulation passed resets released too early"; exit 1; \
	else \
	  echo "the reset simulation failed resets released too early, as it must"; \
	fi
