# ===========================================================================
# metal_eco.mk  Release 1.4 as a metal-only ECO on release 1.2
# ===========================================================================

# Needs the rules of eco.mk, which the Makefile includes first.

METAL_RESULTS = build/zuera_metal_eco
METAL_CONFIG  = signoff/zuera_metal_eco.toml
METAL_CHECKS  = build/checks_metal_eco
METAL_THREADS = 8
METAL_SIGNOFF_ARGS ?=

METAL_PNR     = laypnr -exit -no_splash -threads $(METAL_THREADS)
METAL_ENV     = RESULTS=$(METAL_RESULTS) PLATFORM=$(PLATFORM) NETLIST=$(ECO_NETLIST) SDC=$(ECO_FUNC_SDC) \
                TOP_RTL=rtl/zuera.sv THREADS=$(METAL_THREADS) BASE=$(ECO_RESULTS)
METAL_KEEP    = -o $(METAL_RESULTS)/$(FINAL_DB) -o $(METAL_RESULTS)/$(FINAL_DB:.odb=.gds)
METAL_SUBMAKE = $(MAKE) --no-print-directory RESULTS=$(METAL_RESULTS) $(METAL_KEEP)

# Layers that the patch draws on; the mask check holds every other layer of
# release 1.2's GDS, fill included.
METAL_LAYERS  = Metal5 Via4

# The views and checks call make again with RESULTS on this folder, where
# the release's own stage rules name the same files, so these rules stay
# out of that call.
ifneq ($(RESULTS),$(METAL_RESULTS))

.PHONY: signoff-metal-eco-sources release-1-4 metal-patch metal-finish metal-views metal-picture metal-supply-vias metal-masks \
        metal-check-views metal-checks metal-timing metal-board-power metal-ir-stream metal-bist-ir \
        metal-kit-decks signoff-metal-eco

release-1-4: $(METAL_RESULTS)/6_final.gds metal-views metal-supply-vias metal-masks
metal-patch:  $(METAL_RESULTS)/5_eco.odb
metal-finish: $(METAL_RESULTS)/6_final.odb

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage reruns when the sum over its inputs changes, not when their dates do.
METAL_5_eco_INPUTS   = $(ECO_RESULTS)/6_final.def eco/supply_straps.tcl flow/setup.tcl flow/levels/zuera.tcl
METAL_6_final_INPUTS = $(METAL_RESULTS)/5_eco.def flow/finish.tcl flow/fill.py flow/setup.tcl flow/levels/zuera.tcl \
                       $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC)

