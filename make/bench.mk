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

# Release 1.3 bench on faulty copies of the release 1.3 RTL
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

.PHONY: tie-src test-tie test-tie-bad test-stall-clear-bad
test: test-tie test-tie-bad test-stall-clear-bad

TIE_DIR := build/peak_tie
TIE_SRC := $(TIE_DIR)/src
TIE_PATCHES := $(sort $(wildcard eco/peak_tie/*.patch))
TIE_BAD := $(BENCH_BAD_DIR)/tie
STALL_CLEAR_BAD := $(BENCH_BAD_DIR)/stall-clear

# Sources of the larger-depth tie rule, which waits for a base-layer change: release 1.3's with
# the tie patches on top
tie-src: metal-src
	rm -rf $(TIE_SRC) && mkdir -p $(TIE_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(TIE_SRC)/
	@for patch in $(TIE_PATCHES); do \
	  echo "tie-src: applying $$patch"; \
	  patch -d $(TIE_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done

# The tie rule's own runs on its sources
test-tie: tie-src
	printf '%s\n' $(patsubst rtl/%,$(TIE_SRC)/rtl/%,$(RTL)) $(sort $(wildcard tb/models/*.v)) $(TIE_SRC)/tb/saft_tb.sv > $(TIE_DIR)/files.f
	@for run in gate peak_ties; do \
	  $(SIMULATE_FOUR_STATE) -f $(TIE_DIR)/files.f --top saft_tb +test=$$run +period_ns=12.2 > $(TIE_DIR)/$$run.log 2>&1; \
	  if grep -q 'BENCH PASS' $(TIE_DIR)/$$run.log; then \
	    echo "test-tie: $$run passed"; \
	  else \
	    grep '^ERROR' $(TIE_DIR)/$$run.log | head -n 4; echo "test-tie: $$run failed, see $(TIE_DIR)/$$run.log"; exit 1; \
	  fi; \
	done

# Peak compare back to release 1.2's, so that a tie keeps the smaller depth
test-tie-bad: tie-src
	@mkdir -p $(TIE_BAD)
	sed 's/magnitude >= peak_magnitude/magnitude > peak_magnitude/' $(TIE_SRC)/rtl/saft_output.sv > $(TIE_BAD)/saft_output.sv
	test $$(grep -c 'magnitude > peak_magnitude' $(TIE_BAD)/saft_output.sv) -eq 1
	printf '%s\n' $(filter-out $(TIE_SRC)/rtl/saft_output.sv,$(patsubst rtl/%,$(TIE_SRC)/rtl/%,$(RTL))) $(TIE_BAD)/saft_output.sv \
	  $(sort $(wildcard tb/models/*.v)) $(TIE_SRC)/tb/saft_tb.sv > $(TIE_BAD)/files.f
	$(call bench_bad,$(TIE_BAD),peak_ties,peak word,whose peak tie keeps the smaller depth)

# A write of 1 to STALL that wins over a stall in its own cycle
test-stall-clear-bad: metal-src
	@mkdir -p $(STALL_CLEAR_BAD)
	sed 's/stall_flag <= stall_event || (stall_flag && \(!(.*)\));/stall_flag <= (stall_event || stall_flag) \&\& \1;/' \
	  $(METAL_SRC)/rtl/saft_regs.sv > $(STALL_CLEAR_BAD)/saft_regs.sv
	test $$(grep -c 'stall_flag <= (stall_event || stall_flag) && !(write_status' $(STALL_CLEAR_BAD)/saft_regs.sv) -eq 1
	printf '%s\n' $(filter-out $(METAL_SRC)/rtl/saft_regs.sv,$(METAL_RTL)) $(STALL_CLEAR_BAD)/saft_regs.sv \
	  $(sort $(wildcard tb/models/*.v)) $(METAL_SRC)/tb/saft_tb.sv > $(STALL_CLEAR_BAD)/files.f
	$(call bench_bad,$(STALL_CLEAR_BAD),stall,was lost: STALL reads 0,whose clear of STALL wins over a stall in its cycle)
