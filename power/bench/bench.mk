# ============================================================================
# bench.mk
# Fault bench and own benches of revision 1.7
# ============================================================================

ifeq ($(BUILD_DIR),$(START_DIR))

# ----------------------------------------------------------------------------
# Lock-step comparison with release 1.6 and the clock gate checks
# ----------------------------------------------------------------------------

# Both builds take the locked testbench unchanged, with the SRAM models that
# sign-off uses, and add their own files: the lock-step build release 1.6's
# RTL with its modules renamed and the comparison bound into the design,
# the gate build the bound gate checks. Runs go four at a time.
POWER_CHECK_JOBS ?= 4
LOCKSTEP_DIR     := $(POWER_DIR)/lockstep
LOCKSTEP_REF     := $(LOCKSTEP_DIR)/release_1_6
LOCKSTEP_REF_RTL  = $(addprefix $(LOCKSTEP_REF)/v16_,$(notdir $(MBIST_RTL)))
LOCKSTEP_BINARY  := $(LOCKSTEP_DIR)/bench/obj/Vdarling_oxi_tb
LOCKSTEP_FAULTS  := $(LOCKSTEP_DIR)/faults/obj/Vmbist_fault_tb
GATES_DIR        := $(POWER_DIR)/gates
GATES_BINARY     := $(GATES_DIR)/obj/Vdarling_oxi_tb
UNIT_DIR         := $(POWER_DIR)/gates_unit
UNIT_BINARY      := $(UNIT_DIR)/obj/Vpower_gates_unit_tb
UNIT_MODULES     := oxi_clock_gate.sv $(notdir $(MBIST_MODULES)) oxi_smooth.sv oxi_sram_2p.sv
POWER_TB          = $(addprefix $(POWER_SRC)/,$(TB_SOURCES)) tb/kit_cell_models.sv $(FAULT_MODELS)
POWER_RUNS        = --design $(POWER_DESIGN) --long-runs-from $(POWER_SRC)/tests/run_bench.py \
                    --period $(GRADE_PERIOD_NS) --jobs $(POWER_CHECK_JOBS)

