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

# Release 1.3 and 1.4 benches on faulty copies of their RTL
# $(call bench_bad,FOLDER,RUN,MESSAGE,FAULT): the run must fail with the message
define bench_bad
$(SIMULATE_FOUR_STATE) -f $(1)/files.f --top saft_tb +test=$(2) +period_ns=12.2 > $(1)/simulation.log 2>&1 || true
@if grep -q 'BENCH PASS' $(1)/simulation.log; then \
  echo "the testbench passed a copy $(4)"; exit 1; \
elif grep -q '$(3)' $(1)/simulation.log; then \
  grep '^ERROR' $(1)/simulation.log | head -n 4; \
  echo "the testbench failed the copy $(4), as it must"; \
else \
  echo "the testbench gave no verdict on the copy $(4)"; exit 1; \
fi
endef

.PHONY: test-tie test-tie-bad test-tie-full-scale-bad test-stall-clear-bad
test: test-tie test-tie-bad test-tie-full-scale-bad test-stall-clear-bad

# Release 1.4 sources, which make metal-1.4-src writes
TIE_DIR := build/tie
TIE_SRC = $(METAL_1_4_DIR)/src
TIE_RTL = $(patsubst rtl/%,$(TIE_SRC)/rtl/%,$(RTL))
TIE_BAD := $(BENCH_BAD_DIR)/tie
TIE_FULL_SCALE_BAD := $(BENCH_BAD_DIR)/tie-full-scale
STALL_CLEAR_BAD := $(BENCH_BAD_DIR)/stall-clear

# The tie runs of release 1.4 in the four-state simulator
# The run gate plays gate_tie, then peak_ties, peak_tie_edges and peak_tie_full_scale.
test-tie: metal-1.4-src
	@mkdir -p $(TIE_DIR)
	printf '%s\n' $(TIE_RTL) $(sort $(wildcard tb/models/*.v)) $(TIE_SRC)/tb/saft_tb.sv > $(TIE_DIR)/files.f
	@echo "test-tie: running gate on $(TIE_SRC)"
	$(SIMULATE_FOUR_STATE) -f $(TIE_DIR)/files.f --top saft_tb +test=gate +period_ns=12.2 > $(TIE_DIR)/gate.log 2>&1 || true
	@if grep -q 'BENCH PASS' $(TIE_DIR)/gate.log; then \
	  grep -c 'volume [0-9]* done' $(TIE_DIR)/gate.log | xargs printf 'test-tie: gate passed, %s volumes\n'; \
	else \
	  grep '^ERROR' $(TIE_DIR)/gate.log | head -n 4; echo "test-tie: gate failed, see $(TIE_DIR)/gate.log"; exit 1; \
	fi

# $(call tie_bad_files,FOLDER): the release 1.4 file list with the faulty output unit of FOLDER
tie_bad_files = printf '%s\n' $(filter-out $(TIE_SRC)/rtl/saft_output.sv,$(TIE_RTL)) $(1)/saft_output.sv \
  $(sort $(wildcard tb/models/*.v)) $(TIE_SRC)/tb/saft_tb.sv > $(1)/files.f

# Peak compare back to release 1.3's, so that a tie keeps the smaller depth
test-tie-bad: metal-1.4-src
	@mkdir -p $(TIE_BAD)
	sed 's/magnitude >= peak_magnitude/magnitude > peak_magnitude/' $(TIE_SRC)/rtl/saft_output.sv > $(TIE_BAD)/saft_output.sv
	test $$(grep -c 'magnitude > peak_magnitude' $(TIE_BAD)/saft_output.sv) -eq 1
	$(call tie_bad_files,$(TIE_BAD))
	$(call bench_bad,$(TIE_BAD),peak_ties,a tie kept the smaller depth,whose peak tie keeps the smaller depth)

# The larger depth on every tie but one of two magnitudes of 0x8000, where the old peak stays
test-tie-full-scale-bad: metal-1.4-src
	@mkdir -p $(TIE_FULL_SCALE_BAD)
	sed "s/magnitude >= peak_magnitude/(magnitude >= peak_magnitude \&\& !(magnitude == 16'h8000 \&\& peak_magnitude == 16'h8000))/" \
	  $(TIE_SRC)/rtl/saft_output.sv > $(TIE_FULL_SCALE_BAD)/saft_output.sv
	test $$(grep -c "peak_magnitude == 16'h8000))" $(TIE_FULL_SCALE_BAD)/saft_output.sv) -eq 1
	$(call tie_bad_files,$(TIE_FULL_SCALE_BAD))
	$(call bench_bad,$(TIE_FULL_SCALE_BAD),peak_tie_full_scale,magnitude 8000 where depth [0-9]* and magnitude 8000 are expected: a tie kept the smaller depth,whose tie of two magnitudes of 0x8000 keeps the old peak)

# A write of 1 to STALL that wins over a stall in its own cycle
test-stall-clear-bad: metal-src
	@mkdir -p $(STALL_CLEAR_BAD)
	sed 's/stall_flag <= stall_event || (stall_flag && \(!(.*)\));/stall_flag <= (stall_event || stall_flag) \&\& \1;/' \
	  $(METAL_SRC)/rtl/saft_regs.sv > $(STALL_CLEAR_BAD)/saft_regs.sv
	test $$(grep -c 'stall_flag <= (stall_event || stall_flag) && !(write_status' $(STALL_CLEAR_BAD)/saft_regs.sv) -eq 1
	printf '%s\n' $(filter-out $(METAL_SRC)/rtl/saft_regs.sv,$(METAL_RTL)) $(STALL_CLEAR_BAD)/saft_regs.sv \
	  $(sort $(wildcard tb/models/*.v)) $(METAL_SRC)/tb/saft_tb.sv > $(STALL_CLEAR_BAD)/files.f
	$(call bench_bad,$(STALL_CLEAR_BAD),stall,was lost: STALL reads 0,whose clear of STALL wins over a stall in its cycle)
