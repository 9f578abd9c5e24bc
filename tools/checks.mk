# ===========================================================================
# checks.mk  Own checks of netlist, layout and power
# ===========================================================================

CHECKS_zuera          = build/checks
CHECKS_zuera_two_lane = build/checks_two_lane
CHECKS_zuera_160      = build/checks_160
CHECKS                = $(CHECKS_$(LEVEL))$(if $(VARIANT),_$(VARIANT))
CHECK_THREADS = 4
CHECK_TIMEOUT = 300

# inputs: the final layout and its extracted wires
CHECK_NETLIST ?= $(RESULTS)/$(FINAL_DB:.odb=.v)
CHECK_DB      ?= $(RESULTS)/$(FINAL_DB)
CHECK_SPEF    ?= $(RESULTS)/$(FINAL_DB:.odb=.spef)
CHECK_DEF     ?= $(RESULTS)/$(FINAL_DB:.odb=.def)
CHECK_RTL     ?= $(RTL)

CORE_CLK_INSERTION_NS = 3.5

# benches run at the level's core period
CHECK_SIM    = $(SIMULATE) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) +define+FUNCTIONAL \
               +period_ns=$(CORE_PERIOD)
CHECK_PNR    = laypnr -exit -no_splash -threads $(CHECK_THREADS)
CHECK_PYTHON = python3 -B

STDCELL_LIB  = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TYPICAL_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
               $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
               $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
MACROS       = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

LIBERTY_CELLS = $(CHECKS)/cells/liberty_cells.v
NETLIST_CELLS = $(LIBERTY_CELLS) tests/checks/netlist_cells.sv

# the level's bench, the runs it lists and its lane count
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
BENCH_TOP   := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["top"])')
BENCH_TESTS := $(shell python3 -c 'import json; print(" ".join(name for plusarg in json.load(open("$(DESIGN)"))["bench"]["plusargs"] \
                 for name in plusarg.partition("=")[2].split(",")))')
BENCH_CASES := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["data"][0])')
LANES       := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)")).get("defines", {}).get("ZUERA_LANES", 4))')
SCAN_CHAINS := $(shell awk '$$1 == "set" && $$2 == "scan_chains" { print $$3 }' $(LEVEL_SETTINGS) < /dev/null)

CHECK_STEPS = check-scan check-known check-bist check-clock check-floorplan-final check-power check-x4-quiet check-capture \
              check-wide-space

.PHONY: checks clock-trace check-capture $(CHECK_STEPS)

# ---------------------------------------------------------------------------
# Shared steps
# ---------------------------------------------------------------------------

# Runs $(3) with a time limit into the log $(2); $(1) names the check.
check_run = timeout $(CHECK_TIMEOUT) $(3) > $(2) 2>&1; status=$$?; \
  if [ $$status -eq 124 ]; then echo "$(1): timed out after $(CHECK_TIMEOUT) s, see $(2)"; exit 1; fi; \
  if [ $$status -ne 0 ]; then tail -n 15 $(2); echo "$(1): exit $$status, see $(2)"; exit 1; fi

# $(1) check, $(2) file that must exist
check_input = test -s $(2) || { echo "$(1): cannot run, $(2) is missing or empty"; exit 1; }

# Standard cells are modelled from their Liberty functions, as sign-off
# does. The clock gate, pads and fillers come from netlist_cells.sv.
$(LIBERTY_CELLS): $(STDCELL_LIB)
	@mkdir -p $(@D)
	@$(call check_input,cells,$(STDCELL_LIB))
	@$(call check_run,cells,$(@D)/liberty_cells.log,yosys -q -p "read_liberty -ignore_miss_func $(STDCELL_LIB); write_verilog -noattr $@.part")
	@mv $@.part $@

# netlist and bench sums, so that the workload dumps are only rebuilt on a change
$(CHECKS)/netlist.sum: FORCE
	@mkdir -p $(@D)
	@$(call check_input,checks,$(CHECK_NETLIST))
	@sha256sum $(CHECK_NETLIST) $(CHECK_DB) $(CHECK_SPEF) $(filter-out $(LIBERTY_CELLS),$(NETLIST_CELLS)) $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------------------
# 1. Scan shift through every chain
# ---------------------------------------------------------------------------

