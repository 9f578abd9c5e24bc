# ===========================================================================
# eco.mk  Release 1.2 as a functional ECO on release 1.1
# ===========================================================================

ECO_DIR       = build/eco
ECO_RESULTS   = build/zuera_eco
ECO_PATCH     = eco/release_1_2.patch
ECO_BASE      = build/zuera
ECO_THREADS   = 8
ECO_CONFIG    = signoff/zuera_eco.toml
ECO_SIGNOFF_ARGS ?=

ECO_DESIGN    = $(ECO_DIR)/design.json
ECO_FUNC_SDC  = $(ECO_DIR)/constraints/func.sdc
ECO_SHIFT_SDC = $(ECO_DIR)/constraints/shift.sdc
ECO_NETLIST   = $(ECO_RESULTS)/synth.v
ECO_RTL       = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

ECO_PNR       = laypnr -exit -no_splash -threads $(ECO_THREADS)
ECO_PNR_ENV   = RESULTS=$(ECO_RESULTS) PLATFORM=$(PLATFORM) NETLIST=$(ECO_NETLIST) SDC=$(ECO_FUNC_SDC) \
                TOP_RTL=rtl/zuera.sv THREADS=$(ECO_THREADS) BASE=$(ECO_BASE)

ECO_CELL_LEFS = $(addprefix $(PLATFORM)/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
                $(addprefix $(SRAM_DIR)/lef/,RM_IHPSG13_2P_256x32_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)
ECO_TIMING    = $(ECO_RESULTS)/reports/eco_timing.txt

# The views step calls make again with RESULTS on the ECO's folder, where
# the release's own stage rules name the same files, so these rules stay
# out of that call.
ifneq ($(RESULTS),$(ECO_RESULTS))

.PHONY: release-1-2 eco-rtl eco-synth eco-patch eco-finish eco-views eco-timing eco-signoff-inputs eco-picture

release-1-2: eco-signoff-inputs eco-views eco-timing
eco-signoff-inputs: $(ECO_RESULTS)/6_final.gds
eco-rtl:    $(ECO_DESIGN) $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC)
eco-synth:  $(ECO_NETLIST)
eco-patch:  $(ECO_RESULTS)/5_eco.odb
eco-finish: $(ECO_RESULTS)/6_final.odb
eco-timing: $(ECO_TIMING)

# ---------------------------------------------------------------------------
# Patched RTL and constraints
# ---------------------------------------------------------------------------

$(ECO_DESIGN): $(RTL) design.json $(ECO_PATCH) eco/design_json.py
	rm -rf $(ECO_DIR)/rtl && mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	cd $(ECO_DIR) && patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$(ECO_PATCH)
	python3 eco/design_json.py --rtl $(ECO_DIR)/rtl --sdc constraints/release_1_2.sdc --out $@

# The flow's scripts read one functional SDC and take shift.sdc from its folder.
$(ECO_FUNC_SDC): $(FUNC_SDC) constraints/release_1_2.sdc
	@mkdir -p $(@D)
	cat $^ > $@

$(ECO_SHIFT_SDC): $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Bench runs with the RTL probes on the patched RTL
# ---------------------------------------------------------------------------

# sim-NAME on release 1.2's files; sign-off plants the late list write in
# rtl/ and runs the latency probe through this rule
eco-sim-%: $(ECO_DESIGN)
	@mkdir -p $(RESULTS)/logs
	$(SIMULATE) +define+FUNCTIONAL $(ECO_RTL) tb/models/kit_cells.sv $(SRAM_MODELS) -f tb/zuera_tb.f \
	  --top zuera_tb +test=$* > $(RESULTS)/logs/sim_eco_$*.log 2>&1 \
	  || { tail -20 $(RESULTS)/logs/sim_eco_$*.log; exit 1; }
	@tail -1 $(RESULTS)/logs/sim_eco_$*.log

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

$(ECO_NETLIST): $(ECO_DESIGN) $(ECO_FUNC_SDC) tools/synth.tcl
	@mkdir -p $(ECO_RESULTS)/logs
	TOP=$(TOP) PLATFORM=$(PLATFORM) RESULTS=$(ECO_RESULTS) SDC=$(ECO_FUNC_SDC) THREADS=$(ECO_THREADS) \
	  $(SYNTHESIZE) tools/synth.tcl $(ECO_RTL) > $(ECO_RESULTS)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(ECO_RESULTS)/logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(ECO_RESULTS)/logs/1_synth.log

# ---------------------------------------------------------------------------
# Patch of the release 1.1 layout
# ---------------------------------------------------------------------------

