# ===========================================================================
# tools.mk  Tool commands and the rules that run them
# ===========================================================================

THREADS ?= 8

SYNTHESIZE  = gatesyn
PLACE_ROUTE = laypnr -exit -no_splash -threads $(THREADS)
SIMULATE    = poppy sim
EQUIVALENCE = eqcheck

SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
            $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_INPUTS = $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

$(NETLIST): $(call stamp,synth)
	@mkdir -p $(RESULTS)/logs
	TOP=$(TOP) PLATFORM=$(PLATFORM) RESULTS=$(RESULTS) SDC=$(FUNC_SDC) THREADS=$(THREADS) DEFINES="$(DEFINES)" \
	  $(SYNTHESIZE) tools/synth.tcl $(RTL) > $(RESULTS)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(RESULTS)/logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(RESULTS)/logs/1_synth.log

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------

PNR_ENV = RESULTS=$(RESULTS) PLATFORM=$(PLATFORM) NETLIST=$(NETLIST) SDC=$(FUNC_SDC) TOP_RTL=rtl/zuera.sv \
          THREADS=$(THREADS) LEVEL=$(LEVEL) VARIANT=$(VARIANT)

# stage name, script, output database; the inputs are in the stage's stamp
define pnr_stage
$(RESULTS)/$(3): $(call stamp,$(1))
	@mkdir -p $(RESULTS)/logs
	$(PNR_ENV) $(PLACE_ROUTE) -log $(RESULTS)/logs/$(1).log $(2) > /dev/null \
	  || { tail -30 $(RESULTS)/logs/$(1).log; exit 1; }
	@test -s $$@ || { echo "$(2) left no $$@"; exit 1; }
endef

$(eval $(call pnr_stage,2_floorplan,flow/floorplan.tcl,$(FLOORPLAN_DB)))
$(eval $(call pnr_stage,3_place,flow/place.tcl,$(PLACED_DB)))
$(eval $(call pnr_stage,4_cts,flow/cts.tcl,$(CTS_DB)))
$(eval $(call pnr_stage,5_route,flow/route.tcl,$(ROUTED_DB)))
$(eval $(call pnr_stage,5_eco,flow/eco.tcl,$(ECO_DB)))
$(eval $(call pnr_stage,6_finish,flow/finish.tcl,$(FINAL_DB)))

# the final stage writes its GDS beside its database, so that a parallel
# make waits for the stage rather than finding no rule for the GDS
$(RESULTS)/$(FINAL_DB:.odb=.gds): $(RESULTS)/$(FINAL_DB)
	@test -s $@ || { echo "the final stage left no $@"; exit 1; }

# the placement writes its netlist beside its database
$(RESULTS)/$(PLACED_DB:.odb=.v): $(RESULTS)/$(PLACED_DB)
	@test -s $@ || { echo "the placement left no $@"; exit 1; }

# Constraints, macros and supplies of the placed design, in each mode. A
# match on these lines fails the step: an unconstrained endpoint, a name in
# the constraints that matches nothing, an illegal macro, a loose supply pin.
PLACED_FAULTS = ^ENDPOINT |^CLOCK |not found|^MACRO |^SUPPLY 
MODE_SDC_func  = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)

$(RESULTS)/reports/placed_checks.txt: $(RESULTS)/$(PLACED_DB) $(FUNC_SDC) $(SHIFT_SDC) tools/check_placed.tcl
	@mkdir -p $(RESULTS)/reports $(RESULTS)/logs
	@rm -f $@
	for mode in func shift; do \
	  DB=$(RESULTS)/$(PLACED_DB) PLATFORM=$(PLATFORM) SDC=$$(dirname $(FUNC_SDC))/$$mode.sdc \
	    $(PLACE_ROUTE) -log $(RESULTS)/logs/3_checks_$$mode.log tools/check_placed.tcl > /dev/null || exit 1; \
	done
	@! grep -E -H -m 40 "$(PLACED_FAULTS)" $(RESULTS)/logs/3_checks_func.log $(RESULTS)/logs/3_checks_shift.log
	@grep -h "^Warning\|^MACRO\|^SUPPLY" $(RESULTS)/logs/3_checks_func.log $(RESULTS)/logs/3_checks_shift.log > $@ || true
	@echo "placed design: no unconstrained endpoint, unmatched name, illegal macro or loose supply"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

VIEWS        = $(RESULTS)/views
VIEW_CHECKS  = $(RESULTS)/view_checks
VIEW_CORNERS = slow typ fast
VIEW_THREADS = 2
VIEW_PNR     = laypnr -exit -no_splash -threads $(VIEW_THREADS)
VIEW_ENV     = RESULTS=$(RESULTS) PLATFORM=$(PLATFORM) THREADS=$(VIEW_THREADS) LEVEL=$(LEVEL) \
               $(if $(filter-out constraints/func.sdc,$(FUNC_SDC)),SDC=$(FUNC_SDC))

VIEW_NAME_slow = slow_1p08V_125C
VIEW_NAME_typ  = typ_1p20V_25C
VIEW_NAME_fast = fast_1p32V_m40C

VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ  = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                 $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                 $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
VIEW_LIBS_fast = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                 $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                 $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

VIEW_FILES = $(addprefix $(VIEWS)/$(TOP),.gds .lef .v _pg.v _func.sdc _shift.sdc) \
             $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEWS)/$(TOP)_$(VIEW_NAME_$(corner)),.lib .spef))

.PHONY: views check-views check-views-liberty check-views-sdc check-views-lef check-views-netlist

views: check-views

# The parasitics are extracted once by OpenROAD, as the sign-off extracts
# them, because laypnr's extraction also loads the nets to the bond pads
# (flow/views.tcl). Each timing view is then written in a laypnr session of
# its own with one corner loaded, since with several the fast view takes the
# slow clock-to-output; the three sessions run side by side.
$(VIEWS)/stamp: $(RESULTS)/$(FINAL_DB) $(RESULTS)/$(FINAL_DB:.odb=.gds) flow/views.tcl flow/setup.tcl \
                $(LEVEL_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS) $(RESULTS)/logs
	cp $(RESULTS)/$(FINAL_DB:.odb=.gds) $(VIEWS)/$(TOP).gds
	$(VIEW_ENV) VIEWS_STEP=parasitics openroad -exit -no_splash flow/views.tcl \
	  > $(RESULTS)/logs/7_views_parasitics.log 2>&1 || { tail -30 $(RESULTS)/logs/7_views_parasitics.log; exit 1; }
	jobs=""; \
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_ENV) CORNER=$$corner $(VIEW_PNR) -log $(RESULTS)/logs/7_views_$$corner.log flow/views.tcl > /dev/null & \
	  jobs="$$jobs $$corner:$$!"; \
	done; \
	status=0; \
	for job in $$jobs; do \
	  wait $${job#*:} || { tail -30 $(RESULTS)/logs/7_views_$${job%%:*}.log; status=1; }; \
	done; \
	exit $$status
	@for view in $(VIEW_FILES); do test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; done
	@grep -h "^views:" $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/logs/7_views_$(corner).log)
	@touch $@

# ---------------------------------------------------------------------------
# Checks of the hand-off views
# ---------------------------------------------------------------------------