check-scan: $(LIBERTY_CELLS)
	@mkdir -p $(CHECKS)/scan
	@$(call check_input,$@,$(CHECK_NETLIST))
	@$(CHECK_PYTHON) scripts/scan_chains.py --netlist $(CHECK_NETLIST) --cells $(NETLIST_CELLS) --chains $(SCAN_CHAINS) \
	  --table $(CHECKS)/scan/chains.tsv --plusargs $(CHECKS)/scan/chains.args
	@$(call check_run,$@,$(CHECKS)/scan/shift.log,$(CHECK_SIM) $(CHECK_NETLIST) $(NETLIST_CELLS) $(SRAM_MODELS) \
	  tests/checks/scan_shift_tb.sv --top scan_shift_tb -f $(CHECKS)/scan/chains.args)
	@grep -E "^chain|^SCAN" $(CHECKS)/scan/shift.log
	@grep -q "^SCAN PASS" $(CHECKS)/scan/shift.log || { echo "$@: failed, see $(CHECKS)/scan/shift.log"; exit 1; }

# ---------------------------------------------------------------------------
# 2. Control outputs and status known in four states
# ---------------------------------------------------------------------------

check-known:
	@mkdir -p $(CHECKS)/known
	@$(call check_run,$@,$(CHECKS)/known/known.log,$(CHECK_SIM) $(addprefix +define+,$(DEFINES)) $(CHECK_RTL) \
	  tb/models/kit_cells.sv $(SRAM_MODELS) tests/checks/known_outputs_tb.sv --top known_outputs_tb +lanes=$(LANES))
	@grep -E "^[0-9.]+ ns:|: 0x|reads|^KNOWN" $(CHECKS)/known/known.log
	@grep -q "^KNOWN PASS" $(CHECKS)/known/known.log || { echo "$@: failed, see $(CHECKS)/known/known.log"; exit 1; }

# ---------------------------------------------------------------------------
# 3. Memory BIST on the netlist
# ---------------------------------------------------------------------------

# The clean run, then one stuck read-data bit in each memory in turn, which
# BIST_RESULT must name alone. The fault injector reaches the macros by
# their escaped netlist names, so each level has its own.
BIST_FAULTS_zuera          = tests/checks/bist_faults.sv
BIST_FAULTS_zuera_two_lane = tests/checks/bist_faults_two_lane.sv
BIST_FAULTS_zuera_160      = tests/checks/bist_faults.sv
BIST_FAULTS   = $(BIST_FAULTS_$(LEVEL))
BIST_MEMORIES = $(shell echo $$((2 * $(LANES) + 2)))

check-bist: $(LIBERTY_CELLS)
	@mkdir -p $(CHECKS)/bist
	@$(call check_input,$@,$(CHECK_NETLIST))
	@$(call check_input,$@,$(BIST_FAULTS))
	@$(call check_run,$@,$(CHECKS)/bist/bist.log,$(CHECK_SIM) $(CHECK_NETLIST) $(NETLIST_CELLS) $(SRAM_MODELS) \
	  $(BENCH_FILES) --top $(BENCH_TOP) +test=bist)
	@grep -E "BIST|BENCH" $(CHECKS)/bist/bist.log
	@! grep -q "BENCH FAIL" $(CHECKS)/bist/bist.log && tail -n 1 $(CHECKS)/bist/bist.log | grep -q "^BENCH PASS" \
	  && test $$(grep -c "BIST: done after" $(CHECKS)/bist/bist.log) -eq 2 \
	  || { echo "$@: BIST did not end with BIST_DONE and BIST_RESULT 0"; exit 1; }
	@$(call check_run,$@,$(CHECKS)/bist/faults.log,$(CHECK_SIM) +define+FAULTS_IN_NETLIST $(CHECK_NETLIST) $(NETLIST_CELLS) \
	  $(SRAM_MODELS) $(BENCH_FILES) $(BIST_FAULTS) --top $(BENCH_TOP) +test=bist_faults)
	@grep -E "BIST_RESULT|BENCH" $(CHECKS)/bist/faults.log
	@! grep -q "BENCH FAIL" $(CHECKS)/bist/faults.log && tail -n 1 $(CHECKS)/bist/faults.log | grep -q "^BENCH PASS" \
	  && test $$(grep -c "stuck bit on .*: BIST_RESULT 0x" $(CHECKS)/bist/faults.log) -eq $(BIST_MEMORIES) \
	  && test $$(grep -c "removed: BIST_RESULT 0x00000" $(CHECKS)/bist/faults.log) -eq 1 \
	  || { echo "$@: BIST_RESULT did not name exactly the memory with the stuck bit in each of the $(BIST_MEMORIES) runs"; exit 1; }

# ---------------------------------------------------------------------------
# 4. Clock insertion delay and skew at the slow corner, in both modes
# ---------------------------------------------------------------------------