# the logic patch from the new netlist, named for the release 1.1 layout
ECO_FUNCTIONS = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(ECO_RESULTS)/eco_patch.tcl: $(ECO_NETLIST) $(ECO_BASE)/$(FINAL_DB) eco/rectify.py eco/signatures.py
	@mkdir -p $(ECO_RESULTS)/reports
	python3 -B eco/rectify.py --new $(ECO_NETLIST) --old $(ECO_BASE)/$(FINAL_DB:.odb=.v) --lef $(ECO_CELL_LEFS) \
	  --liberty $(ECO_FUNCTIONS) --out $@.part > $(ECO_RESULTS)/reports/eco_rectify.txt \
	  || { cat $(ECO_RESULTS)/reports/eco_rectify.txt; exit 1; }
	@cat $(ECO_RESULTS)/reports/eco_rectify.txt
	@mv $@.part $@

$(ECO_RESULTS)/5_eco.odb: $(ECO_RESULTS)/eco_patch.tcl $(ECO_BASE)/$(FINAL_DB) eco/patch.tcl flow/setup.tcl \
                          flow/levels/zuera.tcl $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC)
	@mkdir -p $(ECO_RESULTS)/logs
	$(ECO_PNR_ENV) $(ECO_PNR) -log $(ECO_RESULTS)/logs/5_eco.log eco/patch.tcl > /dev/null \
	  || { tail -30 $(ECO_RESULTS)/logs/5_eco.log; exit 1; }
	@test -s $@ || { echo "eco/patch.tcl left no $@"; exit 1; }
	@grep -h "^eco: .*cells added\|^eco: .*removed or changed\|^eco: fill\|^eco: chains hold\|^eco_after: .*hold" $(ECO_RESULTS)/logs/5_eco.log

# ---------------------------------------------------------------------------
# Final database, GDS and hand-off views
# ---------------------------------------------------------------------------

# the release 1.1 final stage, on the patched database
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_eco.odb flow/finish.tcl flow/fill.py flow/setup.tcl \
                            flow/levels/zuera.tcl $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC)
	$(ECO_PNR_ENV) $(ECO_PNR) -log $(ECO_RESULTS)/logs/6_finish.log flow/finish.tcl > /dev/null \
	  || { tail -30 $(ECO_RESULTS)/logs/6_finish.log; exit 1; }
	@test -s $(ECO_RESULTS)/6_final.gds || { echo "flow/finish.tcl left no $(ECO_RESULTS)/6_final.gds"; exit 1; }
	@grep -h "^finish:" $(ECO_RESULTS)/logs/6_finish.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	@test -s $@ || { echo "the final stage left no $@"; exit 1; }

# The views rule of the release runs on the patched results with both
# constraint files. It takes the final database as built (-o), so a views
# stamp older than the final GDS is removed first.
eco-views: $(ECO_RESULTS)/6_final.gds
	@if [ $< -nt $(ECO_RESULTS)/views/stamp ]; then rm -f $(ECO_RESULTS)/views/stamp; fi
	SDC=$(ECO_FUNC_SDC) $(MAKE) --no-print-directory RESULTS=$(ECO_RESULTS) \
	  -o $(ECO_RESULTS)/$(FINAL_DB) -o $(ECO_RESULTS)/$(FINAL_DB:.odb=.gds) $(ECO_RESULTS)/views/stamp

# the README's picture, drawn from release 1.2's final layout
eco-picture: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_RESULTS)/logs && rm -f $(ECO_RESULTS)/layout.png
	DEF=$(ECO_RESULTS)/6_final.def IMAGE=$(ECO_RESULTS)/layout.png WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(ECO_RESULTS)/logs/picture.log 2>&1
	@test -s $(ECO_RESULTS)/layout.png || { tail -5 $(ECO_RESULTS)/logs/picture.log; echo "picture: no image drawn"; exit 1; }
	cp $(ECO_RESULTS)/layout.png doc/layout.png

# ---------------------------------------------------------------------------
# Checks and sign-off of release 1.2
# ---------------------------------------------------------------------------

# The own checks and the view checks run on the ECO's folder with the
# patched RTL; the release's stage rules are kept off its databases (-o).
ECO_CHECKS    = build/checks_eco
ECO_KEEP      = -o $(ECO_RESULTS)/$(FINAL_DB) -o $(ECO_RESULTS)/$(FINAL_DB:.odb=.gds)
ECO_SUBMAKE   = $(MAKE) --no-print-directory RESULTS=$(ECO_RESULTS) $(ECO_KEEP)
ECO_WITH      = $(MAKE) --no-print-directory -f Makefile

.PHONY: eco-checks eco-check-views eco-tests eco-bench eco-board-power signoff-eco signoff-eco-sources

eco-checks: $(ECO_RESULTS)/6_final.gds eco-views
	$(ECO_SUBMAKE) CHECKS=$(ECO_CHECKS) CHECK_RTL="$(ECO_RTL)" checks

