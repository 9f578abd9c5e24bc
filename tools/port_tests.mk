# ===========================================================================
# port_tests.mk  Port bench runs in poppy and in Verilator
# ===========================================================================

# the RTL folder, which can also be an older release's
PORT_TESTS_RTL     ?= rtl
PORT_TESTS_OUT     ?= build/port_tests/$(subst /,_,$(patsubst /%,%,$(PORT_TESTS_RTL:%/=%)))
PORT_TESTS_TOP      = zuera_ports_tb
PORT_TESTS_BENCH    = tb/bench_report.sv tb/spi_host.sv tests/ports/zuera_ports_tb.sv
PORT_TESTS_MODELS   = tb/models/kit_cells.sv $(SRAM_MODELS)
PORT_TESTS_RUNS     = stopped_clock bist_behind_clear
PORT_TESTS_PERIODS  = 7.142 6.25
PORT_TESTS_THREADS  = 4
PORT_TESTS_TIMEOUT  = 600
PORT_TESTS_BUDGET   = 20

PORT_TESTS_COMMA := ,

# lane count, design file
PORT_TESTS_LEVELS        = four two
PORT_TESTS_DESIGN_four   = design.json
PORT_TESTS_DESIGN_two    = designs/zuera_two_lane.json

# The design file's list with rtl/ taken from PORT_TESTS_RTL. A file that
# the folder lacks is left out and named, since an older RTL may not have it.
port_tests_field = $(shell python3 -c 'import json; design = json.load(open("$(PORT_TESTS_DESIGN_$(1))")); $(2)')
port_tests_listed = $(patsubst rtl/%,$(PORT_TESTS_RTL)/%,$(call port_tests_field,$(1),print(" ".join(design["files"]))))
port_tests_files = $(wildcard $(call port_tests_listed,$(1)))
port_tests_missing = $(filter-out $(call port_tests_files,$(1)),$(call port_tests_listed,$(1)))
port_tests_defines = $(call port_tests_field,$(1),print(" ".join("%s=%s" % item for item in design.get("defines"$(PORT_TESTS_COMMA) {}).items())))

PORT_TESTS_SIM = $(SIMULATE) --threads $(PORT_TESTS_THREADS) --build-threads $(PORT_TESTS_THREADS) +define+FUNCTIONAL

# A run passes when its last line is BENCH PASS, and no line says BENCH FAIL
# or reports an error.
port_tests_passed = ! grep -q "BENCH FAIL\|^ERROR\|^%Error\|^%Fatal" $(1) && grep -v "^- \|^\s*$$" $(1) | tail -n 1 | grep -q "^BENCH PASS"

.PHONY: port-tests

# every step runs, and the target fails after them if one has failed
port-tests:
	@status=0; \
	$(foreach level,$(PORT_TESTS_LEVELS),$(call port_tests_sim,$(level)) || status=1;) \
	$(foreach level,$(PORT_TESTS_LEVELS),$(call port_tests_verilate,$(level)) || status=1;) \
	test $$status -eq 0 || { echo "port-tests: FAILED on $(PORT_TESTS_RTL)"; exit 1; }; \
	echo "port-tests: every run passed on $(PORT_TESTS_RTL)"

port-tests-sim-%:
	@$(call port_tests_sim,$*)

port-tests-verilate-%:
	@$(call port_tests_verilate,$*)

# ---------------------------------------------------------------------------
# Runs in poppy
# ---------------------------------------------------------------------------

