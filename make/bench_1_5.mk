# Release 1.5 bench on the release 1.4 sequencer, at both radii

.PHONY: test-status-end-bad
test: test-status-end-bad

STATUS_END_BAD := $(BENCH_BAD_DIR)/status-end
STATUS_END_RTL = $(patsubst rtl/%,$(METAL_1_5_DIR)/src/rtl/%,$(RTL))
STATUS_END_FAULT = $(METAL_1_4_DIR)/src/rtl/saft_sequencer.sv

# $(call status_end_bad,FOLDER,RTL,DEFINES,FAULT): the small run, which ends with status_end, must
# fail with BUSY 0 and DONE 0 on the sources with the 1.4 sequencer
define status_end_bad
@mkdir -p $(1)
printf '%s\n' $(filter-out %/saft_sequencer.sv,$(2)) $(STATUS_END_FAULT) $(sort $(wildcard tb/models/*.v)) \
  $(dir $(firstword $(2)))../tb/saft_tb.sv > $(1)/files.f
$(call bench_bad,$(1),small $(3),BUSY 0 with DONE 0,$(4))
endef

# The release 1.4 sequencer sets DONE one clk_core edge after BUSY falls
test-status-end-bad: metal-1.4-src metal-1.5-src r2-src
	$(call status_end_bad,$(STATUS_END_BAD)/r3,$(STATUS_END_RTL),,of the release 1.5 sources with the release 1.4 sequencer)
	$(call status_end_bad,$(STATUS_END_BAD)/r2,$(R2_RTL),+define+SAFT_RADIUS=2,of the saft_r2 sources with the release 1.4 sequencer)