# The functional SDC view was written from release 1.2's constraints, so it
# is compared with them here; the release's own rule reads func.sdc alone.
# $(1) is the folder of a release built on release 1.2's constraints.
eco_view_timing = env LIBS="$(VIEW_LIBS_slow)" DB=$(1)/$(FINAL_DB) SDC=$(2) \
  SPEF=$(1)/views/$(TOP)_$(VIEW_NAME_slow).spef PORTS="$(VIEW_PORTS_func)" OUT=$(3) $(VIEW_PNR) scripts/port_timing.tcl

define eco_check_views
	@status=0; \
	$(MAKE) --no-print-directory RESULTS=$(1) -o $(1)/$(FINAL_DB) -o $(1)/$(FINAL_DB:.odb=.gds) RTL="$(ECO_RTL)" \
	  SYNTH_STAGES=$(ECO_RESULTS)/synth_stages \
	  check-views-liberty check-views-sdc-shift check-views-lef check-views-netlist || status=1; \
	echo "=== check-views-sdc-func"; \
	mkdir -p $(1)/view_checks; \
	( $(call check_run,sdc func,$(1)/view_checks/flat_func_source.log,$(call eco_view_timing,$(1),$(ECO_FUNC_SDC),$(1)/view_checks/flat_func_source.tsv)) ) \
	  && ( $(call check_run,sdc func,$(1)/view_checks/flat_func_view.log,$(call eco_view_timing,$(1),$(1)/views/$(TOP)_func.sdc,$(1)/view_checks/flat_func_view.tsv)) ) \
	  && python3 -B scripts/check_timing_view.py sdc --source $(1)/view_checks/flat_func_source.tsv \
	       --view $(1)/view_checks/flat_func_view.tsv --tolerance $(VIEW_SDC_TOLERANCE) \
	       --name $(1)/views/$(TOP)_func.sdc > $(1)/view_checks/sdc_func.txt \
	  && cat $(1)/view_checks/sdc_func.txt \
	  || { cat $(1)/view_checks/sdc_func.txt 2>/dev/null; echo "=== check-views-sdc-func failed"; status=1; }; \
	exit $$status
endef

eco-check-views: eco-views
	$(call eco_check_views,$(ECO_RESULTS))

eco-tests: $(ECO_RESULTS)/6_final.gds
	$(ECO_WITH) -f tools/eco_tests.mk clock-stop-tests clock-stop-gates CLOCK_STOP_NETLIST=$(ECO_RESULTS)/6_final.v

# the clock-stop bench, its build as sign-off makes it, the edge-for-edge
# comparison with release 1.1 and the mutants, from the sources alone
eco-bench:
	$(ECO_WITH) -f tools/eco_tests.mk clock-stop-tests

eco-board-power: $(ECO_RESULTS)/6_final.gds
	$(ECO_WITH) -f tools/eco_power.mk board-power CHECKS=$(ECO_CHECKS)

# the release 1.2 sign-off from a clean checkout: every step runs even when
# one of them fails
signoff-eco: release-1-2
	@status=0; \
	for step in eco-check-views eco-checks eco-tests eco-board-power; do \
	  echo "=== $$step"; $(MAKE) --no-print-directory $$step || { status=1; echo "=== $$step failed"; }; \
	done; \
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_ARGS) || status=1; \
	exit $$status

signoff-eco-sources: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/zuera_eco_sources

# output link ports and scenes of both releases, on the final stages' wires
$(ECO_TIMING): $(ECO_BASE)/$(FINAL_DB) $(ECO_RESULTS)/$(FINAL_DB) eco/timing.tcl
	@mkdir -p $(@D) $(ECO_RESULTS)/logs
	RESULTS=$(ECO_RESULTS) PLATFORM=$(PLATFORM) SDC=$(FUNC_SDC) THREADS=$(ECO_THREADS) LABEL=release_1_1 \
	  LAYOUT=$(ECO_BASE)/6_final $(ECO_PNR) -log $(ECO_RESULTS)/logs/eco_timing_1_1.log eco/timing.tcl > /dev/null
	RESULTS=$(ECO_RESULTS) PLATFORM=$(PLATFORM) SDC=$(ECO_FUNC_SDC) THREADS=$(ECO_THREADS) LABEL=release_1_2 \
	  LAYOUT=$(ECO_RESULTS)/6_final $(ECO_PNR) -log $(ECO_RESULTS)/logs/eco_timing_1_2.log eco/timing.tcl > /dev/null
	@grep -h "^release_1_[12]:" $(ECO_RESULTS)/logs/eco_timing_1_1.log $(ECO_RESULTS)/logs/eco_timing_1_2.log > $@
	@cat $@

endif
