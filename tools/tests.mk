# ===========================================================================
# tests.mk  Own bench runs beside the sign-off bench
# ===========================================================================

# The locked clock-stop bench expects the link reset at the take of the CTRL
# write, which the RTL now synchronizes into the link domain first. Every run
# of that bench, the grade's and the kit models' included, takes this copy.
CLOCK_STOP_TB_DIR = build/clock_stop_tb
CLOCK_STOP_TB     = $(CLOCK_STOP_TB_DIR)/out_clock_tb.sv

$(CLOCK_STOP_TB): tb/out_clock_tb.sv tests/clock_stop/out_clock_tb.patch
	rm -rf $(CLOCK_STOP_TB_DIR) && mkdir -p $(CLOCK_STOP_TB_DIR)/tb
	cp tb/out_clock_tb.sv $(CLOCK_STOP_TB_DIR)/tb/
	cd $(CLOCK_STOP_TB_DIR) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < $(CURDIR)/tests/clock_stop/out_clock_tb.patch
	mv $(CLOCK_STOP_TB_DIR)/tb/out_clock_tb.sv $@

kit-clock-stop: $(CLOCK_STOP_TB)

# The clock stop's rules live in their own file, loaded beside the Makefile
# by the calls below, which mark that call so these wrappers stay out of it.
ifndef CLOCK_STOP_CALL
CLOCK_STOP_MAKE = $(MAKE) --no-print-directory -f Makefile -f tools/clock_stop_tests.mk CLOCK_STOP_CALL=1

.PHONY: clock-stop-tests clock-stop-gates

# the forwarded clock stop's bench, its build as sign-off makes it, its
# mutants and the survivor's probe, from the sources alone
clock-stop-tests:
	$(CLOCK_STOP_MAKE) clock-stop-tests

# the same bench on the level's final netlist
clock-stop-gates:
	$(CLOCK_STOP_MAKE) clock-stop-gates
endif

# SPI handshake and BIST_BUSY at the ports, both lane counts
include tools/port_tests.mk

# unit benches of the reset order and the link counter copy, with the clear
# or the copy placed inside the capture edge
include tools/unit_fault_tests.mk

.PHONY: clock-stop-bench-copy
clock-stop-bench-copy: $(CLOCK_STOP_TB)