# Build of the locked testbench: top, Mdir, then the files
power_verilate = $(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module $(1) \
                 --timescale 1ns/1ps --build-jobs $(POWER_CHECK_JOBS) --Mdir $(2) $(3) > $(2)/../build.log 2>&1 \
                 || { tail -40 $(2)/../build.log; exit 1; }

.PHONY: power-lockstep power-lockstep-faults power-gates power-gates-unit power-lockstep-selftest

# Release 1.6's patched RTL, made here by the memory test's chain of patches
# so that no other release's build folder changes. Where the memory test's
# own copy exists, the two must be equal.
LOCKSTEP_PATCHES := $(filter-out power/rtl.patch,$(POWER_PATCHES))

$(LOCKSTEP_REF)/v16_darling_oxi.sv: power/bench/lockstep_prefix.py $(LOCKSTEP_PATCHES) $(MBIST_MODULES) \
                                    $(RTL_FILES) $(TB_SOURCES) model/oxi_model.py tests/gen_cases.py
	rm -rf $(LOCKSTEP_REF)
	mkdir -p $(LOCKSTEP_REF)/src
	cp -r rtl tb model tests doc design.json $(LOCKSTEP_REF)/src/
	cp $(MBIST_MODULES) $(LOCKSTEP_REF)/src/rtl/
	for patch in $(LOCKSTEP_PATCHES); do patch -s -d $(LOCKSTEP_REF)/src -p1 < $$patch || exit 1; done
	if [ -d $(MBIST_SRC)/rtl ]; then diff -r $(MBIST_SRC)/rtl $(LOCKSTEP_REF)/src/rtl; fi
	python3 power/bench/lockstep_prefix.py --prefix v16_ --out $(LOCKSTEP_REF) \
	  $(patsubst $(MBIST_SRC)/%,$(LOCKSTEP_REF)/src/%,$(MBIST_RTL))

$(LOCKSTEP_BINARY): $(POWER_SRC)/design.json $(LOCKSTEP_REF)/v16_darling_oxi.sv power/bench/lockstep.sv \
                    tb/kit_cell_models.sv $(FAULT_MODELS)
	rm -rf $(LOCKSTEP_DIR)/bench
	mkdir -p $(dir $@)
	$(call power_verilate,darling_oxi_tb,$(dir $@),$(POWER_RTL) $(LOCKSTEP_REF_RTL) power/bench/lockstep.sv $(POWER_TB))

$(LOCKSTEP_FAULTS): $(POWER_SRC)/design.json $(LOCKSTEP_REF)/v16_darling_oxi.sv power/bench/lockstep.sv \
                    tb/kit_cell_models.sv $(FAULT_MODELS) $(FAULT_TB)
	rm -rf $(LOCKSTEP_DIR)/faults
	mkdir -p $(dir $@)
	$(call power_verilate,mbist_fault_tb,$(dir $@),$(POWER_RTL) $(LOCKSTEP_REF_RTL) power/bench/lockstep.sv \
	  tb/kit_cell_models.sv $(FAULT_MODELS) $(FAULT_TB))

$(GATES_BINARY): $(POWER_SRC)/design.json power/bench/gates_check.sv tb/kit_cell_models.sv $(FAULT_MODELS)
	rm -rf $(GATES_DIR)
	mkdir -p $(dir $@)
	$(call power_verilate,darling_oxi_tb,$(dir $@),$(POWER_RTL) power/bench/gates_check.sv $(POWER_TB))

# Every run of the locked testbench, the full-field runs among them, the
# run with random initial values once for each seed of the sweep, then the
# fault bench's 40 cases, each judged by the fault bench's own rules
LOCKSTEP_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16

power-lockstep: $(LOCKSTEP_BINARY) power-lockstep-faults $(POWER_DESIGN)
	python3 power/bench/lockstep_run.py bench --binary $(LOCKSTEP_BINARY) --logs $(LOCKSTEP_DIR)/logs \
	  $(POWER_RUNS) --long --lockstep
	python3 power/bench/lockstep_run.py bench --binary $(LOCKSTEP_BINARY) --logs $(LOCKSTEP_DIR)/seed_logs \
	  $(POWER_RUNS) --only resets --seeds $(LOCKSTEP_SEEDS) --lockstep

power-lockstep-faults: $(LOCKSTEP_FAULTS)
	python3 power/bench/lockstep_run.py faults --binary $(LOCKSTEP_FAULTS) --logs $(LOCKSTEP_DIR)/fault_logs \
	  --runner mbist/bench/run_faults.py --cases mbist/bench/faults.tsv --period $(GRADE_PERIOD_NS) \
	  --jobs $(POWER_CHECK_JOBS)

# The memory test's blocks and the smoother against release 1.6's on random
# inputs, with gaps and short runs that the system's schedule never makes
$(UNIT_BINARY): $(POWER_SRC)/design.json $(LOCKSTEP_REF)/v16_darling_oxi.sv power/bench/gates_unit_tb.sv \
                tb/kit_cell_models.sv $(FAULT_MODELS)
	rm -rf $(UNIT_DIR)
	mkdir -p $(dir $@)
	$(call power_verilate,power_gates_unit_tb,$(dir $@),$(addprefix $(POWER_SRC)/rtl/,$(UNIT_MODULES)) \
	  $(addprefix $(LOCKSTEP_REF)/v16_,$(UNIT_MODULES)) tb/kit_cell_models.sv $(FAULT_MODELS) power/bench/gates_unit_tb.sv)

power-gates-unit: $(UNIT_BINARY)
	python3 power/bench/lockstep_run.py unit --binary $(UNIT_BINARY) --logs $(UNIT_DIR)/logs --seeds 1 2 3 4 5

# The gate checks in the locked testbench's runs, with each gate's duty in
# the workload
power-gates: power-gates-unit $(GATES_BINARY) $(POWER_DESIGN)
	python3 power/bench/lockstep_run.py bench --binary $(GATES_BINARY) --logs $(GATES_DIR)/logs \
	  $(POWER_RUNS) --long --gates --checks-from power/bench/gates_check.sv --duty-run workload

# Each check seen failing on a broken copy of revision 1.7: an enable that
# misses a term (the lock-step's register comparison), the colour map's
# output stage opened one cycle short (the lock-step's port comparison), an
# enable tied high (the gate checks, while the lock-step still passes),
# three that the locked runs cannot show and the unit comparison does: a
# collar enable without its memory enable term, a result stage's enable
# inverted and the smoother's line gate without valid_1 (sign-off's mutants
# 20 and 96 of the power configuration's draw survive the locked runs), and
# the register gate without its reset term (the gate checks, and the seed
# sweep, which fails when any of its seeds fails)
SELFTEST_DIR := $(LOCKSTEP_DIR)/selftest

power_selftest_rtl = $(patsubst $(POWER_SRC)/rtl/%,$(SELFTEST_DIR)/$(1)/rtl/%,$(POWER_RTL))

define power_selftest_copy
	python3 power/bench/lockstep_run.py mutate --source $(POWER_SRC)/rtl --out $(SELFTEST_DIR)/$(1)/rtl \
	  --file $(2) --old '$(3)' --new '$(4)'
	mkdir -p $(SELFTEST_DIR)/$(1)/lockstep/obj $(SELFTEST_DIR)/$(1)/gates/obj $(SELFTEST_DIR)/$(1)/unit/obj
endef

power_selftest_lockstep = $(call power_verilate,darling_oxi_tb,$(SELFTEST_DIR)/$(1)/lockstep/obj,$(call power_selftest_rtl,$(1)) \
                          $(LOCKSTEP_REF_RTL) power/bench/lockstep.sv $(POWER_TB))
power_selftest_gates    = $(call power_verilate,darling_oxi_tb,$(SELFTEST_DIR)/$(1)/gates/obj,$(call power_selftest_rtl,$(1)) \
                          power/bench/gates_check.sv $(POWER_TB))
power_selftest_unit     = $(call power_verilate,power_gates_unit_tb,$(SELFTEST_DIR)/$(1)/unit/obj, \
                          $(addprefix $(SELFTEST_DIR)/$(1)/rtl/,$(UNIT_MODULES)) $(addprefix $(LOCKSTEP_REF)/v16_,$(UNIT_MODULES)) \
                          tb/kit_cell_models.sv $(FAULT_MODELS) power/bench/gates_unit_tb.sv)

power-lockstep-selftest: $(POWER_SRC)/design.json $(LOCKSTEP_REF)/v16_darling_oxi.sv $(POWER_DESIGN)
	rm -rf $(SELFTEST_DIR)
	$(call power_selftest_copy,missing_term,oxi_smooth.sv,| valid_3 | valid_4,| valid_3)
	$(call power_selftest_lockstep,missing_term)
	python3 power/bench/lockstep_run.py bench --binary $(SELFTEST_DIR)/missing_term/lockstep/obj/Vdarling_oxi_tb \
	  --logs $(SELFTEST_DIR)/missing_term/logs $(POWER_RUNS) --only workload --lockstep --expect-fail
	$(call power_selftest_copy,short_window,oxi_egress.sv,beat | framing_1[2];,beat;)
	$(call power_selftest_lockstep,short_window)
	python3 power/bench/lockstep_run.py bench --binary $(SELFTEST_DIR)/short_window/lockstep/obj/Vdarling_oxi_tb \
	  --logs $(SELFTEST_DIR)/short_window/logs $(POWER_RUNS) --only workload --lockstep --expect-fail
	$(call power_selftest_copy,tied_high,oxi_mbist_sequencer.sv,(start | busy_q | ~rst_n),(start | busy_q | ~busy_q | ~rst_n))
	$(call power_selftest_gates,tied_high)
	$(call power_selftest_lockstep,tied_high)
	python3 power/bench/lockstep_run.py bench --binary $(SELFTEST_DIR)/tied_high/gates/obj/Vdarling_oxi_tb \
	  --logs $(SELFTEST_DIR)/tied_high/gate_logs $(POWER_RUNS) --only apb --gates --expect-fail
	python3 power/bench/lockstep_run.py bench --binary $(SELFTEST_DIR)/tied_high/lockstep/obj/Vdarling_oxi_tb \
	  --logs $(SELFTEST_DIR)/tied_high/lockstep_logs $(POWER_RUNS) --only apb mbist --lockstep
	$(call power_selftest_copy,collar_term,oxi_mbist_collar_1p.sv,| bist_memory_enable | read_1,| read_1)
	$(call power_selftest_unit,collar_term)
	python3 power/bench/lockstep_run.py unit --binary $(SELFTEST_DIR)/collar_term/unit/obj/Vpower_gates_unit_tb \
	  --logs $(SELFTEST_DIR)/collar_term/logs --seeds 1 --expect-fail
	$(call power_selftest_copy,gather_inverted,oxi_mbist_gather.sv,(|(fail_in ^ fail_out)),(~|(fail_in ^ fail_out)))
	$(call power_selftest_unit,gather_inverted)
	python3 power/bench/lockstep_run.py unit --binary $(SELFTEST_DIR)/gather_inverted/unit/obj/Vpower_gates_unit_tb \
	  --logs $(SELFTEST_DIR)/gather_inverted/logs --seeds 1 --expect-fail
	$(call power_selftest_copy,line_term,oxi_smooth.sv,| valid_in | valid_1 |,| valid_in |)
	$(call power_selftest_unit,line_term)
	python3 power/bench/lockstep_run.py unit --binary $(SELFTEST_DIR)/line_term/unit/obj/Vpower_gates_unit_tb \
	  --logs $(SELFTEST_DIR)/line_term/logs --seeds 1 --expect-fail
	$(call power_selftest_copy,reset_term,oxi_apb.sv,register_write | ~core_rst_n,register_write)
	$(call power_selftest_lockstep,reset_term)
	$(call power_selftest_gates,reset_term)
	python3 power/bench/lockstep_run.py bench --binary $(SELFTEST_DIR)/reset_term/lockstep/obj/Vdarling_oxi_tb \
	  --logs $(SELFTEST_DIR)/reset_term/logs $(POWER_RUNS) --only resets --seeds $(LOCKSTEP_SEEDS) --lockstep --expect-fail
	python3 power/bench/lockstep_run.py bench --binary $(SELFTEST_DIR)/reset_term/gates/obj/Vdarling_oxi_tb \
	  --logs $(SELFTEST_DIR)/reset_term/gate_logs $(POWER_RUNS) --only apb --gates --expect-fail

endif

# ----------------------------------------------------------------------------
# Fault bench on revision 1.7
# ----------------------------------------------------------------------------

# Release 1.6's fault bench (model, cases, March model, runner and bench)
# runs unchanged on the patched sources, and its outcomes are compared case
# by case with those of release 1.6's own sources.
POWER_FAULT_DIR     := $(POWER_DIR)/faults
POWER_FAULT_BINARY  := $(POWER_FAULT_DIR)/obj/Vmbist_fault_tb
POWER_FAULT_NETLIST ?= $(POWER_LAYOUT)/synth/$(DESIGN).v
POWER_FAULT_GATE    ?= $(POWER_FAULT_DIR)/gate
POWER_FAULT_FILES    = $(FAULT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                       $(FAULT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                       $(POWER_FAULT_NETLIST) $(FAULT_MODELS) $(FAULT_TB)

# Release 1.6's sources, patched afresh from the committed patches into a
# folder of their own, so that the comparison never depends on the state
# of release 1.6's build
POWER_FAULT_REF     := $(POWER_DIR)/faults_reference
POWER_REF_SRC       := $(POWER_FAULT_REF)/src
POWER_REF_RTL        = $(addprefix $(POWER_REF_SRC)/,$(RTL_FILES) $(addprefix rtl/,$(notdir $(MBIST_MODULES))))
POWER_REF_BINARY    := $(POWER_FAULT_REF)/obj/Vmbist_fault_tb

# Memory test run with video stopped: the locked testbench with a case set
# of its own, written from the patched sources' reference model
POWER_QUIET_DIR     := $(POWER_DIR)/testbench
POWER_QUIET_CASES   := $(POWER_QUIET_DIR)/cases_8ns

ifeq ($(BUILD_DIR),$(START_DIR))

.PHONY: power-faults power-faults-gate power-faults-compare power-faults-compare-selftest \
        power-quiet-cases power-quiet-bench

# The kit's SRAM models are left out, and the fault models take their names
$(POWER_FAULT_BINARY): $(POWER_SRC)/design.json $(FAULT_MODELS) $(FAULT_TB) tb/kit_cell_models.sv
	mkdir -p $(POWER_FAULT_DIR)
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module mbist_fault_tb --timescale 1ns/1ps --build-jobs $(FAULT_JOBS) \
	  --Mdir $(POWER_FAULT_DIR)/obj $(POWER_RTL) tb/kit_cell_models.sv $(FAULT_MODELS) $(FAULT_TB) \
	  > $(POWER_FAULT_DIR)/build.log 2>&1 || (tail -40 $(POWER_FAULT_DIR)/build.log; exit 1)

power-faults: $(POWER_FAULT_BINARY)
	python3 mbist/bench/run_faults.py --simulator $(POWER_FAULT_BINARY) --logs $(POWER_FAULT_DIR)/logs \
	  --period $(FAULT_PERIOD_NS) --jobs $(FAULT_JOBS) --selftest

# The synthesized netlist by default; POWER_FAULT_NETLIST names another,
# such as the final layout's, and POWER_FAULT_GATE keeps its logs apart
power-faults-gate: $(FAULT_MODELS) $(FAULT_TB)
	@for file in $(POWER_FAULT_FILES); do test -f $$file || { echo "power-faults-gate: missing $$file"; exit 1; }; done
	mkdir -p $(POWER_FAULT_GATE)
	printf '%s\n' $(abspath $(POWER_FAULT_FILES)) > $(POWER_FAULT_GATE)/files.f
	python3 mbist/bench/run_faults.py \
	  --simulator "$(call FOUR_STATE_SIM,$(abspath $(POWER_FAULT_GATE)/files.f),mbist_fault_tb)" \
	  --logs $(POWER_FAULT_GATE)/logs --period $(FAULT_PERIOD_NS) --jobs $(FAULT_GATE_JOBS) \
	  --only $(FAULT_GATE_CASES)

# Release 1.6's sources as mbist-src patches them, without the case sets
$(POWER_REF_SRC)/patched: $(MBIST_PATCHES) $(MBIST_MODULES) $(RTL_FILES) design.json $(TB_SOURCES)
	rm -rf $(POWER_REF_SRC)
	mkdir -p $(POWER_REF_SRC)
	cp -r rtl tb model tests doc design.json $(POWER_REF_SRC)/
	rm -rf $(POWER_REF_SRC)/tests/cases $(POWER_REF_SRC)/tests/cases_8ns
	cp $(MBIST_MODULES) $(POWER_REF_SRC)/rtl/
	for patch in $(MBIST_PATCHES); do patch -s -d $(POWER_REF_SRC) -p1 < $$patch || exit 1; done
	touch $@

$(POWER_REF_BINARY): $(POWER_REF_SRC)/patched $(FAULT_MODELS) $(FAULT_TB) tb/kit_cell_models.sv
	mkdir -p $(POWER_FAULT_REF)
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module mbist_fault_tb --timescale 1ns/1ps --build-jobs $(FAULT_JOBS) \
	  --Mdir $(POWER_FAULT_REF)/obj $(POWER_REF_RTL) tb/kit_cell_models.sv $(FAULT_MODELS) $(FAULT_TB) \
	  > $(POWER_FAULT_REF)/build.log 2>&1 || (tail -40 $(POWER_FAULT_REF)/build.log; exit 1)

# Each runner's exit code is kept for the comparison rather than acted on,
# so that a failed case is still compared. The comparison fails unless
# release 1.6 passes all 40 cases and revision 1.7 gives each case the same
# verdict and the same register reads, each at the same edge.
power-faults-compare: $(POWER_FAULT_BINARY) $(POWER_REF_BINARY)
	rm -rf $(POWER_FAULT_DIR)/compare $(POWER_FAULT_REF)/logs
	mkdir -p $(POWER_FAULT_DIR)/compare $(POWER_FAULT_REF)/logs
	python3 mbist/bench/run_faults.py --simulator $(POWER_REF_BINARY) --logs $(POWER_FAULT_REF)/logs \
	  --period $(FAULT_PERIOD_NS) --jobs $(FAULT_JOBS) > $(POWER_FAULT_REF)/logs/table.txt 2>&1; \
	  echo $$? > $(POWER_FAULT_REF)/logs/exit_code
	python3 mbist/bench/run_faults.py --simulator $(POWER_FAULT_BINARY) --logs $(POWER_FAULT_DIR)/compare \
	  --period $(FAULT_PERIOD_NS) --jobs $(FAULT_JOBS) > $(POWER_FAULT_DIR)/compare/table.txt 2>&1; \
	  echo $$? > $(POWER_FAULT_DIR)/compare/exit_code
	python3 power/bench/compare_faults.py --reference $(POWER_FAULT_REF)/logs --revision $(POWER_FAULT_DIR)/compare \
	  --cases mbist/bench/faults.tsv --report $(POWER_FAULT_DIR)/compare.rpt

# The comparison's checks, each shown to fail on an altered copy of the
# real logs of release 1.6
power-faults-compare-selftest:
	python3 power/bench/compare_faults.py --reference $(POWER_FAULT_REF)/logs --revision $(POWER_FAULT_DIR)/compare \
	  --cases mbist/bench/faults.tsv --selftest

# ----------------------------------------------------------------------------
# Memory test with video stopped
# ----------------------------------------------------------------------------

# The configuration names the case set's folder, so it is made at 8.0 ns
$(POWER_QUIET_CASES)/mbist_quiet/stimulus.hex: $(POWER_SRC)/design.json power/bench/quiet_case.py
	rm -rf $(POWER_QUIET_CASES)
	mkdir -p $(POWER_QUIET_DIR)
	python3 power/bench/quiet_case.py --source $(POWER_SRC) --out $(POWER_QUIET_CASES) --period $(GRADE_PERIOD_NS) \
	  > $(POWER_QUIET_DIR)/cases.log 2>&1 || (cat $(POWER_QUIET_DIR)/cases.log; exit 1)

power-quiet-cases: $(POWER_QUIET_CASES)/mbist_quiet/stimulus.hex

# The run on the RTL, which must pass and report the test's window before
# the power check takes it as its workload
power-quiet-bench: $(POWER_BENCH) power-quiet-cases
	$(POWER_BENCH) +test=mbist_quiet +cases=$(POWER_QUIET_CASES)/ +period_ns=$(GRADE_PERIOD_NS) \
	  > $(POWER_QUIET_DIR)/bench.log 2>&1 || true
	grep -h '^FIGURE\|^memory test' $(POWER_QUIET_DIR)/bench.log
	grep -q '^FIGURE mbist_start_ns ' $(POWER_QUIET_DIR)/bench.log && grep -q '^FIGURE mbist_end_ns ' $(POWER_QUIET_DIR)/bench.log
	! grep -q 'BENCH FAIL\|ERROR' $(POWER_QUIET_DIR)/bench.log
	test "$$(grep -v '^- ' $(POWER_QUIET_DIR)/bench.log | tail -1)" = "BENCH PASS"

endif
