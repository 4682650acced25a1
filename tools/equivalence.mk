# Equivalence check of the placed netlist with the RTL
# The reference comes from the synthesis run, so that both rest on the same sources.

# eqcheck refuses paths through links and inputs in its own folder, so the check runs in the
# build folder's real path with its inputs one folder below. Both resets are held for 20 clocks,
# longer than the 16-stage core reset synchronizer, so that the compared states start alike.
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS = $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)_TT_1p8V_25C.lib)

# Real path of a folder under build/, which may not exist yet
real_path = $(realpath build)/$(patsubst build/%,%,$(1))

# Check a netlist against a reference in a folder of its own
# $(call check_equivalence,FOLDER,REFERENCE,NETLIST,STAGES,REFERENCE_TOP,NETLIST_TOP), where FOLDER
# lies under build/ and STAGES is the folder of stages of the synthesis run behind the netlist.
# EQUIVALENCE_THREADS, where set, bounds the checker's threads.
define check_equivalence
rm -rf $(call real_path,$(1)) && mkdir -p $(call real_path,$(1))/in
cp $(2) $(2).boxes $(call real_path,$(1))/in/
cp $(3) $(call real_path,$(1))/in/$(notdir $(3))
cp -r $(4) $(call real_path,$(1))/in/stages
cp $(CELL_LIB) $(SRAM_LIBS) $(call real_path,$(1))/in/
printf '%s\n' \
  "input_paths:" \
  "  - ['in/$(notdir $(2))', 'in/$(notdir $(2)).boxes']" \
  "  - ['in/$(notdir $(3))', 'in/$(notdir $(2)).boxes']" \
  "verilog_design1_top: '$(5)'" \
  "verilog_design2_top: '$(6)'" \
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
  $(if $(EQUIVALENCE_THREADS),"threads: $(EQUIVALENCE_THREADS)") \
  "report_json: 'report.json'" \
  "log_file: 'equivalence.log'" > $(call real_path,$(1))/job.yaml
cd $(call real_path,$(1)) && $(EQUIVALENCE) job.yaml
endef

# Reference of a set of sources, as synthesis writes it beside its netlist
# $(call write_reference,FILE,TOP,DEFINES,SOURCES)
write_reference = gatesyn ref --top $(2) $(addprefix -D ,$(3)) $(addprefix --lib ,$(CELL_LIB) $(SRAM_LIBS)) \
  --findings $(basename $(1)).found -o $(1) $(4)

# The level's top, synthesis folder and placed netlist
# saft's are the defaults. A level's own make sets the others, and its check gets a folder of its own.
EQUIVALENCE_TOP ?= $(or $(TOP),saft)
EQUIVALENCE_SYNTH ?= $(SYNTH_DIR)
EQUIVALENCE_NETLIST ?= $(FLOW_DIR)/placed.v
EQUIVALENCE_FOLDER ?= $(if $(filter saft,$(EQUIVALENCE_TOP)),build/equivalence,build/$(EQUIVALENCE_TOP)/equivalence)

equivalence: $(EQUIVALENCE_FOLDER)/pass
$(EQUIVALENCE_FOLDER)/pass: $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_SYNTH)/$(EQUIVALENCE_TOP).v $(KIT_FILES)
	$(call check_equivalence,$(EQUIVALENCE_FOLDER),$(EQUIVALENCE_SYNTH)/reference.v,$(EQUIVALENCE_NETLIST),$(EQUIVALENCE_SYNTH)/stages,$(EQUIVALENCE_TOP),$(EQUIVALENCE_TOP))
	touch $@

empty :=
space := $(empty) $(empty)
comma := ,
