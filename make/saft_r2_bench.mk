# Testbench of saft_r2

.PHONY: test-bench-r2 test-probe-r3 test-probe-r3-bad test-empty-r2-bad
test: test-bench-r2 test-probe-r3 test-probe-r3-bad test-empty-r2-bad

R2_BENCH_DIR := build/saft_r2/bench
R2_BENCH_MODELS = $(sort $(wildcard tb/models/*.v))

# Bench, coverage and mutants of the radius 2 sources
# The draw of make test is held to the register file, sequencer, line banks, output unit and top,
# which takes about five minutes at 4 threads. The draw over every module takes about eleven.
.PHONY: test-bench-r2-full
test-bench-r2: r2-src
	$(SIGNOFF) run signoff/saft_r2_mutants.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench_r2_test
test-bench-r2-full: r2-src
	$(SIGNOFF) run signoff/saft_r2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench_r2

# $(call r2_run,FOLDER,RTL FILES,TESTBENCH,RUN): a run of the bench in the four-state simulator, with its log
define r2_run
@mkdir -p $(1)
printf '%s\n' $(2) $(R2_BENCH_MODELS) $(3) > $(1)/files.f
@echo "$@: running $(4) on $(1)/files.f"
$(SIMULATE_FOUR_STATE) -f $(1)/files.f --top saft_tb +test=$(4) +period_ns=12.2 > $(1)/simulation.log 2>&1 || true
endef

# The W4 probe at radius 3: the derivative's sources and bench without SAFT_RADIUS, which is the
# release 1.4 function, must tell the part from saft_r2 while idle and drop the probe while busy
test-probe-r3: r2-src
	$(call r2_run,$(R2_BENCH_DIR)/probe_r3,$(R2_RTL),$(R2_SRC)/tb/saft_tb.sv,probe)
	@grep '^\[.*probe: at radius' $(R2_BENCH_DIR)/probe_r3/simulation.log || true
	@if tail -n 3 $(R2_BENCH_DIR)/probe_r3/simulation.log | grep -qx 'BENCH PASS' \
	  && grep -q 'probe: at radius 3 W4 reads 5a after the idle probe' $(R2_BENCH_DIR)/probe_r3/simulation.log; then \
	  echo "test-probe-r3: the probe passed at radius 3"; \
	else \
	  grep '^ERROR' $(R2_BENCH_DIR)/probe_r3/simulation.log | head -n 4; \
	  echo "test-probe-r3: the probe failed at radius 3, see $(R2_BENCH_DIR)/probe_r3/simulation.log"; exit 1; \
	fi

# $(call r2_bad,FOLDER,MESSAGE,FAULT): the run of FOLDER must fail with the message
define r2_bad
@if grep -q 'BENCH PASS' $(1)/simulation.log; then \
  echo "the testbench passed a copy $(3)"; exit 1; \
elif grep -q '$(2)' $(1)/simulation.log; then \
  grep '^ERROR' $(1)/simulation.log | head -n 4; \
  echo "the testbench failed the copy $(3), as it must"; \
else \
  echo "the testbench gave no verdict on the copy $(3), see $(1)/simulation.log"; exit 1; \
fi
endef

# The probe at radius 3 on a copy whose W4 to W6 read 0, as at radius 2, so that the idle probe
# takes the part for saft_r2
R2_PROBE_BAD := $(R2_BENCH_DIR)/probe_r3_bad
test-probe-r3-bad: r2-src
	@mkdir -p $(R2_PROBE_BAD)
	sed 's/^        for (int c = 0; c < CLASSES; c++) begin$$/        for (int c = 0; c < 4; c++) begin/' \
	  $(R2_SRC)/rtl/saft_regs.sv > $(R2_PROBE_BAD)/saft_regs.sv
	test $$(grep -c '^        for (int c = 0; c < 4; c++) begin$$' $(R2_PROBE_BAD)/saft_regs.sv) -eq 1
	$(call r2_run,$(R2_PROBE_BAD),$(filter-out $(R2_SRC)/rtl/saft_regs.sv,$(R2_RTL)) $(R2_PROBE_BAD)/saft_regs.sv,$(R2_SRC)/tb/saft_tb.sv,probe)
	$(call r2_bad,$(R2_PROBE_BAD),W4 probed with 5a while idle reads 00000000 at radius 3,whose W4 reads 0 at radius 3)

# The empty windows at radius 2 on a copy in which a busy write to the TABLE1 window sets DROPPED,
# as the register file did before the decode followed the radius. The copies of the package and
# the bench default to radius 2, since the four-state simulator is given no define.
R2_EMPTY_BAD := $(R2_BENCH_DIR)/empty_r2_bad
test-empty-r2-bad: r2-src
	@mkdir -p $(R2_EMPTY_BAD)
	sed 's/^  localparam int RADIUS = 3;$$/  localparam int RADIUS = 2;/' $(R2_SRC)/rtl/saft_pkg.sv > $(R2_EMPTY_BAD)/saft_pkg.sv
	sed 's/^  localparam int RADIUS = 3;$$/  localparam int RADIUS = 2;/' $(R2_SRC)/tb/saft_tb.sv > $(R2_EMPTY_BAD)/saft_tb.sv
	sed 's/busy && (is_table || config_write);$$/busy \&\& (!access_addr[9] || config_write);/' \
	  $(R2_SRC)/rtl/saft_regs.sv > $(R2_EMPTY_BAD)/saft_regs.sv
	test $$(cat $(R2_EMPTY_BAD)/saft_pkg.sv $(R2_EMPTY_BAD)/saft_tb.sv | grep -c '^  localparam int RADIUS = 2;$$') -eq 2
	test $$(grep -c 'busy && (!access_addr\[9\] || config_write);$$' $(R2_EMPTY_BAD)/saft_regs.sv) -eq 1
	$(call r2_run,$(R2_EMPTY_BAD),$(R2_EMPTY_BAD)/saft_pkg.sv $(filter-out $(R2_SRC)/rtl/saft_pkg.sv $(R2_SRC)/rtl/saft_regs.sv,$(R2_RTL)) \
	  $(R2_EMPTY_BAD)/saft_regs.sv,$(R2_EMPTY_BAD)/saft_tb.sv,empty)
	$(call r2_bad,$(R2_EMPTY_BAD),after writes to the TABLE1 window while busy: STATUS reads 00000005,whose busy writes to the TABLE1 window set DROPPED)
