# ===========================================================================
# sram_power.mk  SRAM power from counted accesses
# ===========================================================================

# Needs the power rules of checks.mk, which the Makefile includes first.

.PHONY: sram-power sram-power-signoff board-power-counted

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# A run's dump, window and analysed tables must already stand in the checks
# folder; this rule only reads them, so that a finished power run is never
# simulated again.
SRAM_POWER_RUN      ?= workload
SRAM_POWER_CORNERS   = typical slow
SRAM_POWER_LIBS_typical = $(filter $(SRAM_DIR)/%,$(TYPICAL_LIBS))
SRAM_POWER_LIBS_slow    = $(filter $(SRAM_DIR)/%,$(SLOW_LIBS))

SRAM_POWER_VCD      ?= $(CHECKS)/power/$(SRAM_POWER_RUN).vcd
SRAM_POWER_WINDOW   ?= $(CHECKS)/power/$(SRAM_POWER_RUN).window
SRAM_POWER_TABLES   ?= $(foreach corner,$(SRAM_POWER_CORNERS),$(corner)=$(CHECKS)/power/$(SRAM_POWER_RUN).$(corner).tsv)
SRAM_POWER_REPORT   ?= $(CHECKS)/power/$(SRAM_POWER_RUN).sram.txt

sram_power_libs   = $(foreach corner,$(SRAM_POWER_CORNERS),$(addprefix $(corner)=,$(SRAM_POWER_LIBS_$(corner))))
sram_power_inputs = $(SRAM_POWER_VCD) $(SRAM_POWER_WINDOW) $(CHECK_NETLIST) \
                    $(foreach table,$(SRAM_POWER_TABLES),$(lastword $(subst =, ,$(table))))

# ---------------------------------------------------------------------------
# Accesses and power per instance and macro
# ---------------------------------------------------------------------------

sram-power:
	@mkdir -p $(dir $(SRAM_POWER_REPORT))
	@$(foreach file,$(sram_power_inputs),$(call check_input,$@,$(file));)
	@$(call check_run,$@,$(SRAM_POWER_REPORT),$(CHECK_PYTHON) scripts/sram_power.py $(SRAM_POWER_VCD) \
	  --window $(SRAM_POWER_WINDOW) --bench $(BENCH_TOP) --netlist $(CHECK_NETLIST) --liberty $(sram_power_libs) \
	  --analysis $(SRAM_POWER_TABLES) --summary $(SRAM_POWER_REPORT:.txt=.tsv))
	@cat $(SRAM_POWER_REPORT)

# ---------------------------------------------------------------------------
# Power tables on the counted basis
# ---------------------------------------------------------------------------

# The analysed table of a run with each SRAM's total taken from its counted
# accesses, for the IR and BIST figures on that basis.
define sram_counted_table
$$(CHECKS)/power/%.counted.$(1).tsv: $$(CHECKS)/power/%.vcd $$(CHECKS)/power/%.window $$(CHECKS)/power/%.$(1).tsv \
                                     scripts/sram_power.py
	@$$(call check_input,$$@,$$(CHECK_NETLIST))
	@$$(call check_run,$$@,$$(CHECKS)/power/$$*.counted.$(1).txt,$$(CHECK_PYTHON) scripts/sram_power.py $$(CHECKS)/power/$$*.vcd \
	  --window $$(CHECKS)/power/$$*.window --bench $$(BENCH_TOP) --netlist $$(CHECK_NETLIST) \
	  --liberty $$(addprefix $(1)=,$$(SRAM_POWER_LIBS_$(1))) --analysis $(1)=$$(CHECKS)/power/$$*.$(1).tsv \
	  --counted-table $(1)=$$@.part)
	@grep -h "^sram_power: .*counted basis" $$(CHECKS)/power/$$*.counted.$(1).txt
	@$$(call check_input,$$@,$$(CHECKS)/power/$$*.$(1).io.tsv)
	@cp $$(CHECKS)/power/$$*.$(1).io.tsv $$(CHECKS)/power/$$*.counted.$(1).io.tsv
	@mv $$@.part $$@
endef
$(foreach corner,$(SRAM_POWER_CORNERS),$(eval $(call sram_counted_table,$(corner))))

# ---------------------------------------------------------------------------
# Figures for the sign-off's power check
# ---------------------------------------------------------------------------

# The sign-off's power check reads the SRAMs as the analysis does, over the
# whole workload run at its typical corner. Its macro_mw entries add, per
# macro, what the counted accesses give above that reading ("add mW" here),
# from the full-load dump over the same span.
SIGNOFF_POWER ?= build/signoff/zuera_metal_eco

