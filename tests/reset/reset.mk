# ============================================================================
# reset.mk
# Four-state reset check on the RTL and both netlists
# ============================================================================

RESET_BUILD   ?= $(BUILD_DIR)/reset
RESET_RTL     ?= $(RTL_FILES)
RESET_SYNTH   ?= $(BUILD_DIR)/synth/$(DESIGN).v
RESET_FINAL   ?= $(BUILD_DIR)/final/$(DESIGN).v
RESET_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref

RESET_MODELS  := $(RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                 $(RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                 $(RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# One run: name, design files, plusargs
define reset_run
	mkdir -p $(RESET_BUILD)
	@for file in $(2) $(RESET_MODELS); do test -f $$file || { echo "reset check $(1): missing $$file"; exit 1; }; done
	@printf '%s\n' $(2) $(RESET_MODELS) tests/reset/reset_tb.sv > $(RESET_BUILD)/$(1).f
	$(call FOUR_STATE_SIM,$(RESET_BUILD)/$(1).f,reset_tb) $(3) > $(RESET_BUILD)/$(1).log 2>&1 \
	  || { grep -m 20 -i "error" $(RESET_BUILD)/$(1).log; echo "reset check $(1): failed, see $(RESET_BUILD)/$(1).log"; exit 1; }
	grep "RESET CHECK PASS" $(RESET_BUILD)/$(1).log \
	  || { echo "reset check $(1): no pass line in $(RESET_BUILD)/$(1).log"; exit 1; }
endef

.PHONY: reset-check reset-check-rtl reset-check-synth reset-check-final

reset-check: reset-check-rtl reset-check-synth reset-check-final

reset-check-rtl:
	$(call reset_run,rtl,$(RESET_RTL),)

reset-check-synth:
	$(call reset_run,synth,$(RESET_SYNTH),)

# Stitched chains end on data registers without a reset
reset-check-final:
	$(call reset_run,final,$(RESET_FINAL),+stitched_scan)
