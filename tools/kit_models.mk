# ===========================================================================
# kit_models.mk  Final netlist runs on the kit's cell models
# ===========================================================================

# each level's final netlist and folder
KIT_DIR_zuera              = build/kit_models
KIT_DIR_zuera_two_lane     = build/kit_models_two_lane
KIT_DIR_zuera_160          = build/kit_models_160
KIT_NETLIST_zuera          = $(RESULTS)/6_final.v
KIT_NETLIST_zuera_two_lane = $(RESULTS)/6_final.v
KIT_NETLIST_zuera_160      = $(RESULTS)/6_final.v

KIT_DIR     ?= $(KIT_DIR_$(LEVEL))
KIT_NETLIST ?= $(KIT_NETLIST_$(LEVEL))
KIT_JOBS     = 4
KIT_TIMEOUT ?= 300
KIT_AFTER    = 16

# Standard cells, clock gate and pads from the kit's Verilog, memories from
# SRAM_MODELS, which are the kit's own; KIT_DEFINES selects their untimed
# branch. The bond pad has no Verilog in the kit. No start state is given,
# so every register starts unknown. The probe reads each clock gate's latch
# through the kit model's net KIT_GATE_STATE. The level's defines reach
# every run, because the clock-stop bench takes its lane count from them.
KIT_REF         = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELLS      ?= $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v tests/kit_models/bondpad.sv
KIT_GATE_STATE ?= int_fwire_int_GATE
KIT_DEFINES    ?= +define+FUNCTIONAL
KIT_SIM         = $(strip $(SIMULATE) --threads 1 --build-threads 1 -nospecify $(KIT_DEFINES) $(addprefix +define+,$(DEFINES)))

# bad inputs: pins held by the probe, the BIST fault injector, a scan chain cut
KIT_FORCE    ?=
KIT_INJECTOR ?= $(BIST_FAULTS)
KIT_SCAN_CUT ?=

KIT_NO_FAULT_zuera          = tests/kit_models/no_fault_injector.sv
KIT_NO_FAULT_zuera_two_lane = tests/kit_models/no_fault_injector_two_lane.sv
KIT_NO_FAULT_zuera_160      = tests/kit_models/no_fault_injector.sv
KIT_NO_FAULT                = $(KIT_NO_FAULT_$(LEVEL))

KIT_STEPS = kit-bist kit-scan kit-clock-stop

.PHONY: kit-models kit-models-bad $(KIT_STEPS)

# ---------------------------------------------------------------------------
# Shared steps
# ---------------------------------------------------------------------------

# $(1) bench top, $(2) probe file, $(3) more probe options
kit_probe = python3 -B tests/kit_models/unknown_probe.py --netlist $(KIT_NETLIST) --bench $(1) --after $(KIT_AFTER) \
  --gate-state $(KIT_GATE_STATE) $(foreach pin,$(KIT_FORCE),--force '$(pin)') $(3) --out $(2) > $(2:.sv=.log) \
  || { cat $(2:.sv=.log); exit 1; }

# $(1) log, $(2) bench files and options; a time-out or a crash leaves its
# exit status in the log's last line
kit_sim = start=$$(date +%s.%N); \
  timeout $(KIT_TIMEOUT) $(KIT_SIM) $(KIT_NETLIST) $(KIT_CELLS) $(SRAM_MODELS) $(2) > $(1) 2>&1; \
  status=$$?; end=$$(date +%s.%N); \
  test $$status -eq 124 && echo "KIT RUN timed out after $(KIT_TIMEOUT) s" >> $(1); \
  test $$status -ne 0 && echo "KIT RUN exit $$status" >> $(1); \
  seconds=$$(echo "$$end - $$start" | bc)

# The bench passed: exit 0, no BENCH FAIL, and BENCH PASS last ahead of the
# probe's closing lines. Nothing may be unknown at the end, and no port once
# the probe is armed.
kit_known  = grep -q "^UNKNOWN at the end: 0 of [0-9]* registers, 0 of" $(1) && grep -q "^UNKNOWN ports: 0 of" $(1)
kit_passed = ! grep -q "^KIT RUN\|BENCH FAIL" $(1) && grep -v "^UNKNOWN" $(1) | tail -n 1 | grep -q "^BENCH PASS" \
  && $(call kit_known,$(1))

