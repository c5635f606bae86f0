# ============================================================================
# bench.mk
# Memory test fault bench, SRAM model check and mutants
# ============================================================================

FAULT_DIR        := $(MBIST_DIR)/faults
FAULT_MODELS     := mbist/bench/fault_sram.sv
FAULT_TB         := mbist/bench/mbist_fault_tb.sv
FAULT_BINARY     := $(FAULT_DIR)/obj/Vmbist_fault_tb
FAULT_PERIOD_NS  ?= $(GRADE_PERIOD_NS)
FAULT_JOBS       ?= 4
FAULT_NETLIST    ?= $(MBIST_LAYOUT)/synth/$(DESIGN).v
FAULT_KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FAULT_GATE_FILES  = $(FAULT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(FAULT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(FAULT_NETLIST) $(FAULT_MODELS) $(FAULT_TB)

# Gate-level runs are four-state and take two threads each. With no case
# named, every case runs.
FAULT_GATE_JOBS  ?= 2
FAULT_GATE_CASES ?=
FAULT_GATE_DIR   ?= $(FAULT_DIR)/gate

COMPARE_DIR      := $(FAULT_DIR)/compare
COMPARE_TB       := mbist/bench/sram_compare_tb.sv
COMPARE_KIT      := $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                    $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

ifeq ($(BUILD_DIR),$(START_DIR))

.PHONY: mbist-faults mbist-faults-coverage mbist-faults-gate mbist-sram-compare mbist-hand-mutants

# ----------------------------------------------------------------------------
# Fault bench on the patched RTL
# ----------------------------------------------------------------------------

# The kit's SRAM models are left out, and the fault models take their names
$(FAULT_BINARY): $(MBIST_SRC)/design.json $(FAULT_MODELS) $(FAULT_TB) tb/kit_cell_models.sv
	mkdir -p $(FAULT_DIR)
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module mbist_fault_tb --timescale 1ns/1ps --build-jobs $(FAULT_JOBS) \
	  --Mdir $(FAULT_DIR)/obj $(MBIST_RTL) tb/kit_cell_models.sv $(FAULT_MODELS) $(FAULT_TB) \
	  > $(FAULT_DIR)/build.log 2>&1 || (tail -40 $(FAULT_DIR)/build.log; exit 1)

mbist-faults: $(FAULT_BINARY)
	python3 mbist/bench/run_faults.py --simulator $(FAULT_BINARY) --logs $(FAULT_DIR)/logs \
	  --period $(FAULT_PERIOD_NS) --jobs $(FAULT_JOBS) --selftest

# ----------------------------------------------------------------------------
# Coverage of the new modules by the fault bench
# ----------------------------------------------------------------------------

# The simulator's own build writes coverage files without counts, so
# Verilator builds the fault bench for this run
FAULT_COVERAGE := $(FAULT_DIR)/coverage

mbist-faults-coverage: $(MBIST_SRC)/design.json $(FAULT_MODELS) $(FAULT_TB) tb/kit_cell_models.sv
	rm -rf $(FAULT_COVERAGE)
	mkdir -p $(FAULT_COVERAGE)/counts
	verilator --binary --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module mbist_fault_tb --timescale 1ns/1ps -j $(FAULT_JOBS) --build-jobs $(FAULT_JOBS) \
	  --Mdir $(FAULT_COVERAGE)/obj $(MBIST_RTL) tb/kit_cell_models.sv $(FAULT_MODELS) $(FAULT_TB) \
	  > $(FAULT_COVERAGE)/build.log 2>&1 || (tail -40 $(FAULT_COVERAGE)/build.log; exit 1)
	python3 mbist/bench/run_faults.py --simulator $(FAULT_COVERAGE)/obj/Vmbist_fault_tb \
	  --logs $(FAULT_COVERAGE)/logs --period $(FAULT_PERIOD_NS) --jobs $(FAULT_JOBS) --coverage $(FAULT_COVERAGE)/counts
	verilator_coverage --write-info $(FAULT_COVERAGE)/faults.info $(FAULT_COVERAGE)/counts/*.dat
	python3 mbist/bench/coverage_summary.py $(FAULT_COVERAGE)/faults.info --files $(notdir $(MBIST_MODULES))

# ----------------------------------------------------------------------------
# Fault bench on a netlist
# ----------------------------------------------------------------------------

# The synthesized netlist by default. FAULT_NETLIST names another, such as
# the final layout's, and FAULT_GATE_DIR keeps its logs apart.
mbist-faults-gate: $(FAULT_MODELS) $(FAULT_TB)
	@for file in $(FAULT_GATE_FILES); do test -f $$file || { echo "mbist-faults-gate: missing $$file"; exit 1; }; done
	mkdir -p $(FAULT_GATE_DIR)
	printf '%s\n' $(abspath $(FAULT_GATE_FILES)) > $(FAULT_GATE_DIR)/files.f
	python3 mbist/bench/run_faults.py \
	  --simulator "$(call FOUR_STATE_SIM,$(abspath $(FAULT_GATE_DIR)/files.f),mbist_fault_tb)" \
	  --logs $(FAULT_GATE_DIR)/logs --period $(FAULT_PERIOD_NS) --jobs $(FAULT_GATE_JOBS) \
	  --only $(FAULT_GATE_CASES)

# ----------------------------------------------------------------------------
# Fault models against the kit's
# ----------------------------------------------------------------------------

# The same random stimulus drives the kit's models and the fault models with
# no fault set, in two-state and four-state runs, and the digests must
# agree. A run with a fault armed must differ.
mbist-sram-compare: $(COMPARE_TB) $(FAULT_MODELS) $(COMPARE_KIT)
	mkdir -p $(COMPARE_DIR)
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module sram_compare_tb --timescale 1ns/1ps --build-jobs $(FAULT_JOBS) \
	  --Mdir $(COMPARE_DIR)/kit $(COMPARE_TB) $(COMPARE_KIT) > $(COMPARE_DIR)/kit_build.log 2>&1
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module sram_compare_tb --timescale 1ns/1ps --build-jobs $(FAULT_JOBS) \
	  --Mdir $(COMPARE_DIR)/fault $(COMPARE_TB) $(FAULT_MODELS) > $(COMPARE_DIR)/fault_build.log 2>&1
	$(COMPARE_DIR)/kit/Vsram_compare_tb | grep '^DIGEST' > $(COMPARE_DIR)/kit.txt
	$(COMPARE_DIR)/fault/Vsram_compare_tb | grep '^DIGEST' > $(COMPARE_DIR)/fault.txt
	printf '%s\n' $(abspath $(COMPARE_TB) $(COMPARE_KIT)) > $(COMPARE_DIR)/kit.f
	printf '%s\n' $(abspath $(COMPARE_TB) $(FAULT_MODELS)) > $(COMPARE_DIR)/fault.f
	$(call FOUR_STATE_SIM,$(COMPARE_DIR)/kit.f,sram_compare_tb) +define+FUNCTIONAL | grep '^DIGEST' \
	  > $(COMPARE_DIR)/kit_four_state.txt
	$(call FOUR_STATE_SIM,$(COMPARE_DIR)/fault.f,sram_compare_tb) +define+FUNCTIONAL | grep '^DIGEST' \
	  > $(COMPARE_DIR)/fault_four_state.txt
	$(COMPARE_DIR)/fault/Vsram_compare_tb +fault=tf_up +fault_memory=u_dual +fault_address=3 +fault_bit=9 \
	  +fault_port=b | grep '^DIGEST' > $(COMPARE_DIR)/faulty.txt
	test $$(wc -l < $(COMPARE_DIR)/kit.txt) -eq 9 && test $$(wc -l < $(COMPARE_DIR)/kit_four_state.txt) -eq 9
	diff $(COMPARE_DIR)/kit.txt $(COMPARE_DIR)/fault.txt
	diff $(COMPARE_DIR)/kit_four_state.txt $(COMPARE_DIR)/fault_four_state.txt
	! diff -q $(COMPARE_DIR)/kit.txt $(COMPARE_DIR)/faulty.txt > /dev/null
	@echo "mbist-sram-compare: the fault models match the kit's in two-state and four-state runs, and differ with a fault"

# ----------------------------------------------------------------------------
# Mutants planted by hand in the memory test logic
# ----------------------------------------------------------------------------

# Each mutant is planted in a copy of the patched sources under the build
# folder and run through the main bench and the fault bench. The main bench
# takes the fault models as the SRAMs' models, as sign-off does.
mbist-hand-mutants: $(MBIST_SRC)/design.json $(FAULT_MODELS) $(FAULT_TB) tb/kit_cell_models.sv
	python3 mbist/bench/hand_mutants.py --source $(MBIST_SRC) --work $(MBIST_DIR)/hand_mutants \
	  --verilate "$(VERILATE)" --kit-models tb/kit_cell_models.sv $(FAULT_MODELS) --cell-models tb/kit_cell_models.sv \
	  --period $(GRADE_PERIOD_NS) --jobs $(FAULT_JOBS) $(if $(HAND_MUTANTS),--only $(HAND_MUTANTS))

endif
