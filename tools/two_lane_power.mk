# ===========================================================================
# two_lane_power.mk  Build and sign-off of the two-lane derivative
# ===========================================================================

# Called at the zuera level. The derivative's release is its power variant
# (VARIANT=power at LEVEL=zuera_two_lane), a second layout of the level's
# netlist. The helper steps below take the power variant by default and the
# base layout with TWO_LANE_VARIANT= given empty.
TWO_LANE_LEVEL    = zuera_two_lane
TWO_LANE_VARIANT ?= power
TWO_LANE_NAME     = $(TWO_LANE_LEVEL)$(if $(TWO_LANE_VARIANT),_$(TWO_LANE_VARIANT))
TWO_LANE_RESULTS  = build/$(TWO_LANE_NAME)
TWO_LANE_CHECKS   = build/checks_two_lane$(if $(TWO_LANE_VARIANT),_$(TWO_LANE_VARIANT))
TWO_LANE_CONFIG   = signoff/$(TWO_LANE_NAME).toml
TWO_LANE_LABEL    = $(TWO_LANE_NAME)
TWO_LANE_MAKE     = $(MAKE) --no-print-directory LEVEL=$(TWO_LANE_LEVEL) $(if $(TWO_LANE_VARIANT),VARIANT=$(TWO_LANE_VARIANT))
TWO_LANE_PNR      = laypnr -exit -no_splash -threads 4
TWO_LANE_SIGNOFF_ARGS ?=

.PHONY: two-lane-power two-lane-power-placed two-lane-timing two-lane-board-power two-lane-ir two-lane-ir-stream \
        two-lane-supply-vias two-lane-sram-signoff two-lane-kit-decks two-lane-antenna-margin \
        signoff-two-lane-power-checks signoff-two-lane-power

# from a clean checkout to GDS, views and picture
two-lane-power: $$(CLOCK_STOP_TB)
	$(MAKE) --no-print-directory LEVEL=$(TWO_LANE_LEVEL) VARIANT=power views picture

two-lane-power-placed:
	$(MAKE) --no-print-directory LEVEL=$(TWO_LANE_LEVEL) VARIANT=power synth place placed-checks equivalence early floorplan-check

# scenes and output link ports on the final wires; the derivative's
# functional constraints are func.sdc itself
two-lane-timing:
	@mkdir -p $(TWO_LANE_RESULTS)/reports $(TWO_LANE_RESULTS)/logs
	RESULTS=$(TWO_LANE_RESULTS) PLATFORM=$(PLATFORM) SDC=constraints/func.sdc THREADS=4 \
	  LEVEL=$(TWO_LANE_LEVEL) VARIANT=$(TWO_LANE_VARIANT) LABEL=$(TWO_LANE_LABEL) LAYOUT=$(TWO_LANE_RESULTS)/6_final \
	  $(TWO_LANE_PNR) -log $(TWO_LANE_RESULTS)/logs/two_lane_timing.log eco/timing.tcl > /dev/null
	@grep -h "^$(TWO_LANE_LABEL):" $(TWO_LANE_RESULTS)/logs/two_lane_timing.log | tee $(TWO_LANE_RESULTS)/reports/two_lane_timing.txt
	@test -s $(TWO_LANE_RESULTS)/reports/two_lane_timing.txt

# board supplies with CTRL.OUT_CLK_STOP set and clear, and on counted SRAMs
two-lane-board-power:
	$(TWO_LANE_MAKE) eco-board-power
	$(TWO_LANE_MAKE) -f Makefile -f tools/eco_power.mk board-power-counted

# BIST's list pass and full load with the SRAMs counted, and the drops
two-lane-ir:
	$(TWO_LANE_MAKE) IR_BASIS=counted check-bist-power check-bist-ir ir-full-load ir-full-load-margin sram-power
	$(MAKE) --no-print-directory two-lane-ir-stream

# The entry stream of the board runs draws the most core power; its drop is
# taken on the counted basis at its power and at 1.25 times it.
TWO_LANE_STREAM    = $(TWO_LANE_CHECKS)/board_power/runs/stream_clear
TWO_LANE_STREAM_IR = $(TWO_LANE_CHECKS)/ir/stream
two_lane_stream_ir = env DB=$(TWO_LANE_RESULTS)/$(FINAL_DB) TECH_LEF=$(IR_TECH_LEF) POWER=$(TWO_LANE_STREAM_IR)/counted.typical.tsv \
                     SCALE=$(1) NETS="$(IR_NETS)" VOLTS=$(IR_VOLTS) LIMIT_PCT=$(IR_LIMIT) OUT=$(TWO_LANE_STREAM_IR)/x$(1) \
                     $(TWO_LANE_PNR) scripts/ir_drop.tcl

