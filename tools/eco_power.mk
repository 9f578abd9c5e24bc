# ===========================================================================
# eco_power.mk  Board power with the forwarded clock stop
# ===========================================================================
# Used beside the Makefile: make -f Makefile -f tools/eco_power.mk TARGET

# Every level's layout has the clock stop in its RTL and is taken as built.
BOARD_LAYOUT = $(RESULTS)

BOARD_POWER      = $(CHECKS)/board_power
BOARD_RUNS       = $(BOARD_POWER)/runs
BOARD_REFERENCE ?=
BOARD_BENCH      = tb/bench_report.sv tb/link_source.sv tb/link_sink.sv tb/spi_host.sv tb/out_clock_power_tb.sv
BOARD_BENCH_TOP  = out_clock_power_tb
BOARD_PAD_LIB    = $(filter $(PLATFORM)/lib/sg13g2_io_%,$(POWER_LIBS_$(1)))

# board targets
BOARD_IDLE_LIMIT_MW       = 1.0
BOARD_X4_IO_LIMIT_MW      = 2.0
BOARD_REFERENCE_TOLERANCE = 0.02
BOARD_BENCH_TOLERANCE     = 0.01

# A run is named TEST_BIT, and the bit-set runs pass +out_clk_stop to the bench.
BOARD_SET_RUNS   = workload_set x4_set idle_set stream_set
BOARD_CLEAR_RUNS = stream_clear
BOARD_BENCH_RUNS = workload_clear x4_clear idle_clear
board_test       = $(firstword $(subst _, ,$(1)))
board_stop       = $(if $(filter %_set,$(1)),+out_clk_stop)
board_label      = $(patsubst workload/%,full/%,$(subst _,/,$(1)))
board_tables     = $(foreach run,$(1),$(foreach corner,$(POWER_CORNERS),$(BOARD_RUNS)/$(run).$(corner).tsv))

.PHONY: board-power board-power-clear board-power-reference board-power-bench

# ---------------------------------------------------------------------------
# Runs of the power bench
# ---------------------------------------------------------------------------

$(BOARD_RUNS)/netlist.sum: FORCE
	@mkdir -p $(@D)
	@$(call check_input,board power,$(CHECK_NETLIST))
	@$(call check_input,board power,$(CHECK_DB))
	@$(call check_input,board power,$(CHECK_SPEF))
	@sha256sum $(CHECK_NETLIST) $(CHECK_DB) $(CHECK_SPEF) $(filter-out $(LIBERTY_CELLS),$(NETLIST_CELLS)) $(BOARD_BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BOARD_RUNS)/%.vcd: $(BOARD_RUNS)/netlist.sum $(LIBERTY_CELLS)
	@$(call check_run,board power $*,$(@D)/$*_sim.log,$(CHECK_SIM) $(CHECK_NETLIST) $(NETLIST_CELLS) $(SRAM_MODELS) \
	  $(BOARD_BENCH) --top $(BOARD_BENCH_TOP) +test=$(call board_test,$*) $(call board_stop,$*) \
	  +lanes=$(LANES) +cases=$(BENCH_CASES) -vcd $@.part)
	@tail -n 1 $(@D)/$*_sim.log | grep -q "^BENCH PASS" || { echo "board power $*: the bench run failed, see $(@D)/$*_sim.log"; exit 1; }
	@grep -h "lnk_out_clk passed\|^stream: [0-9]" $(@D)/$*_sim.log | sed 's/^/$* /'
	@mv $@.part $@

$(BOARD_RUNS)/%.window: $(BOARD_RUNS)/%.vcd scripts/vcd_activity.py
	@$(CHECK_PYTHON) scripts/vcd_activity.py $< --bench $(BOARD_BENCH_TOP) --window $@.part --period $(POWER_PERIODS) \
	  > $(@D)/$*_window.log; status=$$?; sed 's/^/$* /' $(@D)/$*_window.log; exit $$status
	@mv $@.part $@

# the rule of check-power, with the power bench as the scope
$(BOARD_RUNS)/%.tsv: $$(BOARD_RUNS)/$$(basename $$*).window scripts/power_instances.tcl $(FUNC_SDC)
	@$(call check_input,board power $*,$(CHECK_DB))
	@$(call check_run,board power $*,$(@D)/$*_power.log,env $(power_env) SCOPE=$(BOARD_BENCH_TOP)/dut OUT=$@.part \
	  $(CHECK_PNR) scripts/power_instances.tcl)
	@$(call check_run,board power $*,$(@D)/$*_io_power.log,env $(power_env) SCOPE=$(BOARD_BENCH_TOP)/dut \
	  SUPPLY=$(POWER_IO_SUPPLY) OUT=$(@:.tsv=.io.tsv) $(CHECK_PNR) scripts/power_instances.tcl)
	@mv $@.part $@