# unknown registers and clock gates after reset and at the end, ports
kit_unknowns = after=$$(sed -n 's/^UNKNOWN [0-9]* cycles after reset: \([0-9]*\) of [0-9]* registers, \([0-9]*\) of .*/\1+\2/p' $(1)); \
  end=$$(sed -n 's/^UNKNOWN at the end: \([0-9]*\) of [0-9]* registers, \([0-9]*\) of .*/\1+\2/p' $(1)); \
  ports=$$(sed -n 's/^UNKNOWN ports: \([0-9]*\) of .*/\1/p' $(1)); \
  printf "unknown after reset %s, at the end %s, ports %s" "$${after:--}" "$${end:--}" "$${ports:--}"

$(KIT_DIR)/netlist.sum: FORCE
	@mkdir -p $(@D)
	@test -s $(KIT_NETLIST) || { echo "kit models: cannot run, $(KIT_NETLIST) is missing or empty"; exit 1; }
	@for file in $(KIT_CELLS) $(SRAM_MODELS); do \
	  test -s $$file || { echo "kit models: cannot run, $$file is missing or empty"; exit 1; }; \
	done
	@sha256sum $(KIT_NETLIST) $(KIT_CELLS) $(SRAM_MODELS) > $@
	@echo "netlist $$(head -n 1 $@)"

# ---------------------------------------------------------------------------
# 1. Memory BIST, clean and with a stuck bit in each memory
# ---------------------------------------------------------------------------

kit-bist: $(KIT_DIR)/netlist.sum
	@mkdir -p $(KIT_DIR)/bist
	@test -s $(KIT_INJECTOR) || { echo "$@: cannot run, $(KIT_INJECTOR) is missing"; exit 1; }
	@$(call kit_probe,$(BENCH_TOP),$(KIT_DIR)/bist/probe.sv)
	@( $(call kit_sim,$(KIT_DIR)/bist/bist.log,$(BENCH_FILES) $(KIT_DIR)/bist/probe.sv --top $(BENCH_TOP) +test=bist); \
	   echo $$seconds > $(KIT_DIR)/bist/bist.time ) & \
	 ( $(call kit_sim,$(KIT_DIR)/bist/faults.log,+define+FAULTS_IN_NETLIST $(BENCH_FILES) $(KIT_INJECTOR) \
	     $(KIT_DIR)/bist/probe.sv --top $(BENCH_TOP) +test=bist_faults); \
	   echo $$seconds > $(KIT_DIR)/bist/faults.time ) & \
	 wait
	@grep -h -E "BIST_RESULT|^KIT RUN|BENCH" $(KIT_DIR)/bist/bist.log $(KIT_DIR)/bist/faults.log
	@status=0; \
	if $(call kit_passed,$(KIT_DIR)/bist/bist.log) && test $$(grep -c "BIST: done after" $(KIT_DIR)/bist/bist.log) -eq 2; \
	then result=pass; else result=FAIL; status=1; fi; \
	printf "%-7s %s  %6.1f s  %s\n" clean $$result $$(cat $(KIT_DIR)/bist/bist.time) "$$($(call kit_unknowns,$(KIT_DIR)/bist/bist.log))"; \
	if $(call kit_passed,$(KIT_DIR)/bist/faults.log) \
	  && test $$(grep -c "stuck bit on .*: BIST_RESULT 0x" $(KIT_DIR)/bist/faults.log) -eq $(BIST_MEMORIES) \
	  && test $$(grep -c "removed: BIST_RESULT 0x00000" $(KIT_DIR)/bist/faults.log) -eq 1; \
	then result=pass; else result=FAIL; status=1; fi; \
	printf "%-7s %s  %6.1f s  %s\n" faults $$result $$(cat $(KIT_DIR)/bist/faults.time) "$$($(call kit_unknowns,$(KIT_DIR)/bist/faults.log))"; \
	test $$status -eq 0 || { echo "$@: BIST did not pass, or BIST_RESULT did not name exactly the memory with the stuck bit, see $(KIT_DIR)/bist"; exit 1; }

# ---------------------------------------------------------------------------
# 2. Scan shift through the four chains
# ---------------------------------------------------------------------------

# KIT_SCAN_CUT=N ties the scan input of chain N's last flop low.
kit_scan_cut = $(if $(KIT_SCAN_CUT),--force "$$(awk -F'\t' '$$1 == "$(KIT_SCAN_CUT)" { print $$5 }' $(KIT_DIR)/scan/chains.tsv)/SCD=0")

