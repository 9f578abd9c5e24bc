# ===========================================================================
# grade.mk  Build and sign-off of the 160 MHz speed grade
# ===========================================================================

# Called at the zuera level. The grade's own steps run in a second make at
# LEVEL=zuera_160, where the level's stage and check rules apply.
# GRADE_VARIANT=power takes the helper steps below to the grade's power
# variant, its release, in its own results, checks and configuration.
GRADE_LEVEL   = zuera_160
GRADE_VARIANT ?=
GRADE_NAME    = $(GRADE_LEVEL)$(if $(GRADE_VARIANT),_$(GRADE_VARIANT))
GRADE_RESULTS = build/$(GRADE_NAME)
GRADE_CONFIG  = signoff/$(GRADE_NAME).toml
GRADE_LABEL   = $(GRADE_NAME)
GRADE_SIGNOFF_ARGS ?=
GRADE_MAKE    = $(MAKE) --no-print-directory LEVEL=$(GRADE_LEVEL) $(if $(GRADE_VARIANT),VARIANT=$(GRADE_VARIANT))
GRADE_PNR     = laypnr -exit -no_splash -threads 4

.PHONY: grade-160 grade-160-bench grade-160-sources grade-160-probes grade-160-placed grade-160-timing grade-160-board-power \
        grade-160-ir grade-160-ir-stream grade-160-supply-vias grade-160-sram-signoff grade-160-kit-decks grade-160-antenna-margin \
        grade-160-power grade-160-power-placed signoff-160-power-checks signoff-160-power

# The clock-stop bench takes the phase repeat of the core and link clocks
# as its spacing, 50 ns at 6.25 ns; the grade's copy takes a multiple of it.
GRADE_BENCH_DIR = build/$(GRADE_LEVEL)_tb
GRADE_BENCH     = $(GRADE_BENCH_DIR)/out_clock_tb.sv

$(GRADE_BENCH): $$(CLOCK_STOP_TB) tests/grade_160/out_clock_tb.patch
	rm -rf $(GRADE_BENCH_DIR) && mkdir -p $(GRADE_BENCH_DIR)/tb
	cp $(CLOCK_STOP_TB) $(GRADE_BENCH_DIR)/tb/
	cd $(GRADE_BENCH_DIR) && patch -p1 --forward --no-backup-if-mismatch --reject-file=- \
	  < $(CURDIR)/tests/grade_160/out_clock_tb.patch
	mv $(GRADE_BENCH_DIR)/tb/out_clock_tb.sv $@

grade-160-bench: $(GRADE_BENCH)

# from a clean checkout to GDS, views and picture
grade-160: $(GRADE_BENCH)
	$(GRADE_MAKE) views picture

# sources, bench and lock at 6.25 ns, for continuous integration
grade-160-sources: $(GRADE_BENCH)
	signoff run signoff/$(GRADE_LEVEL)_power.toml --only lock,design,bench --out build/signoff/$(GRADE_LEVEL)_sources

# The link and core clocks at 10 and 6.25 ns meet at five phases only, so
# one workload also runs at 6.21 ns, where their edges sweep the period.
grade-160-probes:
	$(GRADE_MAKE) probes
	$(GRADE_MAKE) sim-workload CORE_PERIOD=6.21 RESULTS=build/$(GRADE_LEVEL)_phases

grade-160-placed:
	$(GRADE_MAKE) synth place placed-checks equivalence early floorplan-check

# scenes and output link ports on the final wires
grade-160-timing:
	@mkdir -p $(GRADE_RESULTS)/reports $(GRADE_RESULTS)/logs
	RESULTS=$(GRADE_RESULTS) PLATFORM=$(PLATFORM) SDC=$(GRADE_RESULTS)/constraints/func.sdc THREADS=4 \
	  LEVEL=$(GRADE_LEVEL) LABEL=$(GRADE_LABEL) LAYOUT=$(GRADE_RESULTS)/6_final \
	  $(GRADE_PNR) -log $(GRADE_RESULTS)/logs/grade_timing.log eco/timing.tcl > /dev/null
	@grep -h "^$(GRADE_LABEL):" $(GRADE_RESULTS)/logs/grade_timing.log | tee $(GRADE_RESULTS)/reports/grade_timing.txt
	@test -s $(GRADE_RESULTS)/reports/grade_timing.txt

# board supplies with CTRL.OUT_CLK_STOP set and clear, and on counted SRAMs
grade-160-board-power:
	$(GRADE_MAKE) eco-board-power
	$(GRADE_MAKE) -f Makefile -f tools/eco_power.mk board-power-counted

# BIST's list pass and full load with the SRAMs counted, and the drops
grade-160-ir:
	$(GRADE_MAKE) IR_BASIS=counted check-bist-power check-bist-ir ir-full-load ir-full-load-margin sram-power
	$(MAKE) --no-print-directory grade-160-ir-stream

