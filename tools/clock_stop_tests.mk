# ===========================================================================
# clock_stop_tests.mk  Forwarded clock stop: bench, mutants, netlist runs
# ===========================================================================
# Used beside the Makefile: make -f Makefile -f tools/clock_stop_tests.mk TARGET

CLOCK_STOP_DIR     = build/clock_stop_tests
CLOCK_STOP_RTL_DIR = $(CLOCK_STOP_DIR)/rtl
CLOCK_STOP_THREADS = 4
CLOCK_STOP_TIMEOUT = 600

# a copy of the level's RTL, which the mutants are written into
CLOCK_STOP_RTL := $(addprefix $(CLOCK_STOP_DIR)/,$(RTL))

.PHONY: clock-stop-rtl clock-stop-bench clock-stop-verilate clock-stop-mutants \
        clock-stop-mutants-blind clock-stop-gates clock-stop-survivor clock-stop-tests

# everything that needs only the sources
clock-stop-tests: clock-stop-bench clock-stop-verilate clock-stop-mutants clock-stop-survivor

# ---------------------------------------------------------------------------
# Copy of the RTL
# ---------------------------------------------------------------------------

$(CLOCK_STOP_RTL_DIR)/stamp: $(RTL)
	@rm -rf $(CLOCK_STOP_RTL_DIR) && mkdir -p $(CLOCK_STOP_RTL_DIR)
	cp rtl/*.sv $(CLOCK_STOP_RTL_DIR)/
	@touch $@

clock-stop-rtl: $(CLOCK_STOP_RTL_DIR)/stamp

# ---------------------------------------------------------------------------
# Bench runs on the RTL
# ---------------------------------------------------------------------------

CLOCK_STOP_BENCH  = tb/bench_report.sv tb/link_source.sv tb/spi_host.sv $(CLOCK_STOP_TB)
CLOCK_STOP_PROBES = tests/eco/state_gate_probe.sv tests/eco/gate_probe.sv
CLOCK_STOP_MODELS = tb/models/kit_cells.sv $(SRAM_MODELS)
CLOCK_STOP_RUNS   = sparse backlog phases rst_n link_rst core_rst test_mode bit_clear
CLOCK_STOP_SIM    = $(SIMULATE) --threads $(CLOCK_STOP_THREADS) --build-threads $(CLOCK_STOP_THREADS) +define+FUNCTIONAL

# a run passes when its last line is BENCH PASS and no line says BENCH FAIL
clock_stop_passed = ! grep -q "BENCH FAIL" $(1) && grep -v "^- " $(1) | tail -n 1 | grep -q "^BENCH PASS"

clock-stop-run-%: $(CLOCK_STOP_RTL_DIR)/stamp $(CLOCK_STOP_TB)
	@mkdir -p $(CLOCK_STOP_DIR)/logs
	@start=$$(date +%s.%N); \
	timeout $(CLOCK_STOP_TIMEOUT) $(CLOCK_STOP_SIM) $(CLOCK_STOP_RTL) $(CLOCK_STOP_MODELS) $(CLOCK_STOP_BENCH) $(CLOCK_STOP_PROBES) \
	  --top out_clock_tb +test=$* > $(CLOCK_STOP_DIR)/logs/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	if $(call clock_stop_passed,$(CLOCK_STOP_DIR)/logs/$*.log); then \
	  printf "%-10s pass  %5.1f s\n" $* $$(echo "$$end - $$start" | bc); \
	else \
	  tail -n 15 $(CLOCK_STOP_DIR)/logs/$*.log; echo "$*: failed, see $(CLOCK_STOP_DIR)/logs/$*.log"; exit 1; \
	fi

clock-stop-bench: $(addprefix clock-stop-run-,$(CLOCK_STOP_RUNS))

# ---------------------------------------------------------------------------
# The bench as sign-off builds it
# ---------------------------------------------------------------------------

# Built once with --binary --timing; each run gets +period_ns of the first
# clock last, and all runs together must stay under the bench's 40 s.
CLOCK_STOP_VERILATED = $(CLOCK_STOP_DIR)/verilator
CLOCK_STOP_PERIOD   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
CLOCK_STOP_BUDGET    = 40

clock-stop-verilate: $(CLOCK_STOP_RTL_DIR)/stamp $(CLOCK_STOP_TB)
	@rm -rf $(CLOCK_STOP_VERILATED) && mkdir -p $(CLOCK_STOP_VERILATED)
	@timeout $(CLOCK_STOP_TIMEOUT) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CLOCK_STOP_THREADS) \
	  +define+FUNCTIONAL --top-module out_clock_tb -Mdir $(CLOCK_STOP_VERILATED)/obj \
	  $(CLOCK_STOP_RTL) $(CLOCK_STOP_MODELS) $(CLOCK_STOP_BENCH) > $(CLOCK_STOP_VERILATED)/build.log 2>&1 \
	  || { tail -n 20 $(CLOCK_STOP_VERILATED)/build.log; echo "clock-stop-verilate: the build failed"; exit 1; }
	@total=0; failed=0; \
	for run in $(CLOCK_STOP_RUNS); do \
	  log=$(CLOCK_STOP_VERILATED)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout 60 $(CLOCK_STOP_VERILATED)/obj/Vout_clock_tb +test=$$run +period_ns=$(CLOCK_STOP_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); seconds=$$(echo "$$end - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  if $(call clock_stop_passed,$$log); then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-10s %s  %5.2f s\n" $$run $$result $$seconds; \
	done; \
	printf "all runs     %5.2f s (budget %d s)\n" $$total $(CLOCK_STOP_BUDGET); \
	test $$failed -eq 0 || { echo "clock-stop-verilate: $$failed runs failed, see $(CLOCK_STOP_VERILATED)"; exit 1; }; \
	test $$(echo "$$total < $(CLOCK_STOP_BUDGET)" | bc) -eq 1 || { echo "clock-stop-verilate: over the time budget"; exit 1; }

# ---------------------------------------------------------------------------
# Mutants of the clock stop unit
# ---------------------------------------------------------------------------

# Every line of out_clock_stop.sv is mutated; no other file is named, so the
# patch that first added the unit only fills the script's argument. Four
# mutants at a time, one simulator thread each. The blind variant runs only
# the run that never sets the bit, to show that survivors fail the step.
CLOCK_STOP_MUTANT_SIM  = $(SIMULATE) --threads 1 --build-threads 1 +define+FUNCTIONAL
CLOCK_STOP_MUTANT_RUNS = sparse phases rst_n link_rst core_rst test_mode backlog bit_clear
clock_stop_mutants = python3 -B tests/eco/mutants.py --rtl-dir $(CLOCK_STOP_RTL_DIR) --files "$(CLOCK_STOP_RTL)" \
  --patch eco/release_1_2.patch --changed "" --jobs $(CLOCK_STOP_THREADS) --work $(2) --runs "$(1)" $(3) \
  --command "$(CLOCK_STOP_MUTANT_SIM) {files} $(CLOCK_STOP_MODELS) $(CLOCK_STOP_BENCH) $(CLOCK_STOP_PROBES) --top out_clock_tb +test={run}"

clock-stop-mutants: $(CLOCK_STOP_RTL_DIR)/stamp $(CLOCK_STOP_TB)
	@$(call clock_stop_mutants,$(CLOCK_STOP_MUTANT_RUNS),$(CLOCK_STOP_DIR)/mutants,--all) > $(CLOCK_STOP_DIR)/mutants.log 2>&1; \
	  status=$$?; cat $(CLOCK_STOP_DIR)/mutants.log; exit $$status

clock-stop-mutants-blind: $(CLOCK_STOP_RTL_DIR)/stamp $(CLOCK_STOP_TB)
	@$(call clock_stop_mutants,bit_clear,$(CLOCK_STOP_DIR)/mutants_blind) > $(CLOCK_STOP_DIR)/mutants_blind.log 2>&1; \
	  status=$$?; tail -n 4 $(CLOCK_STOP_DIR)/mutants_blind.log; exit $$status

# ---------------------------------------------------------------------------
# Survivor of the sign-off draw
# ---------------------------------------------------------------------------

# The draw left the test enable of lane 0's first counter memory BIST word
# gate stuck at 1 at its cell pin, which holds that gate open. The copy gives
# each gate's cell pin a net of its own, and the harness forces that one
# instance under a define. A run catches the mutant only through the gate
# probe on that gate; every clean run must pass on the same copy.
CLOCK_STOP_SURVIVOR_DIR    = $(CLOCK_STOP_DIR)/survivor
CLOCK_STOP_SURVIVOR_PATCH  = tests/eco/clock_gate_pin.patch
CLOCK_STOP_SURVIVOR_FORCE  = tests/eco/bist_word_gate_mutant.sv
CLOCK_STOP_SURVIVOR_DEFINE = +define+BIST_WORD_GATE_STUCK
CLOCK_STOP_SURVIVOR_GATE   = u_core.g_lane[0].u_lane.u_count0.u_bist_word_gate.u_gate_probe
CLOCK_STOP_SURVIVOR_RTL   := $(subst $(CLOCK_STOP_RTL_DIR)/,$(CLOCK_STOP_SURVIVOR_DIR)/rtl/,$(CLOCK_STOP_RTL))

$(CLOCK_STOP_SURVIVOR_DIR)/rtl/stamp: $(CLOCK_STOP_RTL_DIR)/stamp $(CLOCK_STOP_SURVIVOR_PATCH)
	@rm -rf $(CLOCK_STOP_SURVIVOR_DIR)/rtl && mkdir -p $(CLOCK_STOP_SURVIVOR_DIR)/rtl
	cp $(CLOCK_STOP_RTL_DIR)/*.sv $(CLOCK_STOP_SURVIVOR_DIR)/rtl/
	cd $(CLOCK_STOP_SURVIVOR_DIR) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(CLOCK_STOP_SURVIVOR_PATCH)
	@touch $@

clock-stop-survivor: $(CLOCK_STOP_SURVIVOR_DIR)/rtl/stamp $(CLOCK_STOP_TB)
	@rm -rf $(CLOCK_STOP_SURVIVOR_DIR)/logs && mkdir -p $(CLOCK_STOP_SURVIVOR_DIR)/logs
	@clean_failed=0; caught=0; other=0; \
	for run in $(CLOCK_STOP_RUNS); do \
	  clean=$(CLOCK_STOP_SURVIVOR_DIR)/logs/$$run.clean.log; \
	  mutant=$(CLOCK_STOP_SURVIVOR_DIR)/logs/$$run.mutant.log; \
	  timeout $(CLOCK_STOP_TIMEOUT) $(CLOCK_STOP_SIM) $(CLOCK_STOP_SURVIVOR_RTL) $(CLOCK_STOP_MODELS) $(CLOCK_STOP_BENCH) \
	    $(CLOCK_STOP_PROBES) $(CLOCK_STOP_SURVIVOR_FORCE) --top out_clock_tb +test=$$run > $$clean 2>&1; \
	  if $(call clock_stop_passed,$$clean); then clean_result=pass; else clean_result=FAIL; clean_failed=$$((clean_failed + 1)); fi; \
	  timeout $(CLOCK_STOP_TIMEOUT) $(CLOCK_STOP_SIM) $(CLOCK_STOP_SURVIVOR_DEFINE) $(CLOCK_STOP_SURVIVOR_RTL) $(CLOCK_STOP_MODELS) \
	    $(CLOCK_STOP_BENCH) $(CLOCK_STOP_PROBES) $(CLOCK_STOP_SURVIVOR_FORCE) --top out_clock_tb +test=$$run > $$mutant 2>&1; \
	  if grep -qF "BENCH FAIL clock gate out_clock_tb.dut.$(CLOCK_STOP_SURVIVOR_GATE) passes an edge" $$mutant; then \
	    mutant_result=caught; caught=$$((caught + 1)); \
	  elif $(call clock_stop_passed,$$mutant); then \
	    mutant_result=passed; \
	  else \
	    mutant_result="failed otherwise"; other=$$((other + 1)); \
	  fi; \
	  printf "%-10s clean %-4s  mutant %s\n" $$run $$clean_result "$$mutant_result"; \
	done; \
	for log in $(CLOCK_STOP_SURVIVOR_DIR)/logs/*.mutant.log; do \
	  grep -m 1 -F "BENCH FAIL clock gate" $$log | sed "s|^|$$(basename $$log .mutant.log): |"; \
	done; \
	test $$clean_failed -eq 0 || { echo "$@: $$clean_failed clean runs failed, see $(CLOCK_STOP_SURVIVOR_DIR)/logs"; exit 1; }; \
	test $$other -eq 0 || { echo "$@: $$other mutant runs failed without the gate probe's line, see $(CLOCK_STOP_SURVIVOR_DIR)/logs"; exit 1; }; \
	test $$caught -gt 0 || { echo "$@: FAILED, no run caught the stuck test enable of $(CLOCK_STOP_SURVIVOR_GATE:.u_gate_probe=)"; exit 1; }; \
	echo "$@: $$caught of $(words $(CLOCK_STOP_RUNS)) runs caught the stuck test enable, every clean run passed"

# ---------------------------------------------------------------------------
# The bench on the final netlist
# ---------------------------------------------------------------------------

# Cells and memories as check-bist models them. Every run checks the pad's
# phases throughout, and its summary line is shown.
CLOCK_STOP_NETLIST   ?= $(RESULTS)/6_final.v
CLOCK_STOP_GATE_RUNS  = $(CLOCK_STOP_RUNS)

clock-stop-gates: $(LIBERTY_CELLS) $(CLOCK_STOP_TB)
	@mkdir -p $(CLOCK_STOP_DIR)/gates
	@$(call check_input,$@,$(CLOCK_STOP_NETLIST))
	@failed=0; \
	for run in $(CLOCK_STOP_GATE_RUNS); do \
	  log=$(CLOCK_STOP_DIR)/gates/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout $(CHECK_TIMEOUT) $(CHECK_SIM) $(CLOCK_STOP_NETLIST) $(NETLIST_CELLS) $(SRAM_MODELS) $(CLOCK_STOP_BENCH) \
	    --top out_clock_tb +test=$$run > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  if $(call clock_stop_passed,$$log); then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-10s %s  %5.1f s  %s\n" $$run $$result $$(echo "$$end - $$start" | bc) "$$(grep -h '^lnk_out_clk:' $$log)"; \
	done; \
	test $$failed -eq 0 || { echo "$@: $$failed runs failed on $(CLOCK_STOP_NETLIST), see $(CLOCK_STOP_DIR)/gates"; exit 1; }