sram-power-signoff:
	@mkdir -p $(CHECKS)/power
	@$(foreach file,$(CHECKS)/power/workload.vcd $(CHECK_NETLIST) $(SIGNOFF_POWER)/report.json \
	  $(SIGNOFF_POWER)/power/instances.tsv,$(call check_input,$@,$(file));)
	@$(CHECK_PYTHON) -c 'import json, sys; span = json.load(open(sys.argv[1]))["figures"]["workload_ns"]; \
	  print(0, round(span * 1000), 0.001)' $(SIGNOFF_POWER)/report.json > $(CHECKS)/power/signoff.window
	@$(call check_run,$@,$(CHECKS)/power/signoff.sram.txt,$(CHECK_PYTHON) scripts/sram_power.py $(CHECKS)/power/workload.vcd \
	  --window $(CHECKS)/power/signoff.window --bench $(BENCH_TOP) --netlist $(CHECK_NETLIST) \
	  --liberty $(addprefix typical=,$(SRAM_POWER_LIBS_typical)) --analysis typical=$(SIGNOFF_POWER)/power/instances.tsv)
	@cat $(CHECKS)/power/signoff.sram.txt

# ---------------------------------------------------------------------------
# Board supplies on the counted basis
# ---------------------------------------------------------------------------

# The board runs and their names come from eco_power.mk, given with -f beside
# the Makefile after this file is read, so they are expanded only in the
# recipe. Each run must be finished, and none is simulated again.
BOARD_COUNTED ?= $(BOARD_POWER)/counted

# Every run folder must have read CHECK_DB and CHECK_SPEF. With yes, runs
# on another layout of the same netlist are named in the report instead,
# because the bit-clear runs of a derived layout may stand on the layout
# it was derived from.
BOARD_MIXED_LAYOUTS ?= no

# name=run path without suffix=bench top
board_counted_runs = $(foreach run,$(BOARD_SET_RUNS) $(BOARD_CLEAR_RUNS),$(run)=$(BOARD_RUNS)/$(run)=$(BOARD_BENCH_TOP)) \
                     $(foreach run,workload x4 idle,$(run)_clear=$(BOARD_POWER)/clear/power/$(run)=$(BENCH_TOP))
board_counted_name  = $(word 1,$(subst =, ,$(1)))
board_counted_path  = $(word 2,$(subst =, ,$(1)))
board_counted_bench = $(word 3,$(subst =, ,$(1)))

# $(1) name, $(2) run path without suffix, $(3) bench top
board_count = $(foreach file,$(2).vcd $(2).window \
    $(foreach corner,$(SRAM_POWER_CORNERS),$(2).$(corner).tsv $(2).$(corner).io.tsv),$(call check_input,board-power-counted,$(file));) \
  $(call check_run,board-power-counted $(1),$(BOARD_COUNTED)/$(1).sram.txt,$(CHECK_PYTHON) scripts/sram_power.py $(2).vcd \
    --window $(2).window --bench $(3) --netlist $(CHECK_NETLIST) --liberty $(sram_power_libs) \
    --analysis $(foreach corner,$(SRAM_POWER_CORNERS),$(corner)=$(2).$(corner).tsv) --summary $(BOARD_COUNTED)/$(1).sram.tsv); \
  sed -n 's/^sram_power: /$(1): /p' $(BOARD_COUNTED)/$(1).sram.txt

board-power-counted:
	@test -n "$(BOARD_RUNS)" || { echo "$@: needs tools/eco_power.mk beside the Makefile"; exit 1; }
	@mkdir -p $(BOARD_COUNTED)
	@$(foreach file,$(CHECK_NETLIST) $(CHECK_DB) $(CHECK_SPEF) $(BOARD_POWER)/board_power.tsv $(BOARD_RUNS)/netlist.sum \
	  $(BOARD_POWER)/clear/netlist.sum,$(call check_input,$@,$(file));)
	@$(foreach run,$(board_counted_runs), \
	  $(call board_count,$(call board_counted_name,$(run)),$(call board_counted_path,$(run)),$(call board_counted_bench,$(run)));)
	@$(CHECK_PYTHON) scripts/board_power_counted.py --board $(BOARD_POWER)/board_power.tsv --netlist $(CHECK_NETLIST) \
	  --layout $(CHECK_DB) $(CHECK_SPEF) --netlist-sum $(BOARD_RUNS)/netlist.sum $(BOARD_POWER)/clear/netlist.sum \
	  $(if $(filter yes,$(BOARD_MIXED_LAYOUTS)),--mixed-layouts) --macros $(MACROS) \
	  --io-supply $(POWER_IO_SUPPLY) $(board_corner_args) \
	  $(foreach run,$(board_counted_runs),--run $(call board_label,$(call board_counted_name,$(run))) \
	    $(call board_counted_path,$(run)).CORNER.tsv $(BOARD_COUNTED)/$(call board_counted_name,$(run)).sram.tsv) \
	  --table $(BOARD_COUNTED)/board_power_counted.tsv > $(BOARD_COUNTED)/report.txt; status=$$?; \
	  echo "netlist $(CHECK_NETLIST), board runs $(BOARD_POWER)"; cat $(BOARD_COUNTED)/report.txt; exit $$status