kit-scan: $(KIT_DIR)/netlist.sum
	@mkdir -p $(KIT_DIR)/scan
	@python3 -B scripts/scan_chains.py --netlist $(KIT_NETLIST) --cells $(KIT_CELLS) \
	  --table $(KIT_DIR)/scan/chains.tsv --plusargs $(KIT_DIR)/scan/chains.args
	@$(call kit_probe,scan_shift_tb,$(KIT_DIR)/scan/probe.sv,$(kit_scan_cut))
	@$(call kit_sim,$(KIT_DIR)/scan/shift.log,tests/checks/scan_shift_tb.sv $(KIT_DIR)/scan/probe.sv \
	  --top scan_shift_tb -f $(KIT_DIR)/scan/chains.args); \
	grep -E "^chain|^SCAN|^KIT RUN|PROBE forces" $(KIT_DIR)/scan/shift.log; \
	if ! grep -q "^KIT RUN" $(KIT_DIR)/scan/shift.log && grep -q "^SCAN PASS" $(KIT_DIR)/scan/shift.log \
	  && $(call kit_known,$(KIT_DIR)/scan/shift.log); \
	then result=pass; else result=FAIL; fi; \
	printf "%-7s %s  %6.1f s  %s\n" shift $$result $$seconds "$$($(call kit_unknowns,$(KIT_DIR)/scan/shift.log))"; \
	test $$result = pass || { echo "$@: failed, see $(KIT_DIR)/scan/shift.log"; exit 1; }

# ---------------------------------------------------------------------------
# 3. Clock-stop bench, every run
# ---------------------------------------------------------------------------

KIT_CLOCK_STOP_RUNS  ?= $(shell sed -n 's/^CLOCK_STOP_RUNS *= *//p' tools/eco_tests.mk)
KIT_CLOCK_STOP_BENCH  = tb/bench_report.sv tb/link_source.sv tb/spi_host.sv $(CLOCK_STOP_TB)

kit-clock-stop-run-%:
	@$(call kit_sim,$(KIT_DIR)/clock_stop/$*.log,$(KIT_CLOCK_STOP_BENCH) $(KIT_DIR)/clock_stop/probe.sv \
	  --top out_clock_tb +test=$*); \
	if $(call kit_passed,$(KIT_DIR)/clock_stop/$*.log); then result=pass; else result=FAIL; fi; \
	printf "%-10s %s  %6.1f s  %s\n" $* $$result $$seconds "$$($(call kit_unknowns,$(KIT_DIR)/clock_stop/$*.log))"; \
	test $$result = pass || { grep -h -m 3 "BENCH FAIL\|^KIT RUN" $(KIT_DIR)/clock_stop/$*.log; exit 1; }

kit-clock-stop: $(KIT_DIR)/netlist.sum
	@test -n "$(KIT_CLOCK_STOP_RUNS)" || { echo "$@: cannot run, no runs named"; exit 1; }
	@mkdir -p $(KIT_DIR)/clock_stop
	@$(call kit_probe,out_clock_tb,$(KIT_DIR)/clock_stop/probe.sv)
	@$(MAKE) --no-print-directory -k -j $(KIT_JOBS) $(addprefix kit-clock-stop-run-,$(KIT_CLOCK_STOP_RUNS)) \
	  || { echo "$@: runs failed on $(KIT_NETLIST), see $(KIT_DIR)/clock_stop"; exit 1; }

# ---------------------------------------------------------------------------
# All runs, and each on a bad input
# ---------------------------------------------------------------------------

kit-models:
	@passed=0; failed=0; \
	for step in $(KIT_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each step must fail here: the injector without a fault, chain 0 cut ahead
# of its last flop, the forwarded clock's gate held open in the sparse run,
# and the state gate held shut, which leaves the clock-stop unit's two
# registers without a reset unknown.
KIT_BAD_DIR  = $(KIT_DIR)/bad
KIT_BAD_RUNS = \
  kit-bist:KIT_INJECTOR=$(KIT_NO_FAULT) \
  kit-scan:KIT_SCAN_CUT=0 \
  kit-clock-stop:KIT_CLOCK_STOP_RUNS=sparse:KIT_FORCE=u_core.u_out_clock_stop.u_out_gate.u_icg/GATE=1 \
  kit-clock-stop:KIT_CLOCK_STOP_RUNS=bit_clear:KIT_FORCE=u_core.u_out_clock_stop.u_state_gate.u_icg/GATE=0

kit-models-bad:
	@number=0; wrong=0; \
	for run in $(KIT_BAD_RUNS); do \
	  number=$$((number + 1)); step=$${run%%:*}; settings=$$(echo $${run#*:} | tr ':' ' '); \
	  echo "=== $$step with $$settings"; \
	  if $(MAKE) --no-print-directory $$step KIT_DIR=$(KIT_BAD_DIR)/$$number $$settings; then \
	    echo "=== $$step passed on a bad input"; wrong=$$((wrong + 1)); \
	  else \
	    echo "=== $$step failed, as it must"; \
	  fi; \
	done; \
	test $$wrong -eq 0
