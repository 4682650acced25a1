# Testbench of saft_r2

.PHONY: test-bench-r2 test-probe-r3 test-probe-r3-bad test-empty-r2-bad
test: test-bench-r2 test-probe-r3 test-probe-r3-bad test-empty-r2-bad test-volume-max test-volume-max-bad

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

# The largest volume, N = 1023, at radius 2 and at radius 3
# The committed generator writes both cases into build/ at make time, since each holds 14 MB of hex.
# The volumes run in the four-state simulator, which took 8 s at radius 2 and 17 s at radius 3,
# where the Verilator build of the bench took 66 s at radius 2.
R2_MAX_DIR := $(R2_DIR)/volume_max
R2_MAX_WORDS := 1080288
.PHONY: test-volume-max test-volume-max-bad

$(R2_MAX_DIR)/radius_%/volume_max/expected.hex: model/make_cases.py model/saft_model.py
	python3 model/make_cases.py --radius $* --volume-max $(R2_MAX_DIR)/radius_$*

# $(call r2_max_run,FOLDER,RTL FILES,RADIUS,DEFINES): the largest volume in the four-state simulator, timed
define r2_max_run
@mkdir -p $(1)
printf '%s\n' $(2) $(R2_BENCH_MODELS) $(R2_SRC)/tb/saft_tb.sv > $(1)/files.f
@echo "$@: running volume_max at radius $(3) on $(1)/files.f"
@start=$$(date +%s); \
$(SIMULATE_FOUR_STATE) -f $(1)/files.f --top saft_tb $(addprefix +define+,$(4)) +test=volume_max \
  +cases=$(R2_MAX_DIR)/radius_$(3)/ +period_ns=12.2 > $(1)/simulation.log 2>&1; \
echo "$@: the run at radius $(3) took $$(( $$(date +%s) - start )) s"
endef

# $(call r2_max_pass,FOLDER,RADIUS): the run passed with every word of the volume checked
# A run that ends early, or checks fewer words, fails.
define r2_max_pass
@grep '^\[.*volume 0 done' $(1)/simulation.log || true
@if tail -n 3 $(1)/simulation.log | grep -qx 'BENCH PASS' \
  && grep -q 'volume 0 done: N = 1023, $(R2_MAX_WORDS) words checked, 0 mismatches' $(1)/simulation.log; then \
  echo "$@: N = 1023 passed at radius $(2), $(R2_MAX_WORDS) words checked"; \
else \
  grep '^ERROR' $(1)/simulation.log | head -n 4; \
  echo "$@: N = 1023 failed at radius $(2), see $(1)/simulation.log"; exit 1; \
fi
endef

test-volume-max: r2-src $(R2_MAX_DIR)/radius_2/volume_max/expected.hex $(R2_MAX_DIR)/radius_3/volume_max/expected.hex
	$(call r2_max_run,$(R2_BENCH_DIR)/volume_max_r2,$(R2_RTL),2,$(R2_DEFINES))
	$(call r2_max_pass,$(R2_BENCH_DIR)/volume_max_r2,2)
	$(call r2_max_run,$(R2_BENCH_DIR)/volume_max_r3,$(R2_RTL),3,)
	$(call r2_max_pass,$(R2_BENCH_DIR)/volume_max_r3,3)

# The same volume at radius 2 on a copy whose row window drops bit 9 of the output line, so that
# from output line 512 on the rows above the center read zero as at the top of the volume
R2_MAX_BAD := $(R2_BENCH_DIR)/volume_max_bad
R2_MAX_BAD_MESSAGE := (line 512, column 0, depths 0 and 1): expected
test-volume-max-bad: r2-src $(R2_MAX_DIR)/radius_2/volume_max/expected.hex
	@mkdir -p $(R2_MAX_BAD)
	sed "s/row_valid_next\[r\] = out_line + COUNT_BITS'(r) >=/row_valid_next[r] = COUNT_BITS'(out_line[8:0]) + COUNT_BITS'(r) >=/" \
	  $(R2_SRC)/rtl/saft_sequencer.sv > $(R2_MAX_BAD)/saft_sequencer.sv
	test $$(grep -c "row_valid_next\[r\] = COUNT_BITS'(out_line\[8:0\])" $(R2_MAX_BAD)/saft_sequencer.sv) -eq 1
	$(call r2_max_run,$(R2_MAX_BAD),$(filter-out $(R2_SRC)/rtl/saft_sequencer.sv,$(R2_RTL)) $(R2_MAX_BAD)/saft_sequencer.sv,2,$(R2_DEFINES))
	$(call r2_bad,$(R2_MAX_BAD),$(R2_MAX_BAD_MESSAGE),whose row window drops bit 9 of the output line)
