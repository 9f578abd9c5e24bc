# ===========================================================================
# Makefile  Build, layout and check steps of zuera
# ===========================================================================

TOP       = zuera
RESULTS  ?= build/zuera
PLATFORM ?= /opt/orfs/flow/platforms/ihp-sg13g2
PDK_ROOT ?= /opt/pdk
CONFIG    = signoff/zuera.toml

FUNC_SDC  = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CLOCKS    = core_clk lnk_in_clk spi_sclk

NETLIST      = $(RESULTS)/synth.v
FLOORPLAN_DB = 2_floorplan.odb
PLACED_DB    = 3_place.odb
CTS_DB       = 4_cts.odb
ROUTED_DB    = 5_route.odb
ECO_DB       = 5_eco.odb
FINAL_DB     = 6_final.odb

export PDK_ROOT

# build is a link to a cache on the team's machines; elsewhere a plain folder
$(shell test -d build || { test -L build && rm build; mkdir build; })

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.PHONY: all cases model-test synth floorplan place cts route eco finish picture placed-checks floorplan-check equivalence \
        signoff signoff-sources probes early ci clean FORCE

all: synth

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage reruns when the sum over its inputs changes, not when their dates do.
stamp = $(RESULTS)/stamps/$(1).sum

$(RESULTS)/stamps/%.sum: $$($$*_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_INPUTS); echo '$($*_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

STAGE_SCRIPTS = flow/floorplan.tcl flow/place.tcl flow/cts.tcl flow/route.tcl flow/finish.tcl \
                flow/eco.tcl flow/views.tcl flow/picture.tcl
FLOW_SHARED   = $(filter-out $(STAGE_SCRIPTS),$(wildcard flow/*.tcl flow/*.mk flow/*.cfg))

synth_SETTINGS       = $(TOP) $(PLATFORM) $(PDK_ROOT)
2_floorplan_INPUTS   = $(NETLIST) flow/floorplan.tcl $(FLOW_SHARED) $(FUNC_SDC) rtl/zuera.sv
3_place_INPUTS       = $(RESULTS)/$(FLOORPLAN_DB) flow/place.tcl $(FLOW_SHARED) $(FUNC_SDC)
4_cts_INPUTS         = $(RESULTS)/$(PLACED_DB) flow/cts.tcl $(FLOW_SHARED) $(FUNC_SDC) $(SHIFT_SDC)
5_route_INPUTS       = $(RESULTS)/$(CTS_DB) flow/route.tcl $(FLOW_SHARED) $(FUNC_SDC) $(SHIFT_SDC)
5_eco_INPUTS         = $(RESULTS)/$(ROUTED_DB) flow/eco.tcl $(FLOW_SHARED) $(FUNC_SDC) $(SHIFT_SDC)
6_finish_INPUTS      = $(RESULTS)/$(ECO_DB) flow/finish.tcl flow/fill.py $(FLOW_SHARED) $(FUNC_SDC) $(SHIFT_SDC)

include tools/tools.mk
include tools/checks.mk
include tools/eco.mk

synth_INPUTS = $(SYNTH_INPUTS)

# ---------------------------------------------------------------------------
# Model and cases
# ---------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# ---------------------------------------------------------------------------
# Implementation
# ---------------------------------------------------------------------------

synth:     $(NETLIST)
floorplan: $(RESULTS)/$(FLOORPLAN_DB)
place:     $(RESULTS)/$(PLACED_DB)
cts:       $(RESULTS)/$(CTS_DB)
route:     $(RESULTS)/$(ROUTED_DB)
eco:       $(RESULTS)/$(ECO_DB)
finish:    $(RESULTS)/$(FINAL_DB)
equivalence:   $(EQ_DIR)/pass

placed-checks: $(RESULTS)/reports/placed_checks.txt

floorplan-check: $(RESULTS)/$(PLACED_DB)
	python3 scripts/check_floorplan.py --def $(RESULTS)/$(PLACED_DB:.odb=.def)

# the README's picture of the final layout, drawn by OpenROAD
picture: $(RESULTS)/$(FINAL_DB)
	@mkdir -p $(RESULTS)/logs && rm -f $(RESULTS)/layout.png
	DEF=$(RESULTS)/6_final.def IMAGE=$(RESULTS)/layout.png WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(RESULTS)/logs/picture.log 2>&1
	@test -s $(RESULTS)/layout.png || { tail -5 $(RESULTS)/logs/picture.log; echo "picture: no image drawn"; exit 1; }
	cp $(RESULTS)/layout.png doc/layout.png

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# everything from a clean checkout: GDS, hand-off views, own checks, sign-off
# The views are built first; their checks, the own checks and the sign-off
# run all run even when one of them fails.
signoff: finish $(RESULTS)/views/stamp
	@status=0; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	signoff run $(CONFIG) || status=1; \
	exit $$status

early: $(RESULTS)/$(PLACED_DB)
	signoff run $(CONFIG) --early $(RESULTS)/$(PLACED_DB:.odb=.def)

signoff-sources:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Runs whose checks sit inside the design, which the sign-off bench cannot
# reach: the list-write latency, the registers' gate and BIST naming a stuck
# bit in each memory.
PROBE_RUNS = workload x4 idle,lone_events bist_faults

probes: $(addprefix sim-,$(PROBE_RUNS))

CI_STEPS = signoff-sources probes model-test synth place placed-checks equivalence early floorplan-check \
           eco-bench signoff-eco-sources

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(RESULTS) build/signoff
