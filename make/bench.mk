# Top-level testbench on faulty copies of the release 1.1 RTL

.PHONY: test-vox-wait-bad
test: test-vox-wait-bad

BENCH_BAD_DIR := build/bench-bad
VOX_WAIT_BAD := $(BENCH_BAD_DIR)/vox-wait

# Output register that loads only while vox_ready is high, so that vox_valid waits for it
test-vox-wait-bad: eco-src
	@mkdir -p $(VOX_WAIT_BAD)
	sed "s/(!out_valid || vox_ready)/(1'b0 || vox_ready)/" $(ECO_SRC)/rtl/saft_output.sv > $(VOX_WAIT_BAD)/saft_output.sv
	test $$(grep -c "(1'b0 || vox_ready)" $(VOX_WAIT_BAD)/saft_output.sv) -eq 1
	printf '%s\n' $(filter-out $(ECO_SRC)/rtl/saft_output.sv,$(ECO_RTL)) $(VOX_WAIT_BAD)/saft_output.sv \
	  $(sort $(wildcard tb/models/*.v)) $(ECO_SRC)/tb/saft_tb.sv > $(VOX_WAIT_BAD)/files.f
	$(SIMULATE_FOUR_STATE) -f $(VOX_WAIT_BAD)/files.f --top saft_tb +test=r3_outstall +period_ns=12.2 \
	  > $(VOX_WAIT_BAD)/simulation.log 2>&1 || true
	@if grep -q 'BENCH PASS' $(VOX_WAIT_BAD)/simulation.log; then \
	  echo "the testbench passed a copy whose vox_valid waits for vox_ready"; exit 1; \
	elif grep -q 'vox_valid waits for vox_ready' $(VOX_WAIT_BAD)/simulation.log; then \
	  grep '^ERROR' $(VOX_WAIT_BAD)/simulation.log; \
	  echo "the testbench failed the copy whose vox_valid waits for vox_ready, as it must"; \
	else \
	  echo "the testbench gave no verdict on the copy whose vox_valid waits for vox_ready"; exit 1; \
	fi