.SECONDARY: $(foreach run,$(BOARD_SET_RUNS) $(BOARD_CLEAR_RUNS) $(BOARD_BENCH_RUNS), \
              $(addprefix $(BOARD_RUNS)/$(run),.vcd .window)) \
            $(call board_tables,$(BOARD_SET_RUNS) $(BOARD_CLEAR_RUNS) $(BOARD_BENCH_RUNS))

# ---------------------------------------------------------------------------
# Runs of the top-level bench
# ---------------------------------------------------------------------------

# The bit-clear workloads are the locked bench's, through check-power, on
# this layout and on the earlier release. A power check that failed only on
# its ratios leaves its tables, which the board report judges again.
board_check_power = $(MAKE) --no-print-directory -f Makefile check-power CHECKS=$(2) \
  CHECK_NETLIST=$(1)/$(FINAL_DB:.odb=.v) CHECK_DB=$(1)/$(FINAL_DB) CHECK_SPEF=$(1)/$(FINAL_DB:.odb=.spef) \
  CHECK_THREADS=$(CHECK_THREADS) > $(2).log 2>&1; status=$$?; \
  grep -h "window\|^POWER" $(2).log; \
  if [ $$status -ne 0 ] && ! grep -q "^POWER FAIL  over the limit" $(2).log; then \
    tail -n 15 $(2).log; echo "$(3): check-power on $(1) failed, see $(2).log"; exit 1; fi

board-power-clear:
	@mkdir -p $(BOARD_POWER)
	@$(call board_check_power,$(BOARD_LAYOUT),$(BOARD_POWER)/clear,$@)

board-power-reference:
	@mkdir -p $(BOARD_POWER)
	@$(call board_check_power,$(BOARD_REFERENCE),$(BOARD_POWER)/reference,$@)

# ---------------------------------------------------------------------------
# Board table and targets
# ---------------------------------------------------------------------------

board_corner_args = $(foreach corner,$(POWER_CORNERS),--pad-lib $(corner) $(call BOARD_PAD_LIB,$(corner)))
board_locked_args = $(foreach corner,$(POWER_CORNERS),$(foreach run,workload x4 idle, \
  --$(1) $(call board_label,$(run)_clear) $(corner) $(BOARD_POWER)/$(2)/power/$(run).$(corner).tsv))

# A level without an earlier release has no reference, and its bit-clear
# runs are held against the level's own bench by board-power-bench instead.
board_reference_args = $(if $(BOARD_REFERENCE),--reference-netlist $(BOARD_REFERENCE)/$(FINAL_DB:.odb=.v) \
  $(call board_locked_args,reference,reference),--no-reference)

board-power: board-power-clear $(if $(BOARD_REFERENCE),board-power-reference) \
             $(call board_tables,$(BOARD_SET_RUNS) $(BOARD_CLEAR_RUNS))
	@$(CHECK_PYTHON) scripts/board_power.py --netlist $(CHECK_NETLIST) --macros $(MACROS) --io-supply $(POWER_IO_SUPPLY) \
	  $(board_corner_args) $(call board_locked_args,run,clear) $(board_reference_args) \
	  $(foreach run,$(BOARD_SET_RUNS) $(BOARD_CLEAR_RUNS),$(foreach corner,$(POWER_CORNERS), \
	    --run $(call board_label,$(run)) $(corner) $(BOARD_RUNS)/$(run).$(corner).tsv)) \
	  --idle-limit $(POWER_IDLE_LIMIT) --x4-limit $(POWER_X4_LIMIT) --idle-board-limit $(BOARD_IDLE_LIMIT_MW) \
	  --x4-io-limit $(BOARD_X4_IO_LIMIT_MW) --reference-tolerance $(BOARD_REFERENCE_TOLERANCE) \
	  --table $(BOARD_POWER)/board_power.tsv > $(BOARD_POWER)/report.txt; status=$$?; \
	  echo "layout $(BOARD_LAYOUT), earlier release $(or $(BOARD_REFERENCE),none)"; cat $(BOARD_POWER)/report.txt; exit $$status

# The power bench without the bit must give the locked bench's power.
board-power-bench: board-power-clear $(call board_tables,$(BOARD_BENCH_RUNS))
	@$(CHECK_PYTHON) scripts/board_power.py --netlist $(CHECK_NETLIST) --macros $(MACROS) --io-supply $(POWER_IO_SUPPLY) \
	  $(board_corner_args) --same-tolerance $(BOARD_BENCH_TOLERANCE) \
	  $(foreach corner,$(POWER_CORNERS),$(foreach run,workload x4 idle,--same $(run) $(corner) \
	    $(BOARD_RUNS)/$(run)_clear.$(corner).tsv $(BOARD_POWER)/clear/power/$(run).$(corner).tsv)) \
	  > $(BOARD_POWER)/bench.txt; status=$$?; cat $(BOARD_POWER)/bench.txt; exit $$status