two-lane-ir-stream:
	@mkdir -p $(TWO_LANE_STREAM_IR)
	@$(foreach file,$(TWO_LANE_STREAM).vcd $(TWO_LANE_STREAM).window $(TWO_LANE_STREAM).typical.tsv,$(call check_input,$@,$(file));)
	@$(call check_run,$@,$(TWO_LANE_STREAM_IR)/counted.txt,$(CHECK_PYTHON) scripts/sram_power.py $(TWO_LANE_STREAM).vcd \
	  --window $(TWO_LANE_STREAM).window --bench out_clock_power_tb --netlist $(TWO_LANE_RESULTS)/$(FINAL_DB:.odb=.v) \
	  --liberty $(addprefix typical=,$(SRAM_POWER_LIBS_typical)) --analysis typical=$(TWO_LANE_STREAM).typical.tsv \
	  --counted-table typical=$(TWO_LANE_STREAM_IR)/counted.typical.tsv)
	@for scale in 1.0 $(IR_MARGIN); do \
	  $(call check_run,$@,$(TWO_LANE_STREAM_IR)/x$$scale.log,$(call two_lane_stream_ir,$$scale)); \
	  grep -E "^ir_drop: counted|^(VDD|VSS|net) |^IR " $(TWO_LANE_STREAM_IR)/x$$scale.log; \
	  grep -q "^IR PASS" $(TWO_LANE_STREAM_IR)/x$$scale.log || { echo "$@: failed, see $(TWO_LANE_STREAM_IR)/x$$scale.log"; exit 1; }; \
	done

# bars of each macro supply pin with a via from the grid, a count only
two-lane-supply-vias:
	@mkdir -p $(TWO_LANE_CHECKS)/supply_vias
	@$(call check_run,$@,$(TWO_LANE_CHECKS)/supply_vias/two_lane.log,env DB=$(TWO_LANE_RESULTS)/$(FINAL_DB) \
	  OUT=$(TWO_LANE_CHECKS)/supply_vias/two_lane.tsv $(TWO_LANE_PNR) scripts/supply_vias.tcl)
	@awk -F'\t' 'NR > 1 { key = $$1 " " $$3; bars[key]++; vias[key] += $$10 } \
	  END { for (key in bars) print key, vias[key], "of", bars[key], "bars with a via" }' \
	  $(TWO_LANE_CHECKS)/supply_vias/two_lane.tsv | sort | tee $(TWO_LANE_CHECKS)/supply_vias/counts.txt
	@test -s $(TWO_LANE_CHECKS)/supply_vias/counts.txt

# the sign-off's macro_mw figures, from the configuration's own sign-off run
two-lane-sram-signoff:
	$(TWO_LANE_MAKE) sram-power-signoff SIGNOFF_POWER=build/signoff/$(TWO_LANE_NAME)

TWO_LANE_DECKS = build/decks_two_lane$(if $(TWO_LANE_VARIANT),_$(TWO_LANE_VARIANT))

two-lane-kit-decks:
	scripts/kit_decks.sh $(TWO_LANE_RESULTS)/6_final.gds $(TWO_LANE_DECKS)

# the stricter antenna deck with its limits lowered, every gate held to 90%
two-lane-antenna-margin:
	scripts/antenna_margin.sh $(TWO_LANE_RESULTS)/6_final.gds $(TWO_LANE_DECKS)/margin 90 $(TWO_LANE_RESULTS)/6_final.def

# The base layout's final DEF is the frozen table's reference, so it is
# built first. Every step runs even when one of them fails.
signoff-two-lane-power-checks: two-lane two-lane-power
	@status=0; \
	for step in check-views checks check-clock-power kit-models; do \
	  echo "=== $$step"; $(MAKE) --no-print-directory LEVEL=$(TWO_LANE_LEVEL) VARIANT=power $$step || { status=1; echo "=== $$step failed"; }; \
	done; \
	for step in two-lane-timing two-lane-supply-vias two-lane-board-power two-lane-ir two-lane-antenna-margin; do \
	  echo "=== $$step"; $(MAKE) --no-print-directory $$step || { status=1; echo "=== $$step failed"; }; \
	done; \
	exit $$status

signoff-two-lane-power:
	@status=0; \
	$(MAKE) --no-print-directory signoff-two-lane-power-checks || status=1; \
	signoff run signoff/$(TWO_LANE_LEVEL)_power.toml $(TWO_LANE_SIGNOFF_ARGS) || status=1; \
	exit $$status