define port_tests_sim
( mkdir -p $(PORT_TESTS_OUT)/sim_$(1); \
  $(if $(call port_tests_missing,$(1)),echo "port-tests $(1): $(PORT_TESTS_RTL) lacks $(notdir $(call port_tests_missing,$(1))) and runs without";) \
  failed=0; \
  for period in $(PORT_TESTS_PERIODS); do \
    for run in $(PORT_TESTS_RUNS); do \
      log=$(PORT_TESTS_OUT)/sim_$(1)/$$run.$$period.log; \
      start=$$(date +%s.%N); \
      timeout $(PORT_TESTS_TIMEOUT) $(PORT_TESTS_SIM) $(addprefix +define+,$(call port_tests_defines,$(1))) \
        $(call port_tests_files,$(1)) $(PORT_TESTS_MODELS) $(PORT_TESTS_BENCH) --top $(PORT_TESTS_TOP) \
        +test=$$run +period_ns=$$period > $$log 2>&1; \
      end=$$(date +%s.%N); \
      if $(call port_tests_passed,$$log); then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
      printf "poppy      %-5s %-6s %-18s %-4s %6.2f s\n" $(1) $$period $$run $$result $$(echo "$$end - $$start" | bc); \
      test $$result = pass || grep -m 1 "BENCH FAIL\|^ERROR\|^%Error\|^%Fatal" $$log || tail -n 3 $$log; \
    done; \
  done; \
  test $$failed -eq 0 || { echo "port-tests-sim-$(1): $$failed runs failed, see $(PORT_TESTS_OUT)/sim_$(1)"; exit 1; } )
endef

# ---------------------------------------------------------------------------
# The bench as sign-off builds it
# ---------------------------------------------------------------------------

# Built once for each lane count with the sign-off's flags, and run with
# +verilator+seed+1 and +period_ns last. The runs at one period together
# must stay under the budget.
PORT_TESTS_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                       --x-initial unique --x-assign unique -j $(PORT_TESTS_THREADS) \
                       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

define port_tests_verilate
( rm -rf $(PORT_TESTS_OUT)/verilator_$(1) && mkdir -p $(PORT_TESTS_OUT)/verilator_$(1); \
  $(if $(call port_tests_missing,$(1)),echo "port-tests $(1): $(PORT_TESTS_RTL) lacks $(notdir $(call port_tests_missing,$(1))) and runs without";) \
  timeout $(PORT_TESTS_TIMEOUT) $(PORT_TESTS_VERILATOR) $(addprefix -D,$(call port_tests_defines,$(1))) \
    --top-module $(PORT_TESTS_TOP) --Mdir $(PORT_TESTS_OUT)/verilator_$(1)/obj -o bench \
    $(call port_tests_files,$(1)) $(PORT_TESTS_MODELS) $(PORT_TESTS_BENCH) > $(PORT_TESTS_OUT)/verilator_$(1)/build.log 2>&1 \
    || { tail -n 20 $(PORT_TESTS_OUT)/verilator_$(1)/build.log; echo "port-tests-verilate-$(1): the build failed"; exit 1; }; \
  failed=0; over=0; \
  for period in $(PORT_TESTS_PERIODS); do \
    total=0; \
    for run in $(PORT_TESTS_RUNS); do \
      log=$(PORT_TESTS_OUT)/verilator_$(1)/$$run.$$period.log; \
      start=$$(date +%s.%N); \
      timeout 120 $(PORT_TESTS_OUT)/verilator_$(1)/obj/bench +verilator+seed+1 +test=$$run +period_ns=$$period > $$log 2>&1; \
      end=$$(date +%s.%N); seconds=$$(echo "$$end - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
      if $(call port_tests_passed,$$log); then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
      printf "verilator  %-5s %-6s %-18s %-4s %6.2f s\n" $(1) $$period $$run $$result $$seconds; \
      test $$result = pass || grep -m 1 "BENCH FAIL\|^ERROR\|^%Error\|^%Fatal" $$log || tail -n 3 $$log; \
    done; \
    printf "verilator  %-5s %-6s all runs                %6.2f s (budget %d s)\n" $(1) $$period $$total $(PORT_TESTS_BUDGET); \
    test $$(echo "$$total < $(PORT_TESTS_BUDGET)" | bc) -eq 1 || over=1; \
  done; \
  test $$failed -eq 0 || { echo "port-tests-verilate-$(1): $$failed runs failed, see $(PORT_TESTS_OUT)/verilator_$(1)"; exit 1; }; \
  test $$over -eq 0 || { echo "port-tests-verilate-$(1): over the time budget"; exit 1; } )
endef