# The entry stream of the board runs draws the most core power; its drop is
# taken on the counted basis at its power and at 1.25 times it.
GRADE_CHECKS    = build/checks_160$(if $(GRADE_VARIANT),_$(GRADE_VARIANT))
GRADE_STREAM    = $(GRADE_CHECKS)/board_power/runs/stream_clear
GRADE_STREAM_IR = $(GRADE_CHECKS)/ir/stream
grade_stream_ir = env DB=$(GRADE_RESULTS)/$(FINAL_DB) TECH_LEF=$(IR_TECH_LEF) POWER=$(GRADE_STREAM_IR)/counted.typical.tsv \
                  SCALE=$(1) NETS="$(IR_NETS)" VOLTS=$(IR_VOLTS) LIMIT_PCT=$(IR_LIMIT) OUT=$(GRADE_STREAM_IR)/x$(1) \
                  $(GRADE_PNR) scripts/ir_drop.tcl

grade-160-ir-stream:
	@mkdir -p $(GRADE_STREAM_IR)
	@$(foreach file,$(GRADE_STREAM).vcd $(GRADE_STREAM).window $(GRADE_STREAM).typical.tsv,$(call check_input,$@,$(file));)
	@$(call check_run,$@,$(GRADE_STREAM_IR)/counted.txt,$(CHECK_PYTHON) scripts/sram_power.py $(GRADE_STREAM).vcd \
	  --window $(GRADE_STREAM).window --bench out_clock_power_tb --netlist $(GRADE_RESULTS)/$(FINAL_DB:.odb=.v) \
	  --liberty $(addprefix typical=,$(SRAM_POWER_LIBS_typical)) --analysis typical=$(GRADE_STREAM).typical.tsv \
	  --counted-table typical=$(GRADE_STREAM_IR)/counted.typical.tsv)
	@for scale in 1.0 $(IR_MARGIN); do \
	  $(call check_run,$@,$(GRADE_STREAM_IR)/x$$scale.log,$(call grade_stream_ir,$$scale)); \
	  grep -E "^ir_drop: counted|^(VDD|VSS|net) |^IR " $(GRADE_STREAM_IR)/x$$scale.log; \
	  grep -q "^IR PASS" $(GRADE_STREAM_IR)/x$$scale.log || { echo "$@: failed, see $(GRADE_STREAM_IR)/x$$scale.log"; exit 1; }; \
	done

# bars of each macro supply pin with a via from the grid, a count only
grade-160-supply-vias:
	@mkdir -p $(GRADE_CHECKS)/supply_vias
	@$(call check_run,$@,$(GRADE_CHECKS)/supply_vias/grade.log,env DB=$(GRADE_RESULTS)/$(FINAL_DB) \
	  OUT=$(GRADE_CHECKS)/supply_vias/grade.tsv $(GRADE_PNR) scripts/supply_vias.tcl)
	@awk -F'\t' 'NR > 1 { key = $$1 " " $$3; bars[key]++; vias[key] += $$10 } \
	  END { for (key in bars) print key, vias[key], "of", bars[key], "bars with a via" }' \
	  $(GRADE_CHECKS)/supply_vias/grade.tsv | sort | tee $(GRADE_CHECKS)/supply_vias/counts.txt
	@test -s $(GRADE_CHECKS)/supply_vias/counts.txt

# the sign-off's macro_mw figures, from the grade's own sign-off run
grade-160-sram-signoff:
	$(GRADE_MAKE) sram-power-signoff SIGNOFF_POWER=build/signoff/$(GRADE_NAME)

GRADE_DECKS = build/decks_160$(if $(GRADE_VARIANT),_$(GRADE_VARIANT))

grade-160-kit-decks:
	scripts/kit_decks.sh $(GRADE_RESULTS)/6_final.gds $(GRADE_DECKS)

# the stricter antenna deck with its limits lowered, every gate held to 90%
grade-160-antenna-margin:
	scripts/antenna_margin.sh $(GRADE_RESULTS)/6_final.gds $(GRADE_DECKS)/margin 90 $(GRADE_RESULTS)/6_final.def

# ---------------------------------------------------------------------------
# The grade's power variant, its release
# ---------------------------------------------------------------------------

grade-160-power: $(GRADE_BENCH)
	$(MAKE) --no-print-directory LEVEL=$(GRADE_LEVEL) VARIANT=power views picture

grade-160-power-placed:
	$(MAKE) --no-print-directory LEVEL=$(GRADE_LEVEL) VARIANT=power synth place placed-checks equivalence early floorplan-check

# The base layout's final DEF is the frozen table's reference, so it is
# built first. Every step runs even when one of them fails.
signoff-160-power-checks: grade-160 grade-160-power
	@status=0; \
	for step in check-views checks check-clock-power kit-models; do \
	  echo "=== $$step"; $(MAKE) --no-print-directory LEVEL=$(GRADE_LEVEL) VARIANT=power $$step || { status=1; echo "=== $$step failed"; }; \
	done; \
	for step in grade-160-timing grade-160-supply-vias grade-160-board-power grade-160-ir grade-160-antenna-margin; do \
	  echo "=== $$step"; $(MAKE) --no-print-directory GRADE_VARIANT=power $$step || { status=1; echo "=== $$step failed"; }; \
	done; \
	exit $$status

signoff-160-power:
	@status=0; \
	$(MAKE) --no-print-directory signoff-160-power-checks || status=1; \
	signoff run signoff/$(GRADE_LEVEL)_power.toml $(GRADE_SIGNOFF_ARGS) || status=1; \
	exit $$status