# The Liberty tolerance covers the output delay tables, which step from 6 to
# 14 pF around the board's 10 pF; reading them there was 13 ps off at most.
VIEW_CHECK_STEPS       = check-views-liberty check-views-sdc check-views-lef check-views-netlist
VIEW_LIBERTY_TOLERANCE = 0.020
VIEW_SDC_TOLERANCE     = 0.001
VIEW_PORTS_func        = lnk_in_* lnk_out_* spi_mosi spi_miso
VIEW_PORTS_shift       = scan_in* scan_out*
VIEW_CELL_LEFS         = $(addprefix $(PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
                         $(addprefix $(SRAM_DIR)/lef/,RM_IHPSG13_2P_256x32_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)
VIEW_EQ_DIR            = $(VIEW_CHECKS)/eqcheck

# flat timing of the final layout: corner, constraints, ports, output
view_timing = env LIBS="$(VIEW_LIBS_$(1))" DB=$(RESULTS)/$(FINAL_DB) SDC=$(2) \
  SPEF=$(VIEWS)/$(TOP)_$(VIEW_NAME_$(1)).spef PORTS="$(3)" OUT=$(4) $(VIEW_PNR) scripts/port_timing.tcl

check-views: $(VIEWS)/stamp
	@passed=0; failed=0; \
	for step in $(VIEW_CHECK_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "views: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each step reads the views as they stand, and builds nothing.

# Liberty's port checks and clock-to-output against flat timing, per corner
check-views-liberty: $(addprefix check-views-liberty-,$(VIEW_CORNERS))

check-views-liberty-%: scripts/port_timing.tcl scripts/check_timing_view.py
	@mkdir -p $(VIEW_CHECKS)
	@$(call check_input,liberty $*,$(VIEWS)/$(TOP)_$(VIEW_NAME_$*).lib)
	@$(call check_run,liberty $*,$(VIEW_CHECKS)/flat_func_$*.log,$(call view_timing,$*,$(FUNC_SDC),$(VIEW_PORTS_func),$(VIEW_CHECKS)/flat_func_$*.tsv))
	@python3 -B scripts/check_timing_view.py liberty --liberty $(VIEWS)/$(TOP)_$(VIEW_NAME_$*).lib \
	  --flat $(VIEW_CHECKS)/flat_func_$*.tsv --tolerance $(VIEW_LIBERTY_TOLERANCE) \
	  --table $(VIEW_CHECKS)/liberty_$*_arcs.txt > $(VIEW_CHECKS)/liberty_$*.txt; \
	  status=$$?; cat $(VIEW_CHECKS)/liberty_$*.txt; exit $$status

# each mode's SDC view against the constraints it was written from, at the slow corner
check-views-sdc: check-views-sdc-func check-views-sdc-shift

check-views-sdc-%: scripts/port_timing.tcl scripts/check_timing_view.py
	@mkdir -p $(VIEW_CHECKS)
	@$(call check_input,sdc $*,$(VIEWS)/$(TOP)_$*.sdc)
	@$(call check_run,sdc $*,$(VIEW_CHECKS)/flat_$*_source.log,$(call view_timing,slow,$(MODE_SDC_$*),$(VIEW_PORTS_$*),$(VIEW_CHECKS)/flat_$*_source.tsv))
	@$(call check_run,sdc $*,$(VIEW_CHECKS)/flat_$*_view.log,$(call view_timing,slow,$(VIEWS)/$(TOP)_$*.sdc,$(VIEW_PORTS_$*),$(VIEW_CHECKS)/flat_$*_view.tsv))
	@python3 -B scripts/check_timing_view.py sdc --source $(VIEW_CHECKS)/flat_$*_source.tsv \
	  --view $(VIEW_CHECKS)/flat_$*_view.tsv --tolerance $(VIEW_SDC_TOLERANCE) \
	  --name $(VIEWS)/$(TOP)_$*.sdc > $(VIEW_CHECKS)/sdc_$*.txt; \
	  status=$$?; cat $(VIEW_CHECKS)/sdc_$*.txt; exit $$status

check-views-lef: scripts/check_lef_view.py
	@mkdir -p $(VIEW_CHECKS)
	@$(call check_input,$@,$(VIEWS)/$(TOP).lef)
	@python3 -B scripts/check_lef_view.py --lef $(VIEWS)/$(TOP).lef --def $(RESULTS)/$(FINAL_DB:.odb=.def) \
	  --cell-lef $(VIEW_CELL_LEFS) > $(VIEW_CHECKS)/lef.txt; status=$$?; cat $(VIEW_CHECKS)/lef.txt; exit $$status

# the netlist view without supply pins against the RTL, as for the placed
# netlist; a release built on another's netlist names that synthesis
SYNTH_STAGES ?= $(RESULTS)/synth_stages

check-views-netlist: tools/eqcheck_job.py
	@$(call check_input,$@,$(VIEWS)/$(TOP).v)
	@rm -rf $(VIEW_EQ_DIR) && mkdir -p $(VIEW_EQ_DIR)/in
	@$(SYNTHESIZE) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -D ,$(DEFINES)) --remove-port scan_out --all-boxes \
	  --findings $(VIEW_EQ_DIR)/in/ref.findings -o $(VIEW_EQ_DIR)/in/ref.v $(RTL) > $(VIEW_EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(VIEW_EQ_DIR)/ref.log; exit 1; }
	@python3 tools/eqcheck_job.py --netlist $(VIEWS)/$(TOP).v --remove scan_out \
	  --stages $(SYNTH_STAGES) --folder $(VIEW_EQ_DIR) --top $(TOP) --libs "$(SLOW_LIBS)" \
	  --clocks "$(CLOCKS)" --hold "scan_en=0" --drop bondpad_70x70 \
	  --tie "u_scan_tail_*.u_and/B=0" --tie-cells "sg13g2_sdf*/SCE=0" --threads 4
	@cd $$(realpath $(VIEW_EQ_DIR)) && timeout $(CHECK_TIMEOUT) $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -20 eqcheck.log; echo "check-views-netlist: the equivalence check did not pass"; exit 1; }
	@grep -h "Verdict" $(VIEW_EQ_DIR)/eqcheck.log

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# run in the real folder, with every input one folder below
EQ_DIR = $(RESULTS)/eqcheck

$(EQ_DIR)/pass: $(RESULTS)/$(PLACED_DB:.odb=.v) $(NETLIST) tools/eqcheck_job.py
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTHESIZE) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -D ,$(DEFINES)) --remove-port scan_out --all-boxes \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1
	python3 tools/eqcheck_job.py --netlist $(RESULTS)/$(PLACED_DB:.odb=.v) --remove scan_out \
	  --stages $(RESULTS)/synth_stages --folder $(EQ_DIR) --top $(TOP) --libs "$(SLOW_LIBS)" \
	  --clocks "$(CLOCKS)" --hold "scan_en=0" --drop bondpad_70x70 \
	  --tie "u_scan_tail_*.u_and/B=0" --tie-cells "sg13g2_sdf*/SCE=0" --threads $(THREADS)
	cd $$(realpath $(EQ_DIR)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -20 eqcheck.log; exit 1; }
	@tail -3 $(EQ_DIR)/eqcheck.log
	@touch $@

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

SRAM_MODELS = $(addprefix $(SRAM_DIR)/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                RM_IHPSG13_1P_core_behavioral_bm_bist.v)

sim-%:
	@mkdir -p $(RESULTS)/logs
	$(SIMULATE) +define+FUNCTIONAL $(RTL) tb/models/kit_cells.sv $(SRAM_MODELS) -f tb/zuera_tb.f \
	  --top zuera_tb +test=$* +period_ns=$(CORE_PERIOD) > $(RESULTS)/logs/sim_$*.log 2>&1 \
	  || { tail -20 $(RESULTS)/logs/sim_$*.log; exit 1; }
	@tail -1 $(RESULTS)/logs/sim_$*.log

.PHONY: tool-versions
tool-versions:
	@gatesyn --version; laypnr --version; poppy --version; eqcheck --version
