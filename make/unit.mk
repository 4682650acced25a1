# Unit testbenches

.PHONY: test-regs test-regs-bad
test: test-regs test-regs-bad

UNIT_DIR := build/unit
REGS_UNIT_RTL := rtl/saft_pkg.sv rtl/saft_sync.sv rtl/saft_clock_gate.sv
REGS_UNIT_BENCH := tb/models/sky130_fd_sc_hd__sdlclkp_1.v tb/saft_regs_tb.sv

# Register file: sticky STATUS flags against their write-1-to-clear
test-regs:
	@mkdir -p $(UNIT_DIR)/regs
	printf '%s\n' $(REGS_UNIT_RTL) rtl/saft_regs.sv $(REGS_UNIT_BENCH) > $(UNIT_DIR)/regs/files.f
	set -o pipefail; $(SIMULATE_FOUR_STATE) -f $(UNIT_DIR)/regs/files.f --top saft_regs_tb 2>&1 \
	  | tee $(UNIT_DIR)/regs/simulation.log
	grep -qx 'REGS UNIT PASS' $(UNIT_DIR)/regs/simulation.log

# The same testbench on a copy in which the clear wins over an event in its cycle, which must fail
test-regs-bad:
	@mkdir -p $(UNIT_DIR)/regs-bad
	sed 's/<= \([a-z_]*\) || (\([a-z_]*_flag\) && !\((.*)\));/<= (\1 || \2) \&\& !\3;/' rtl/saft_regs.sv \
	  > $(UNIT_DIR)/regs-bad/saft_regs.sv
	test $$(grep -c '_flag) && !(write_status' $(UNIT_DIR)/regs-bad/saft_regs.sv) -eq 3
	printf '%s\n' $(REGS_UNIT_RTL) $(UNIT_DIR)/regs-bad/saft_regs.sv $(REGS_UNIT_BENCH) > $(UNIT_DIR)/regs-bad/files.f
	@if $(SIMULATE_FOUR_STATE) -f $(UNIT_DIR)/regs-bad/files.f --top saft_regs_tb > $(UNIT_DIR)/regs-bad/simulation.log 2>&1; then \
	  echo "the register file testbench passed a copy whose clear wins"; exit 1; \
	elif grep -q 'REGS UNIT FAIL' $(UNIT_DIR)/regs-bad/simulation.log; then \
	  grep '^ERROR' $(UNIT_DIR)/regs-bad/simulation.log; \
	  echo "the register file testbench failed the copy whose clear wins, as it must"; \
	else \
	  echo "the register file testbench gave no verdict on the copy whose clear wins"; exit 1; \
	fi
