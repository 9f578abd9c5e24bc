# ===========================================================================
# four_lane.mk  Build and sign-off of the four-lane chip
# ===========================================================================

# Called at the zuera level, where the four-lane chip's stage and check
# rules apply. make signoff runs the release steps of all three levels and
# fails if any of them fails.
FOUR_LANE_RESULTS = build/zuera
FOUR_LANE_CHECKS  = build/checks
FOUR_LANE_CONFIG  = signoff/zuera.toml
FOUR_LANE_LABEL   = four_lane
FOUR_LANE_PNR     = laypnr -exit -no_splash -threads 4
FOUR_LANE_SIGNOFF_ARGS ?=

.PHONY: four-lane four-lane-timing four-lane-board-power four-lane-ir four-lane-ir-stream four-lane-supply-vias \
        four-lane-sram-signoff four-lane-kit-decks four-lane-antenna-margin signoff-four-lane-checks \
        signoff-four-lane signoff

# from a clean checkout to GDS, views and picture
four-lane: $$(CLOCK_STOP_TB)
	$(MAKE) --no-print-directory views picture

# scenes and output link ports on the final wires
four-lane-timing:
	@mkdir -p $(FOUR_LANE_RESULTS)/reports $(FOUR_LANE_RESULTS)/logs
	RESULTS=$(FOUR_LANE_RESULTS) PLATFORM=$(PLATFORM) SDC=$(FUNC_SDC) THREADS=4 LEVEL=zuera \
	  LABEL=$(FOUR_LANE_LABEL) LAYOUT=$(FOUR_LANE_RESULTS)/6_final \
	  $(FOUR_LANE_PNR) -log $(FOUR_LANE_RESULTS)/logs/four_lane_timing.log eco/timing.tcl > /dev/null
	@grep -h "^$(FOUR_LANE_LABEL):" $(FOUR_LANE_RESULTS)/logs/four_lane_timing.log | tee $(FOUR_LANE_RESULTS)/reports/four_lane_timing.txt
	@test -s $(FOUR_LANE_RESULTS)/reports/four_lane_timing.txt

# board supplies with CTRL.OUT_CLK_STOP set and clear, and on counted SRAMs
four-lane-board-power:
	$(MAKE) --no-print-directory eco-board-power
	$(MAKE) --no-print-directory -f Makefile -f tools/eco_power.mk board-power-counted

# BIST's list pass and full load with the SRAMs counted, and the drops
four-lane-ir:
	$(MAKE) --no-print-directory IR_BASIS=counted check-bist-power check-bist-ir ir-full-load ir-full-load-margin sram-power
	$(MAKE) --no-print-directory four-lane-ir-stream

# The entry stream of the board runs draws the most core power; its drop is
# taken on the counted basis at its power and at 1.25 times it.
FOUR_LANE_STREAM    = $(FOUR_LANE_CHECKS)/board_power/runs/stream_clear
FOUR_LANE_STREAM_IR = $(FOUR_LANE_CHECKS)/ir/stream
four_lane_stream_ir = env DB=$(FOUR_LANE_RESULTS)/$(FINAL_DB) TECH_LEF=$(IR_TECH_LEF) POWER=$(FOUR_LANE_STREAM_IR)/counted.typical.tsv \
                      SCALE=$(1) NETS="$(IR_NETS)" VOLTS=$(IR_VOLTS) LIMIT_PCT=$(IR_LIMIT) OUT=$(FOUR_LANE_STREAM_IR)/x$(1) \
                      $(FOUR_LANE_PNR) scripts/ir_drop.tcl

