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
	TOP=$(TOP) PLATFORM=$(PLATFORM) RESULTS=$(RESULTS) SDC=$(FUNC_SDC) THREADS=$(THREADS) \
	  $(SYNTHESIZE) tools/synth.tcl $(RTL) > $(RESULTS)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(RESULTS)/logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(RESULTS)/logs/1_synth.log

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------

PNR_ENV = RESULTS=$(RESULTS) PLATFORM=$(PLATFORM) NETLIST=$(NETLIST) SDC=$(FUNC_SDC) TOP_RTL=rtl/zuera.sv \
          THREADS=$(THREADS)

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

# Hand-off views, one corner a session, since a timing view written with
# several corners loaded takes the slow corner's clock-to-output.
VIEW_CORNERS = slow typ fast

.PHONY: views
views: $(RESULTS)/views/stamp

$(RESULTS)/views/stamp: $(RESULTS)/$(FINAL_DB) flow/views.tcl $(FUNC_SDC)
	@mkdir -p $(RESULTS)/views $(RESULTS)/logs
	for corner in $(VIEW_CORNERS); do \
	  $(PNR_ENV) CORNER=$$corner $(PLACE_ROUTE) -log $(RESULTS)/logs/7_views_$$corner.log flow/views.tcl > /dev/null \
	    || { tail -30 $(RESULTS)/logs/7_views_$$corner.log; exit 1; }; \
	done
	@touch $@

# the placement writes its netlist beside its database
$(RESULTS)/$(PLACED_DB:.odb=.v): $(RESULTS)/$(PLACED_DB)
	@test -s $@ || { echo "the placement left no $@"; exit 1; }

# Constraints, macros and supplies of the placed design, in each mode. A
# match on these lines fails the step: an unconstrained endpoint, a name in
# the constraints that matches nothing, an illegal macro, a loose supply pin.
PLACED_FAULTS = ^ENDPOINT |^CLOCK |not found|^MACRO |^SUPPLY 

$(RESULTS)/reports/placed_checks.txt: $(RESULTS)/$(PLACED_DB) $(FUNC_SDC) $(SHIFT_SDC) tools/check_placed.tcl
	@mkdir -p $(RESULTS)/reports $(RESULTS)/logs
	@rm -f $@
	for mode in func shift; do \
	  DB=$(RESULTS)/$(PLACED_DB) PLATFORM=$(PLATFORM) SDC=constraints/$$mode.sdc \
	    $(PLACE_ROUTE) -log $(RESULTS)/logs/3_checks_$$mode.log tools/check_placed.tcl > /dev/null || exit 1; \
	done
	@! grep -E -H -m 40 "$(PLACED_FAULTS)" $(RESULTS)/logs/3_checks_func.log $(RESULTS)/logs/3_checks_shift.log
	@grep -h "^Warning\|^MACRO\|^SUPPLY" $(RESULTS)/logs/3_checks_func.log $(RESULTS)/logs/3_checks_shift.log > $@ || true
	@echo "placed design: no unconstrained endpoint, unmatched name, illegal macro or loose supply"

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# run in the real folder, with every input one folder below
EQ_DIR = $(RESULTS)/eqcheck

$(EQ_DIR)/pass: $(RESULTS)/$(PLACED_DB:.odb=.v) $(NETLIST) tools/eqcheck_job.py
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTHESIZE) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --all-boxes \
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
	  --top zuera_tb +test=$* > $(RESULTS)/logs/sim_$*.log 2>&1 \
	  || { tail -20 $(RESULTS)/logs/sim_$*.log; exit 1; }
	@tail -1 $(RESULTS)/logs/sim_$*.log

.PHONY: tool-versions
tool-versions:
	@gatesyn --version; laypnr --version; poppy --version; eqcheck --version
