# ===========================================================================
# Makefile  Build, layout and check steps of zuera
# ===========================================================================

TOP       = zuera
LEVEL    ?= zuera
VARIANT  ?=
RESULTS  ?= build/$(LEVEL)$(if $(VARIANT),_$(VARIANT))
PLATFORM ?= /opt/orfs/flow/platforms/ihp-sg13g2
PDK_ROOT ?= /opt/pdk
CONFIG    = signoff/$(LEVEL)$(if $(VARIANT),_$(VARIANT)).toml

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

# zuera is the four-lane chip. zuera_two_lane is the same top at two lanes,
# and zuera_160 the four-lane chip's 160 MHz speed grade. Each of the two has
# a power variant (VARIANT=power), a second layout of the same netlist, which
# is the level's release.
DESIGN_zuera          = design.json
DESIGN_zuera_two_lane = designs/zuera_two_lane.json
DESIGN_zuera_160      = designs/zuera_160.json
PICTURE_zuera         = doc/layout.png
PICTURE_zuera_two_lane = doc/layout_two_lane.png
PICTURE_zuera_160     = doc/layout_160.png
PICTURE_zuera_160_power = doc/layout_160_power.png
PICTURE_zuera_two_lane_power = doc/layout_two_lane_power.png

DESIGN  = $(DESIGN_$(LEVEL))
PICTURE = $(PICTURE_$(LEVEL)$(if $(VARIANT),_$(VARIANT)))
ifeq ($(DESIGN),)
$(error unknown LEVEL $(LEVEL), expected zuera, zuera_two_lane or zuera_160)
endif