four-lane-ir-stream:
	@mkdir -p $(FOUR_LANE_STREAM_IR)
	@$(foreach file,$(FOUR_LANE_STREAM).vcd $(FOUR_LANE_STREAM).window $(FOUR_LANE_STREAM).typical.tsv,$(call check_input,$@,$(file));)
	@$(call check_run,$@,$(FOUR_LANE_STREAM_IR)/counted.txt,$(CHECK_PYTHON) scripts/sram_power.py $(FOUR_LANE_STREAM).vcd \
	  --window $(FOUR_LANE_STREAM).window --bench out_clock_power_tb --netlist $(FOUR_LANE_RESULTS)/$(FINAL_DB:.odb=.v) \
	  --liberty $(addprefix typical=,$(SRAM_POWER_LIBS_typical)) --analysis typical=$(FOUR_LANE_STREAM).typical.tsv \
	  --counted-table typical=$(FOUR_LANE_STREAM_IR)/counted.typical.tsv)
	@for scale in 1.0 $(IR_MARGIN); do \
	  $(call check_run,$@,$(FOUR_LANE_STREAM_IR)/x$$scale.log,$(call four_lane_stream_ir,$$scale)); \
	  grep -E "^ir_drop: counted|^(VDD|VSS|net) |^IR " $(FOUR_LANE_STREAM_IR)/x$$scale.log; \
	  grep -q "^IR PASS" $(FOUR_LANE_STREAM_IR)/x$$scale.log || { echo "$@: failed, see $(FOUR_LANE_STREAM_IR)/x$$scale.log"; exit 1; }; \
	done

# bars of each macro supply pin with a via from the grid, a count only
four-lane-supply-vias:
	@mkdir -p $(FOUR_LANE_CHECKS)/supply_vias
	@$(call check_run,$@,$(FOUR_LANE_CHECKS)/supply_vias/four_lane.log,env DB=$(FOUR_LANE_RESULTS)/$(FINAL_DB) \
	  OUT=$(FOUR_LANE_CHECKS)/supply_vias/four_lane.tsv $(FOUR_LANE_PNR) scripts/supply_vias.tcl)
	@awk -F'\t' 'NR > 1 { key = $$1 " " $$3; bars[key]++; vias[key] += $$10 } \
	  END { for (key in bars) print key, vias[key], "of", bars[key], "bars with a via" }' \
	  $(FOUR_LANE_CHECKS)/supply_vias/four_lane.tsv | sort | tee $(FOUR_LANE_CHECKS)/supply_vias/counts.txt
	@test -s $(FOUR_LANE_CHECKS)/supply_vias/counts.txt

# the sign-off's macro_mw figures, from the configuration's own sign-off run
four-lane-sram-signoff:
	$(MAKE) --no-print-directory sram-power-signoff SIGNOFF_POWER=build/signoff/zuera

FOUR_LANE_DECKS = build/decks

four-lane-kit-decks:
	scripts/kit_decks.sh $(FOUR_LANE_RESULTS)/6_final.gds $(FOUR_LANE_DECKS)

# the stricter antenna deck with its limits lowered, every gate held to 90%
four-lane-antenna-margin:
	scripts/antenna_margin.sh $(FOUR_LANE_RESULTS)/6_final.gds $(FOUR_LANE_DECKS)/margin 90 $(FOUR_LANE_RESULTS)/6_final.def

# the four-lane chip's layout, views and own checks from a clean checkout:
# every step runs even when one of them fails
signoff-four-lane-checks: four-lane
	@status=0; \
	for step in check-views checks kit-models clock-stop-gates four-lane-timing four-lane-supply-vias \
	            four-lane-board-power four-lane-ir four-lane-antenna-margin; do \
	  echo "=== $$step"; $(MAKE) --no-print-directory $$step || { status=1; echo "=== $$step failed"; }; \
	done; \
	exit $$status

signoff-four-lane:
	@status=0; \
	$(MAKE) --no-print-directory signoff-four-lane-checks || status=1; \
	signoff run $(FOUR_LANE_CONFIG) $(FOUR_LANE_SIGNOFF_ARGS) || status=1; \
	exit $$status

# Every level: the three levels' layouts and own checks side by side, each
# level's output printed whole when it ends, then one sign-off run at a time.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory clock-stop-bench-copy || status=1; \
	$(MAKE) --no-print-directory -j3 --output-sync=target \
	  signoff-four-lane-checks signoff-160-power-checks signoff-two-lane-power-checks || status=1; \
	signoff run $(FOUR_LANE_CONFIG) $(FOUR_LANE_SIGNOFF_ARGS) || status=1; \
	signoff run signoff/zuera_160_power.toml $(GRADE_SIGNOFF_ARGS) || status=1; \
	signoff run signoff/zuera_two_lane_power.toml $(TWO_LANE_SIGNOFF_ARGS) || status=1; \
	exit $$status
