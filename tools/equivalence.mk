# Equivalence check of the placed netlist with the RTL
# The reference comes from the synthesis run, so that both rest on the same sources.

# eqcheck refuses paths through links and inputs in its own folder, so the check runs in the
# build folder's real path with its inputs one folder below. Both resets are held for 20 clocks,
# longer than the 16-stage core reset synchronizer, so that the compared states start alike.
EQUIVALENCE_DIR = $(realpath build)/equivalence
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS = $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)_TT_1p8V_25C.lib)

equivalence: build/equivalence/pass
build/equivalence/pass: $(FLOW_DIR)/placed.v $(SYNTH_DIR)/saft.v $(KIT_FILES)
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQUIVALENCE_DIR)/in/
	cp $(FLOW_DIR)/placed.v $(EQUIVALENCE_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	cp $(CELL_LIB) $(SRAM_LIBS) $(EQUIVALENCE_DIR)/in/
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/placed.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'saft'" \
	  "verilog_design2_top: 'saft'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(notdir $(CELL_LIB) $(SRAM_LIBS)),'in/$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_reg']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "reset: {rst_core_n: 0, rst_reg_n: 0}" \
	  "reset_cycles: 20" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" \
	  "log_file: 'equivalence.log'" > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) job.yaml
	touch $@

empty :=
space := $(empty) $(empty)
comma := ,