$(METAL_RESULTS)/stamps/%.sum: $$(METAL_$$*_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_$*_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# ---------------------------------------------------------------------------
# Strap patch, final database and GDS
# ---------------------------------------------------------------------------

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_final.odb
	@test -s $@ || { echo "release 1.2's final stage left no $@"; exit 1; }

$(METAL_RESULTS)/5_eco.odb: $(METAL_RESULTS)/stamps/5_eco.sum
	@mkdir -p $(METAL_RESULTS)/logs
	$(METAL_ENV) $(METAL_PNR) -log $(METAL_RESULTS)/logs/5_eco.log eco/supply_straps.tcl > /dev/null \
	  || { tail -30 $(METAL_RESULTS)/logs/5_eco.log; exit 1; }
	@test -s $@ || { echo "eco/supply_straps.tcl left no $@"; exit 1; }
	@grep -h "^supply_straps:" $(METAL_RESULTS)/logs/5_eco.log

$(METAL_RESULTS)/5_eco.def: $(METAL_RESULTS)/5_eco.odb
	@test -s $@ || { echo "the patch stage left no $@"; exit 1; }

# release 1.1's final stage, on the patched database
$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/stamps/6_final.sum
	$(METAL_ENV) $(METAL_PNR) -log $(METAL_RESULTS)/logs/6_finish.log flow/finish.tcl > /dev/null \
	  || { tail -30 $(METAL_RESULTS)/logs/6_finish.log; exit 1; }
	@test -s $(METAL_RESULTS)/6_final.gds || { echo "flow/finish.tcl left no $(METAL_RESULTS)/6_final.gds"; exit 1; }
	@grep -h "^finish:" $(METAL_RESULTS)/logs/6_finish.log

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.odb
	@test -s $@ || { echo "the final stage left no $@"; exit 1; }

# the hand-off views, by the release's own rule with both constraint files
metal-views: $(METAL_RESULTS)/6_final.gds
	@if [ $< -nt $(METAL_RESULTS)/views/stamp ]; then rm -f $(METAL_RESULTS)/views/stamp; fi
	SDC=$(ECO_FUNC_SDC) $(METAL_SUBMAKE) $(METAL_RESULTS)/views/stamp

metal-picture: $(METAL_RESULTS)/6_final.gds
	@mkdir -p $(METAL_RESULTS)/logs && rm -f $(METAL_RESULTS)/layout.png
	DEF=$(METAL_RESULTS)/6_final.def IMAGE=$(METAL_RESULTS)/layout.png WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(METAL_RESULTS)/logs/picture.log 2>&1
	@test -s $(METAL_RESULTS)/layout.png || { tail -5 $(METAL_RESULTS)/logs/picture.log; echo "picture: no image drawn"; exit 1; }
	cp $(METAL_RESULTS)/layout.png doc/layout.png

# ---------------------------------------------------------------------------
# Checks of the change
# ---------------------------------------------------------------------------

# bars with a via on every macro, before and after the patch
metal_vias = env DB=$(1)/$(FINAL_DB) OUT=$(METAL_CHECKS)/supply_vias/$(2).tsv $(METAL_PNR) scripts/supply_vias.tcl

metal-supply-vias: $(METAL_RESULTS)/6_final.odb
	@mkdir -p $(METAL_CHECKS)/supply_vias
	@$(call check_run,$@,$(METAL_CHECKS)/supply_vias/release_1_2.log,$(call metal_vias,$(ECO_RESULTS),release_1_2))
	@$(call check_run,$@,$(METAL_CHECKS)/supply_vias/release_1_4.log,$(call metal_vias,$(METAL_RESULTS),release_1_4))
	@python3 -B scripts/supply_vias_table.py $(METAL_CHECKS)/supply_vias/release_1_2.tsv \
	  $(METAL_CHECKS)/supply_vias/release_1_4.tsv | tee $(METAL_CHECKS)/supply_vias/table.txt

# the masks of release 1.4 against release 1.2's
metal-masks: $(METAL_RESULTS)/6_final.gds
	@mkdir -p $(METAL_CHECKS)/masks
	@$(call check_run,$@,$(METAL_CHECKS)/masks/mask_diff.log,python3 -B scripts/mask_diff.py \
	  --old $(ECO_RESULTS)/6_final.gds --new $(METAL_RESULTS)/6_final.gds --changed $(METAL_LAYERS) \
	  --report $(METAL_CHECKS)/masks/report.txt)
	@tail -n 1 $(METAL_CHECKS)/masks/mask_diff.log

metal-check-views: metal-views
	$(call eco_check_views,$(METAL_RESULTS))

metal-checks: $(METAL_RESULTS)/6_final.gds metal-views
	$(METAL_SUBMAKE) CHECKS=$(METAL_CHECKS) CHECK_RTL="$(ECO_RTL)" checks

metal_board = CHECKS=$(METAL_CHECKS) CHECK_NETLIST=$(METAL_RESULTS)/$(FINAL_DB:.odb=.v) \
              CHECK_DB=$(METAL_RESULTS)/$(FINAL_DB) CHECK_SPEF=$(METAL_RESULTS)/$(FINAL_DB:.odb=.spef)

# RESULTS names this release's layout for the bit-clear workloads too.
metal-board-power: $(METAL_RESULTS)/6_final.gds
	$(ECO_WITH) -f tools/eco_power.mk board-power RESULTS=$(METAL_RESULTS) $(METAL_KEEP) $(metal_board)
	$(ECO_WITH) -f tools/eco_power.mk board-power-counted RESULTS=$(METAL_RESULTS) $(METAL_KEEP) $(metal_board)

# BIST's list-pass power and the static drop at it and at full load
# The stream of entries draws the most core power of the board runs; its
# drop is taken on the counted basis at its power and at 1.25 times it.
METAL_STREAM     = $(METAL_CHECKS)/board_power/runs/stream_clear
METAL_STREAM_IR  = $(METAL_CHECKS)/ir/stream
metal_stream_ir  = env DB=$(METAL_RESULTS)/$(FINAL_DB) TECH_LEF=$(IR_TECH_LEF) POWER=$(METAL_STREAM_IR)/counted.typical.tsv \
                   SCALE=$(1) NETS="$(IR_NETS)" VOLTS=$(IR_VOLTS) LIMIT_PCT=$(IR_LIMIT) OUT=$(METAL_STREAM_IR)/x$(1) \
                   $(METAL_PNR) scripts/ir_drop.tcl

metal-ir-stream: $(METAL_RESULTS)/6_final.gds
	@mkdir -p $(METAL_STREAM_IR)
	@$(foreach file,$(METAL_STREAM).vcd $(METAL_STREAM).window $(METAL_STREAM).typical.tsv,$(call check_input,$@,$(file));)
	@$(call check_run,$@,$(METAL_STREAM_IR)/counted.txt,$(CHECK_PYTHON) scripts/sram_power.py $(METAL_STREAM).vcd \
	  --window $(METAL_STREAM).window --bench out_clock_power_tb --netlist $(METAL_RESULTS)/$(FINAL_DB:.odb=.v) \
	  --liberty $(addprefix typical=,$(SRAM_POWER_LIBS_typical)) --analysis typical=$(METAL_STREAM).typical.tsv \
	  --counted-table typical=$(METAL_STREAM_IR)/counted.typical.tsv)
	@for scale in 1.0 $(IR_MARGIN); do \
	  $(call check_run,$@,$(METAL_STREAM_IR)/x$$scale.log,$(call metal_stream_ir,$$scale)); \
	  grep -E "^ir_drop: counted|^(VDD|VSS|net) |^IR " $(METAL_STREAM_IR)/x$$scale.log; \
	  grep -q "^IR PASS" $(METAL_STREAM_IR)/x$$scale.log || { echo "$@: failed, see $(METAL_STREAM_IR)/x$$scale.log"; exit 1; }; \
	done

# on the SRAMs' counted accesses, the basis of release 1.4's figures
metal-bist-ir: $(METAL_RESULTS)/6_final.gds
	$(METAL_SUBMAKE) $(metal_board) CHECK_RTL="$(ECO_RTL)" IR_BASIS=counted \
	  check-bist-power check-bist-ir ir-full-load sram-power

# output link ports and scenes, on the final stage's wires
metal-timing: $(METAL_RESULTS)/6_final.odb eco/timing.tcl
	@mkdir -p $(METAL_RESULTS)/reports $(METAL_RESULTS)/logs
	RESULTS=$(METAL_RESULTS) PLATFORM=$(PLATFORM) SDC=$(ECO_FUNC_SDC) THREADS=$(METAL_THREADS) LABEL=release_1_4 \
	  LAYOUT=$(METAL_RESULTS)/6_final $(METAL_PNR) -log $(METAL_RESULTS)/logs/eco_timing_1_4.log eco/timing.tcl > /dev/null
	@grep -h "^release_1_4:" $(METAL_RESULTS)/logs/eco_timing_1_4.log | tee $(METAL_RESULTS)/reports/eco_timing.txt

# the kit's DRC runner with its extra rules and the stricter antenna deck
metal-kit-decks: $(METAL_RESULTS)/6_final.gds
	scripts/kit_decks.sh $(METAL_RESULTS)/6_final.gds build/decks_metal_eco

# ---------------------------------------------------------------------------
# Sign-off of release 1.4
# ---------------------------------------------------------------------------

# from a clean checkout: every step runs even when one of them fails
signoff-metal-eco: release-1-4
	@status=0; \
	for step in metal-check-views metal-checks metal-timing metal-board-power metal-ir-stream metal-bist-ir; do \
	  echo "=== $$step"; $(MAKE) --no-print-directory $$step || { status=1; echo "=== $$step failed"; }; \
	done; \
	signoff run $(METAL_CONFIG) $(METAL_SIGNOFF_ARGS) || status=1; \
	exit $$status

signoff-metal-eco-sources: $(ECO_DESIGN)
	signoff run $(METAL_CONFIG) --only lock,design,bench --out build/signoff/zuera_metal_eco_sources

endif