comma := ,
design_field = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN)")); $(1)')
RTL      := $(call design_field,print(" ".join(design["files"])))
SDC_LIST := $(call design_field,print(" ".join(design["flow"]["sdc"])))
DEFINES  := $(call design_field,print(" ".join("%s=%s" % item for item in design.get("defines"$(comma) {}).items())))
CORE_PERIOD := $(call design_field,print([clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"][0]))
CLOCKS    = core_clk lnk_in_clk spi_sclk

# The layout scripts read one functional SDC and take shift.sdc from its
# folder, so a level with more than one functional file gets them joined,
# and the speed grade gets its own period written in.
ifeq ($(SDC_LIST)$(filter zuera_160,$(LEVEL)),constraints/func.sdc)
FUNC_SDC  = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
else
FUNC_SDC  = $(RESULTS)/constraints/func.sdc
SHIFT_SDC = $(RESULTS)/constraints/shift.sdc
endif

# The derivative's layout was built on 6 threads, and the placer's and
# router's results depend on the count.
ifeq ($(LEVEL),zuera_two_lane)
THREADS ?= 6
endif
ifeq ($(LEVEL),zuera_160)
THREADS ?= 6
endif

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
.PHONY: all two-lane grade-sdc-cases clock-power-cases antenna-margin-cases cases model-test synth floorplan place cts route eco finish picture placed-checks floorplan-check equivalence \
        signoff level-signoff signoff-sources probes early ci clean two-lane-sources two-lane-placed wide-space-cases check-wide-space FORCE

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
LEVEL_SETTINGS = flow/levels/$(LEVEL).tcl $(if $(VARIANT),flow/levels/$(LEVEL)_$(VARIANT).tcl)
FLOW_SHARED   = $(filter-out $(STAGE_SCRIPTS),$(wildcard flow/*.tcl flow/*.mk flow/*.cfg)) $(LEVEL_SETTINGS)

synth_SETTINGS       = $(strip $(TOP) $(PLATFORM) $(PDK_ROOT) $(DEFINES))
2_floorplan_INPUTS   = $(NETLIST) flow/floorplan.tcl $(FLOW_SHARED) $(FUNC_SDC) rtl/zuera.sv
3_place_INPUTS       = $(RESULTS)/$(FLOORPLAN_DB) flow/place.tcl $(FLOW_SHARED) $(FUNC_SDC)
4_cts_INPUTS         = $(RESULTS)/$(PLACED_DB) flow/cts.tcl $(FLOW_SHARED) $(FUNC_SDC) $(SHIFT_SDC)
5_route_INPUTS       = $(RESULTS)/$(CTS_DB) flow/route.tcl $(FLOW_SHARED) $(FUNC_SDC) $(SHIFT_SDC)
5_eco_INPUTS         = $(RESULTS)/$(ROUTED_DB) flow/eco.tcl $(FLOW_SHARED) $(FUNC_SDC) $(SHIFT_SDC)
6_finish_INPUTS      = $(RESULTS)/$(ECO_DB) flow/finish.tcl flow/fill.py $(FLOW_SHARED) $(FUNC_SDC) $(SHIFT_SDC)

include tools/tools.mk
include tools/checks.mk

# The release rules of the three levels are called at the zuera level and
# call their levels.
ifeq ($(LEVEL),zuera)
include tools/four_lane.mk
include tools/grade.mk
include tools/two_lane_power.mk
endif

# the forwarded clock stop's bench and mutants, the port runs and the unit
# benches of the crossings
include tools/tests.mk

# final netlist runs on the kit's cell models, and the two-lane bench's own
# runs
include tools/kit_models.mk
include tools/two_lane_tests.mk

# SRAM power from counted accesses, power of BIST's list pass and the static
# IR drop at it
include tools/sram_power.mk
include tools/bist_power.mk

synth_INPUTS = $(SYNTH_INPUTS)

# ---------------------------------------------------------------------------
# Level sources
# ---------------------------------------------------------------------------

# A speed grade's files are the four-lane chip's with the grade's core
# period and crossing bound written in.
ifeq ($(LEVEL),zuera_160)
$(RESULTS)/constraints/func.sdc: $(SDC_LIST) scripts/grade_sdc.py
	@mkdir -p $(@D)
	python3 scripts/grade_sdc.py --period $(CORE_PERIOD) $(SDC_LIST) > $@.part && mv $@.part $@

$(RESULTS)/constraints/shift.sdc: constraints/shift.sdc scripts/grade_sdc.py
	@mkdir -p $(@D)
	python3 scripts/grade_sdc.py --period $(CORE_PERIOD) $< > $@.part && mv $@.part $@
else
$(RESULTS)/constraints/func.sdc: $(SDC_LIST)
	@mkdir -p $(@D)
	cat $^ > $@

$(RESULTS)/constraints/shift.sdc: constraints/shift.sdc
	@mkdir -p $(@D)
	cp $< $@
endif

# the two-lane derivative from a clean checkout to GDS, views and picture
two-lane:
	$(MAKE) --no-print-directory LEVEL=zuera_two_lane views picture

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
	python3 scripts/check_floorplan.py --def $(RESULTS)/$(PLACED_DB:.odb=.def) --settings $(firstword $(LEVEL_SETTINGS))

# the README's picture of the final layout, drawn by OpenROAD
picture: $(RESULTS)/$(FINAL_DB)
	@mkdir -p $(RESULTS)/logs && rm -f $(RESULTS)/layout.png
	DEF=$(RESULTS)/6_final.def IMAGE=$(RESULTS)/layout.png WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(RESULTS)/logs/picture.log 2>&1
	@test -s $(RESULTS)/layout.png || { tail -5 $(RESULTS)/logs/picture.log; echo "picture: no image drawn"; exit 1; }
	cp $(RESULTS)/layout.png $(PICTURE)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# A level's layout from a clean checkout: GDS, hand-off views, own checks,
# sign-off. The views are built first; their checks, the own checks and the
# sign-off run all run even when one of them fails. At the zuera level,
# make signoff runs the release steps of all three levels (four_lane.mk).
level-signoff: finish $(RESULTS)/views/stamp
	@status=0; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	signoff run $(CONFIG) || status=1; \
	exit $$status

early: $(RESULTS)/$(PLACED_DB)
	signoff run $(CONFIG) --early $(RESULTS)/$(PLACED_DB:.odb=.def)

ifneq ($(LEVEL),zuera)
signoff: level-signoff
endif

signoff-sources: $(CLOCK_STOP_TB)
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
           clock-stop-tests port-tests unit-fault-tests two-lane-sources two-lane-probes two-lane-placed \
           grade-sdc-cases grade-160-sources grade-160-probes grade-160-placed \
           clock-power-cases antenna-margin-cases wide-space-cases grade-160-power-placed two-lane-power-placed

# The two-lane derivative: its sources and bench, its own probe runs, and its
# flow through placement with the placed checks, equivalence of the placed
# netlist and the early sign-off.
two-lane-sources: $(CLOCK_STOP_TB)
	signoff run signoff/zuera_two_lane_power.toml --only lock,design,bench --out build/signoff/zuera_two_lane_sources

two-lane-placed:
	$(MAKE) --no-print-directory LEVEL=zuera_two_lane synth place placed-checks equivalence early floorplan-check

grade-sdc-cases:
	tests/cases/grade_sdc/run_cases.sh

clock-power-cases:
	tests/cases/clock_power/run_cases.sh

antenna-margin-cases:
	tests/cases/antenna_margin/run_cases.sh

wide-space-cases:
	tests/cases/wide_space/run_cases.sh

# Space beside wide TopMetal2 lines on the final GDS. The kit's runner
# passed a 3 um space between two 12 um lines, so this check takes its
# place for rule TM2.bR.
check-wide-space:
	@test -s $(RESULTS)/6_final.gds || { echo "$@: no GDS at $(RESULTS)/6_final.gds"; exit 1; }
	$${PYTHON_EXE:-python3} scripts/wide_space.py $(RESULTS)/6_final.gds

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
