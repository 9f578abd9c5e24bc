# ===========================================================================
# bist_power.mk  BIST list-pass power and static IR drop
# ===========================================================================

# Needs the power rules of checks.mk, which the Makefile includes first.

.PHONY: check-bist-power check-bist-ir ir-full-load ir-full-load-margin

# ---------------------------------------------------------------------------
# Power of BIST's list pass
# ---------------------------------------------------------------------------

# The list pass is BIST's last: 256 words, ten March C- operations on each
# and two drain cycles, with both list memories taken in every cycle.
BIST_LIST_MEMORIES = u_core.u_list_store.u_list_unit.u_macro u_core.u_list_store.u_list_cell.u_macro
BIST_LIST_CYCLES   = 2562
BIST_CORE_CLOCK    = $(filter core_clk=%,$(POWER_PERIODS))
BIST_CORNERS       = slow typical

# The bench runs BIST twice, and the first list pass is taken.
$(CHECKS)/power/bist.window: $(CHECKS)/power/bist.vcd scripts/bist_window.py scripts/vcd_activity.py
	@$(CHECK_PYTHON) scripts/bist_window.py $< --bench $(BENCH_TOP) --memories $(BIST_LIST_MEMORIES) \
	  --clock $(BIST_CORE_CLOCK) --cycles $(BIST_LIST_CYCLES) --window $@.part > $(@D)/bist_window.log; \
	  status=$$?; sed 's/^/bist /' $(@D)/bist_window.log; exit $$status
	@mv $@.part $@

# IR_BASIS=counted takes every table with the SRAMs on their counted
# accesses (sram_power.mk) in place of the analysis's reading of them.
IR_BASIS       ?= analysed
power_table     = $(CHECKS)/power/$(1)$(if $(filter counted,$(IR_BASIS)),.counted).$(2).tsv
bist_tables     = $(foreach run,workload bist,$(call power_table,$(run),$(1)))
BIST_POWER_FILES = $(addprefix $(CHECKS)/power/,bist.vcd bist.window workload.vcd workload.window) \
                   $(foreach corner,$(BIST_CORNERS),$(call bist_tables,$(corner)))
# the analysed tables stay beside the counted ones made from them
.SECONDARY: $(BIST_POWER_FILES) $(foreach run,workload bist,$(foreach corner,$(BIST_CORNERS),$(CHECKS)/power/$(run).$(corner).tsv))

check-bist-power: $(BIST_POWER_FILES)
	@$(CHECK_PYTHON) scripts/bist_power.py --netlist $(CHECK_NETLIST) --cells $(NETLIST_CELLS) --macros $(MACROS) \
	  --list-memories $(BIST_LIST_MEMORIES) $(foreach corner,$(BIST_CORNERS),--corner $(corner) $(call bist_tables,$(corner))) \
	  --io-supply $(POWER_IO_SUPPLY) --summary $(CHECKS)/power/bist_summary.tsv > $(CHECKS)/power/bist_report.txt; \
	  status=$$?; cat $(CHECKS)/power/bist_report.txt; exit $$status

# ---------------------------------------------------------------------------
# Static IR drop
# ---------------------------------------------------------------------------

# The grid is fed at the core supply pads' bond pads, with the kit's layer
# resistances, and the pads' own current is left out. The typical corner
# draws the most core current of the two.
IR_NETS     = VDD VSS
IR_VOLTS    = 1.2
IR_LIMIT    = 1.6
IR_CORNER   = typical
IR_MARGIN   = 1.25
IR_TECH_LEF = $(PLATFORM)/lef/sg13g2_tech.lef

# $(1) run, $(2) scale of its power, $(3) folder
ir_env = DB=$(CHECK_DB) TECH_LEF=$(IR_TECH_LEF) POWER=$(call power_table,$(1),$(IR_CORNER)) SCALE=$(2) \
         NETS="$(IR_NETS)" VOLTS=$(IR_VOLTS) LIMIT_PCT=$(IR_LIMIT) OUT=$(3)

define ir_run
	@mkdir -p $(3)
	@$(call check_input,$@,$(CHECK_DB))
	@$(call check_input,$@,$(call power_table,$(1),$(IR_CORNER)))
	@$(call check_run,$@,$(3)/ir.log,env $(call ir_env,$(1),$(2),$(3)) $(CHECK_PNR) scripts/ir_drop.tcl)
	@grep -E "^ir_drop:|^(VDD|VSS|net) |^IR " $(3)/ir.log
	@grep -q "^IR PASS" $(3)/ir.log && ! grep -q "^IR FAIL" $(3)/ir.log || { echo "$@: failed, see $(3)/ir.log"; exit 1; }
endef

check-bist-ir: $(call power_table,bist,$(IR_CORNER)) scripts/ir_drop.tcl
	$(call ir_run,bist,$(IR_MARGIN),$(CHECKS)/ir/bist)

# full-load power unscaled, the case that the sign-off measures
ir-full-load: $(call power_table,workload,$(IR_CORNER)) scripts/ir_drop.tcl
	$(call ir_run,workload,1.0,$(CHECKS)/ir/workload)

# full-load power at the requirements' margin, 1.25 times
ir-full-load-margin: $(call power_table,workload,$(IR_CORNER)) scripts/ir_drop.tcl
	$(call ir_run,workload,$(IR_MARGIN),$(CHECKS)/ir/workload_margin)
