# ===========================================================================
# two_lane_tests.mk  Bench runs of the two-lane derivative in poppy
# ===========================================================================

TWO_LANE_DIR     = build/two_lane_tests
TWO_LANE_DESIGN  = designs/zuera_two_lane.json
TWO_LANE_THREADS = 4
TWO_LANE_TIMEOUT = 900

TWO_LANE_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TWO_LANE_DESIGN)"))["files"]))')
TWO_LANE_BENCH   = tb/bench_report.sv tb/link_source.sv tb/link_sink.sv tb/spi_host.sv tb/zuera_two_lane_tb.sv
TWO_LANE_FAULTS  = tests/two_lane/bist_faults.sv
TWO_LANE_PROBES  = tests/two_lane/latency_probe.sv
TWO_LANE_SIM     = $(SIMULATE) --threads $(TWO_LANE_THREADS) --build-threads $(TWO_LANE_THREADS) \
                   +define+FUNCTIONAL +define+ZUERA_LANES=2

.PHONY: two-lane-bist-faults two-lane-probes two-lane-tests

two-lane-tests: two-lane-bist-faults two-lane-probes

# ---------------------------------------------------------------------------
# Bench runs
# ---------------------------------------------------------------------------

# make two-lane-sim-NAME runs +test=NAME with the latency probe bound in;
# a comma list runs several. The probe's figures follow BENCH PASS.
two-lane-sim-%: $(TWO_LANE_DESIGN)
	@mkdir -p $(TWO_LANE_DIR)/logs
	@timeout $(TWO_LANE_TIMEOUT) $(TWO_LANE_SIM) $(TWO_LANE_RTL) tb/models/kit_cells.sv $(SRAM_MODELS) $(TWO_LANE_BENCH) \
	  $(TWO_LANE_PROBES) --top zuera_two_lane_tb +test=$* > $(TWO_LANE_DIR)/logs/$*.log 2>&1; \
	  ! grep -q "BENCH FAIL" $(TWO_LANE_DIR)/logs/$*.log \
	  && grep -v "^- \|^latency probe:" $(TWO_LANE_DIR)/logs/$*.log | tail -n 1 | grep -q "^BENCH PASS" \
	  || { tail -n 20 $(TWO_LANE_DIR)/logs/$*.log; echo "two-lane-sim-$*: failed, see $(TWO_LANE_DIR)/logs/$*.log"; exit 1; }
	@echo "two-lane-sim-$*: BENCH PASS"

# ---------------------------------------------------------------------------
# Latency from lane entry to list write
# ---------------------------------------------------------------------------

# Each run must end with the probe's figures and at least one entry
# measured, so that a run without the probe bound in fails here.
TWO_LANE_PROBE_RUNS = workload x4 random fold_interaction,nibble_fold

two-lane-probes: $(TWO_LANE_DESIGN)
	@failed=0; \
	for run in $(TWO_LANE_PROBE_RUNS); do \
	  $(MAKE) --no-print-directory -f Makefile -f tools/two_lane_tests.mk two-lane-sim-$$run || failed=1; \
	  grep "^latency probe:" $(TWO_LANE_DIR)/logs/$$run.log | sed "s/^/$$run: /"; \
	  grep -Eq "^latency probe: [1-9][0-9]* entries" $(TWO_LANE_DIR)/logs/$$run.log \
	    || { echo "two-lane-probes: $$run measured no entry"; failed=1; }; \
	done; \
	test $$failed -eq 0 || { echo "two-lane-probes: failed"; exit 1; }
	@echo "two-lane-probes: every entry written within 10 core cycles of its lane entry"

# ---------------------------------------------------------------------------
# BIST with a stuck read-data bit in each of the six memories
# ---------------------------------------------------------------------------

# The injector forces the macros' pins by name, so this run stays out of
# the sign-off bench. Each of the six runs must name its port alone, and
# the last run with the bits released must read 0.
two-lane-bist-faults: $(TWO_LANE_DESIGN)
	@mkdir -p $(TWO_LANE_DIR)/logs
	@timeout $(TWO_LANE_TIMEOUT) $(TWO_LANE_SIM) $(TWO_LANE_RTL) tb/models/kit_cells.sv $(SRAM_MODELS) $(TWO_LANE_BENCH) \
	  $(TWO_LANE_FAULTS) --top zuera_two_lane_tb +test=bist_faults > $(TWO_LANE_DIR)/logs/bist_faults.log 2>&1; \
	  grep -E "BIST_RESULT|BENCH" $(TWO_LANE_DIR)/logs/bist_faults.log; \
	  ! grep -q "BENCH FAIL" $(TWO_LANE_DIR)/logs/bist_faults.log \
	  && grep -v "^- " $(TWO_LANE_DIR)/logs/bist_faults.log | tail -n 1 | grep -q "^BENCH PASS" \
	  && test $$(grep -c "stuck bit on .*: BIST_RESULT 0x" $(TWO_LANE_DIR)/logs/bist_faults.log) -eq 6 \
	  && test $$(grep -c "removed: BIST_RESULT 0x00000" $(TWO_LANE_DIR)/logs/bist_faults.log) -eq 1 \
	  || { echo "two-lane-bist-faults: BIST_RESULT did not name exactly the memory with the stuck bit in each of the six runs"; exit 1; }