check-clock: $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(CHECKS)/clock
	@$(call check_input,$@,$(CHECK_DB))
	@for mode in func shift; do \
	  $(call check_run,$@ $$mode,$(CHECKS)/clock/clock_$$mode.log,env DB=$(CHECK_DB) SPEF=$(CHECK_SPEF) LIBS="$(SLOW_LIBS)" \
	    SDC=$(dir $(FUNC_SDC))$$mode.sdc LIMITS="core_clk $(CORE_CLK_INSERTION_NS)" $(CHECK_PNR) scripts/clock_insertion.tcl); \
	  echo "--- $$mode mode"; sed -n '/^clock_insertion:/,$$p' $(CHECKS)/clock/clock_$$mode.log; \
	done
	@grep -q "^CLOCK PASS" $(CHECKS)/clock/clock_func.log && grep -q "^CLOCK PASS" $(CHECKS)/clock/clock_shift.log \
	  || { echo "$@: failed, see $(CHECKS)/clock/clock_func.log and clock_shift.log"; exit 1; }

# Branch by branch trace of the clock trees and the pins that hold cells
# pad, reports for the run records
clock_trace_env = DB=$(CHECK_DB) SPEF=$(CHECK_SPEF) LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM)

clock-trace:
	@mkdir -p $(CHECKS)/clock_trace
	@$(call check_input,$@,$(CHECK_DB))
	@for mode in func shift; do \
	  $(call check_run,$@ $$mode,$(CHECKS)/clock_trace/core_clk_$$mode.log,env $(clock_trace_env) SDC=constraints/$$mode.sdc \
	    OUT=$(CHECKS)/clock_trace/core_clk_$$mode.tsv $(CHECK_PNR) scripts/clock_trace.tcl); \
	done
	@for clock in lnk_in_clk spi_sclk; do \
	  $(call check_run,$@ $$clock,$(CHECKS)/clock_trace/$$clock.log,env $(clock_trace_env) SDC=$(FUNC_SDC) CLOCK_PORT=$$clock \
	    OUT=$(CHECKS)/clock_trace/$$clock.tsv $(CHECK_PNR) scripts/clock_trace.tcl); \
	done
	@grep -h "^clock_trace: .* pins" $(CHECKS)/clock_trace/*.log
	@for mode in func shift; do \
	  $(call check_run,$@ hold $$mode,$(CHECKS)/clock_trace/hold_$$mode.log,env $(clock_trace_env) LIBS="$(VIEW_LIBS_fast)" \
	    SDC=constraints/$$mode.sdc OUT=$(CHECKS)/clock_trace/hold_$$mode.tsv $(CHECK_PNR) scripts/hold_cells.tcl); \
	done
	@$(CHECK_PYTHON) scripts/hold_cells.py --func $(CHECKS)/clock_trace/hold_func.tsv --shift $(CHECKS)/clock_trace/hold_shift.tsv

# ---------------------------------------------------------------------------
# 5. Utilization and keep-out of the final layout
# ---------------------------------------------------------------------------

check-floorplan-final:
	@$(call check_input,$@,$(CHECK_DEF))
	@$(CHECK_PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --settings $(firstword $(LEVEL_SETTINGS))

# ---------------------------------------------------------------------------
# 6. Power of the three workloads at two corners
# ---------------------------------------------------------------------------

POWER_RUNS         = workload x4 idle
POWER_CORNERS      = typical slow
POWER_LIBS_typical = $(TYPICAL_LIBS)
POWER_LIBS_slow    = $(SLOW_LIBS)
POWER_IO_SUPPLY    = iovdd
POWER_IDLE_LIMIT   = 0.15
POWER_X4_LIMIT     = 0.45

# the figures hold at the clocks' periods, so the bench must run them there;
# spi_sclk stops between frames
POWER_PERIODS := $(shell python3 -c 'import json; print(" ".join("%s=%s" % (c["port"], c["period_ns"]) \
                   for c in json.load(open("$(DESIGN)"))["clocks"] if c["port"] != "spi_sclk"))')

# Each workload runs on the netlist from the top bench; the window is the
# longest stretch after configuration without SPI frames, cut to the records.
$(CHECKS)/power/%.vcd: $(CHECKS)/netlist.sum $(LIBERTY_CELLS)
	@mkdir -p $(@D)
	@$(if $(filter $*,$(BENCH_TESTS)),true,echo "power $*: the bench of $(DESIGN) lists no run $*"; exit 1)
	@$(call check_run,power $*,$(@D)/$*_sim.log,$(CHECK_SIM) $(CHECK_NETLIST) $(NETLIST_CELLS) $(SRAM_MODELS) \
	  $(BENCH_FILES) --top $(BENCH_TOP) +test=$* -vcd $@.part)
	@tail -n 1 $(@D)/$*_sim.log | grep -q "^BENCH PASS" || { echo "power $*: the bench run failed, see $(@D)/$*_sim.log"; exit 1; }
	@mv $@.part $@

$(CHECKS)/power/%.window: $(CHECKS)/power/%.vcd scripts/vcd_activity.py
	@$(CHECK_PYTHON) scripts/vcd_activity.py $< --bench $(BENCH_TOP) --window $@.part --period $(POWER_PERIODS) \
	  > $(@D)/$*_window.log; \
	  status=$$?; sed 's/^/$* /' $(@D)/$*_window.log; exit $$status
	@mv $@.part $@

# RUN.CORNER.tsv holds every instance; RUN.CORNER.io.tsv holds the pads
# again, counting only what their Liberty books to the I/O supply.
power_corner = $(patsubst .%,%,$(suffix $*))
power_env    = DB=$(CHECK_DB) SPEF=$(CHECK_SPEF) SDC=$(FUNC_SDC) LIBS="$(POWER_LIBS_$(power_corner))" \
               PAD_LIB=$(filter $(PLATFORM)/lib/sg13g2_io_%,$(POWER_LIBS_$(power_corner))) \
               VCD=$(@D)/$(basename $*).vcd SCOPE=$(BENCH_TOP)/dut BEGIN=$$(cut -d' ' -f1 $<) END=$$(cut -d' ' -f2 $<)

$(CHECKS)/power/%.tsv: $$(CHECKS)/power/$$(basename $$*).window scripts/power_instances.tcl $(FUNC_SDC)
	@$(call check_input,power $*,$(CHECK_DB))
	@$(call check_run,power $*,$(@D)/$*_power.log,env $(power_env) OUT=$@.part $(CHECK_PNR) scripts/power_instances.tcl)
	@$(call check_run,power $*,$(@D)/$*_io_power.log,env $(power_env) SUPPLY=$(POWER_IO_SUPPLY) OUT=$(@:.tsv=.io.tsv) \
	  $(CHECK_PNR) scripts/power_instances.tcl)
	@mv $@.part $@

power_tables = $(foreach run,$(POWER_RUNS),$(CHECKS)/power/$(run).$(1).tsv)
POWER_FILES  = $(foreach run,$(POWER_RUNS),$(addprefix $(CHECKS)/power/$(run),.vcd .window)) \
               $(foreach corner,$(POWER_CORNERS),$(call power_tables,$(corner)))
.SECONDARY: $(POWER_FILES)

check-power: $(POWER_FILES)
	@$(CHECK_PYTHON) scripts/power_report.py --netlist $(CHECK_NETLIST) --cells $(NETLIST_CELLS) --macros $(MACROS) \
	  $(foreach corner,$(POWER_CORNERS),--corner $(corner) $(call power_tables,$(corner))) \
	  --io-supply $(POWER_IO_SUPPLY) --idle-limit $(POWER_IDLE_LIMIT) --x4-limit $(POWER_X4_LIMIT) \
	  --summary $(CHECKS)/power/summary.tsv > $(CHECKS)/power/report.txt; status=$$?; \
	  cat $(CHECKS)/power/report.txt; exit $$status

# Clock power of every tree part, over the power check's runs and windows:
# wire, pin and cell power of the trees' cells and the registers they clock.
clock_power_env = DB=$(CHECK_DB) SPEF=$(CHECK_SPEF) SDC=$(FUNC_SDC) LIBS="$(POWER_LIBS_$(power_corner))" \
                  VCD=$(CHECKS)/power/$(basename $*).vcd SCOPE=$(BENCH_TOP)/dut BEGIN=$$(cut -d' ' -f1 $<) END=$$(cut -d' ' -f2 $<)

$(CHECKS)/clock_power/%.tsv: $$(CHECKS)/power/$$(basename $$*).window scripts/clock_power.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	@$(call check_input,clock power $*,$(CHECK_DB))
	@$(call check_run,clock power $*,$(@D)/$*.log,env $(clock_power_env) OUT=$@.part $(CHECK_PNR) scripts/clock_power.tcl)
	@mv $@.part $@

clock_power_tables = $(foreach run,$(POWER_RUNS),$(CHECKS)/clock_power/$(run).$(1).tsv)

.PHONY: check-clock-power
check-clock-power: $(foreach corner,$(POWER_CORNERS),$(call clock_power_tables,$(corner))) scripts/clock_power.py
	@rm -f $(CHECKS)/clock_power/report.txt
	@$(CHECK_PYTHON) scripts/clock_power.py $(foreach corner,$(POWER_CORNERS),--corner $(corner) $(call clock_power_tables,$(corner))) \
	  --out $(CHECKS)/clock_power/report.txt

# ---------------------------------------------------------------------------
# 7. Memories of the lanes x4 leaves off quiet in the x4 workload
# ---------------------------------------------------------------------------

QUIET_LANES     = $(shell seq -s '' 1 $$(($(LANES) - 1)))
LANE_MACRO_PINS = $(BENCH_TOP)/dut/u_core\.g_lane\[[$(QUIET_LANES)]\]\.u_lane\.u_count[01]\.u_sram\.u_macro/[AB]_(BIST_)?(CLK|MEN|WEN|REN|EN)

check-x4-quiet: $(CHECKS)/power/x4.vcd
	@$(CHECK_PYTHON) scripts/vcd_activity.py $< --bench $(BENCH_TOP) --window $(CHECKS)/power/x4_quiet.window \
	  --quiet '$(LANE_MACRO_PINS)'

# ---------------------------------------------------------------------------
# 8. Scan capture hold at the fast corner and setup at the slow corner
# ---------------------------------------------------------------------------

# Each corner reads its own SPEF from the hand-off views, which are extracted
# from the final DEF as the sign-off extracts them. The layout's SPEF holds
# one corner and loads the pad nets, so it is read only when CHECK_SPEF is
# given, and then for both corners. Each corner runs in a session of its own,
# because with several corners loaded the generated clock latencies mix.
CAPTURE_SDC       = constraints/capture.sdc
CAPTURE_CORNERS   = slow fast
CAPTURE_LIBS_slow = $(SLOW_LIBS)
CAPTURE_LIBS_fast = $(VIEW_LIBS_fast)
CAPTURE_SPEF_slow = $(VIEWS)/$(TOP)_$(VIEW_NAME_slow).spef
CAPTURE_SPEF_fast = $(VIEWS)/$(TOP)_$(VIEW_NAME_fast).spef

capture_given = $(filter command line environment,$(origin CHECK_SPEF))
capture_spef  = $(if $(capture_given),$(CHECK_SPEF),$(CAPTURE_SPEF_$(1)))
capture_env   = DB=$(CHECK_DB) SPEF=$(call capture_spef,$(1)) LIBS="$(CAPTURE_LIBS_$(1))" SDC=$(CAPTURE_SDC) \
                CORNER=$(1) OUT=$(CHECKS)/capture/capture_$(1).rpt

# A view SPEF older than the database belongs to another layout.
capture_fresh = $(if $(capture_given),true,test $(CAPTURE_SPEF_$(1)) -nt $(CHECK_DB) \
                || { echo "check-capture: $(CAPTURE_SPEF_$(1)) is older than $(CHECK_DB), make views first"; exit 1; })

check-capture:
	@mkdir -p $(CHECKS)/capture
	@$(call check_input,$@,$(CHECK_DB))
	@$(call check_input,$@,$(CAPTURE_SDC))
	@$(foreach corner,$(CAPTURE_CORNERS),$(call check_input,$@,$(call capture_spef,$(corner))); $(call capture_fresh,$(corner));)
	@status=0; \
	$(foreach corner,$(CAPTURE_CORNERS), \
	  ( $(call check_run,$@ $(corner),$(CHECKS)/capture/capture_$(corner).log,env $(call capture_env,$(corner)) \
	    $(CHECK_PNR) scripts/capture_timing.tcl) ) \
	  && { echo "--- $(corner) corner"; sed -n '/^capture_timing:/p; /^slack /,$$p' $(CHECKS)/capture/capture_$(corner).log; } \
	  || status=1;) \
	test $$status -eq 0 && grep -q "^CAPTURE PASS" $(CHECKS)/capture/capture_slow.log \
	  && grep -q "^CAPTURE PASS" $(CHECKS)/capture/capture_fast.log \
	  || { echo "$@: failed, see $(CHECKS)/capture/capture_slow.log and capture_fast.log"; exit 1; }

# ---------------------------------------------------------------------------
# All checks
# ---------------------------------------------------------------------------

checks:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Board power
# ---------------------------------------------------------------------------

# The level has no earlier release to compare with, so the bit-clear runs of
# the power bench are held against those of the level's bench instead.
.PHONY: eco-board-power
eco-board-power:
	@status=0; \
	$(MAKE) --no-print-directory -f Makefile -f tools/eco_power.mk board-power || status=1; \
	$(MAKE) --no-print-directory -f Makefile -f tools/eco_power.mk board-power-bench || status=1; \
	exit $$status
