# ===========================================================================
# unit_fault_tests.mk  Reset order and link copy unit benches in poppy
# ===========================================================================
# make unit-fault-tests, or make -f tools/unit_fault_tests.mk unit-fault-tests
# without the Makefile. UNIT_FAULT_RTL=DIR runs the benches on another RTL
# folder, UNIT_FAULT_ARGS passes plusargs (+test=core_stop runs one part of
# tb_reset_order).

SIMULATE ?= poppy sim

UNIT_FAULT_RTL     ?= rtl
UNIT_FAULT_OUT     ?= build/unit_fault_tests/$(subst /,_,$(patsubst /%,%,$(UNIT_FAULT_RTL:%/=%)))
UNIT_FAULT_BENCHES  = tb_reset_order tb_link_copy
UNIT_FAULT_TIMEOUT  = 120
UNIT_FAULT_ARGS    ?=

# The file lists name the RTL as ../../rtl and the rest relative to
# tests/unit. The copies in UNIT_FAULT_OUT take the RTL from UNIT_FAULT_RTL,
# with every path made absolute.
UNIT_FAULT_LIST = sed -e 's\#^\.\./\.\./rtl/\#$(abspath $(UNIT_FAULT_RTL))/\#' \
                      -e 's\#^\.\./\.\./\#$(CURDIR)/\#' \
                      -e 's\#^\([^-+/$$]\)\#$(CURDIR)/tests/unit/\1\#'

# A run passes when it exits cleanly, its last line is BENCH PASS and no
# line says BENCH FAIL or reports an error.
unit_fault_passed = test $(2) -eq 0 && ! grep -q "BENCH FAIL\|^ERROR\|^FATAL" $(1) \
  && grep -v "^\s*$$" $(1) | tail -n 1 | grep -q "^BENCH PASS"

# the summary lines of each bench
UNIT_FAULT_SUMMARY = ^timeout\|^sweep\|^window [CL]\|^scenario\|^stop\|^slow\|^reads\|^entries\|^records\|^soft resets\|^lnk_clk edges\|^failures of\|^tb_

.PHONY: unit-fault-tests

# both benches run, and the target fails after them if one has failed
unit-fault-tests:
	@test -d $(UNIT_FAULT_RTL) || { echo "unit-fault-tests: no RTL folder $(UNIT_FAULT_RTL)"; exit 1; }
	@mkdir -p $(UNIT_FAULT_OUT)
	@failed=0; \
	for bench in $(UNIT_FAULT_BENCHES); do \
	  list=$(UNIT_FAULT_OUT)/$$bench.f; log=$(UNIT_FAULT_OUT)/$$bench.log; \
	  $(UNIT_FAULT_LIST) tests/unit/$$bench.f > $$list || exit 1; \
	  start=$$(date +%s.%N); \
	  timeout $(UNIT_FAULT_TIMEOUT) $(SIMULATE) -f $$list --top $$bench $(UNIT_FAULT_ARGS) > $$log 2>&1; status=$$?; \
	  end=$$(date +%s.%N); \
	  grep "$(UNIT_FAULT_SUMMARY)" $$log | sed "/^$$bench:/!s/^/$$bench: /"; \
	  if $(call unit_fault_passed,$$log,$$status); then \
	    printf "%-16s pass  %5.1f s\n" $$bench $$(echo "$$end - $$start" | bc); \
	  else \
	    tail -n 12 $$log; echo "$$bench: FAILED on $(UNIT_FAULT_RTL), see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0 || { echo "unit-fault-tests: $$failed of $(words $(UNIT_FAULT_BENCHES)) benches failed on $(UNIT_FAULT_RTL)"; exit 1; }
	@echo "unit-fault-tests: both benches pass on $(UNIT_FAULT_RTL)"
