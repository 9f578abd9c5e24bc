# ===========================================================================
# zuera.toml  Sign-off configuration of the four-lane chip
# ===========================================================================

include = "signoff/zuera.limits.toml"
design = "design.json"

[files]
synth = "build/zuera/synth.v"
def = "build/zuera/6_final.def"
gds = "build/zuera/6_final.gds"

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The pads' Liberty joins the kit's at each corner. The SRAMs' fast view is
# characterized at -55 C and is taken by its role at the fast corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------------------
# Macros and pads
# ---------------------------------------------------------------------------

# The kit's cell views with its pads and bond pad, which the layout holds.
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The power analysis books an SRAM's clock energy times the chance that its
# enables are high, which the gated port clocks already hold, so a counter
# memory's read counts at its duty squared (Zuera-RA integration notes,
# section 10.3). Each entry adds, per instance of the macro, the power that
# the counted accesses give above the analysis's figure over this check's
# own run at the typical corner (make four-lane-sram-signoff: counted 5.474
# mW, analysed 0.252 mW over the eight counter memories). One figure serves
# all eight, so memory 0 reads about 0.2 mW high and memory 1 as much low;
# each lane's pair is right.
[power]
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 0.653
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.001

[[timing.macro_pin]]
name = ["u_pad_e_lnk_out_*.u_pad/pad", "u_pad_n_scan_out_*.u_pad/pad", "u_pad_s_spi_miso.u_pad/pad"]
reason = "The board's 10 pF lies above the output pads' Liberty limit of 0.7 to 2.6 pF, within their tables."

# The kit's extra rules are left out over 10,000 cells, as at a release;
# the main rules and the density rules run.
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are placed and stitched by the layout flow; scan_out is tied low in the RTL."

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# Scan shift bypasses every reset synchronizer with rst_n.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In shift mode rst_n drives every reset pin through the synchronizer bypass, by design."

# The SPI frame and request registers take the pin itself, while spi_sclk is
# idle, so that the first bits of a frame are not lost.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func"]
reason = "SPI frame and request registers are reset by rst_n alone, released while spi_sclk is idle."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_resets.*"]
modes = ["func"]
reason = "Chip reset pin, released through two-stage reset synchronizers in each domain."

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
reason = "Chip select resets the SPI frame logic and is released while spi_sclk is low (SPI mode 0)."

# The soft resets reach the link domain only through these synchronizers;
# the link resets are then asserted from their outputs.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_resets.core_request", "u_core.u_resets.link_request"]
to = ["u_core.u_resets.u_core_rst_sync.*", "u_core.u_resets.u_link_rst_sync.*"]
reason = "Soft reset requests, taken into the link domain by two-stage synchronizers ahead of its reset synchronizers."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.ctrl_out_clk_stop"]
to = ["u_core.u_out_clock_stop.u_stop_sync.*"]
reason = "CTRL.OUT_CLK_STOP, a static control bit, taken into the link domain by the output clock stop unit."

[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_record_fifo.u_fifo.wr_gray",
  "u_core.u_record_fifo.u_fifo.rd_gray",
  "u_core.u_entry_fifo.u_fifo.wr_gray",
  "u_core.u_entry_fifo.u_fifo.rd_gray",
]
reason = "Gray-coded FIFO pointers, one bit change per step."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.snapshot_request", "u_core.u_link_snapshot.answer"]
reason = "Link counter snapshot request and answer toggles."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_snapshot.held*"]
to = ["u_core.u_regs.link_copy*"]
reason = "Link counter copies, taken into the core's copy only when the answer toggle has been synchronized."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.req_toggle", "u_core.u_regs.ack_toggle"]
reason = "SPI request and answer toggles."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_resets.u_link_reset.stage2", "u_core.u_resets.u_fifo_link_reset.stage2"]
reason = "Link domain reset states, read into the core as LINK_READY and as the order of the FIFO resets."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_record_fifo.u_fifo.storage*", "u_core.u_entry_fifo.u_fifo.storage*"]
to = ["u_core.u_record_fifo.u_fifo.rd_data*", "u_core.u_entry_fifo.u_fifo.rd_data*"]
reason = "FIFO words, loaded into the head only once the synchronized write pointer covers them."

[[crossing]]
scheme = "qualified"
from = [
  "u_core.u_spi_slave.req_write",
  "u_core.u_spi_slave.req_addr",
  "u_core.u_spi_slave.req_wdata",
  "u_core.u_regs.ack_rdata",
]
reason = "SPI request and answer words, held until the toggle that follows them is synchronized."

# ---------------------------------------------------------------------------
# Clock-stop bench
# ---------------------------------------------------------------------------

# The locked bench holds CTRL.OUT_CLK_STOP at its reset value; this bench
# sets it and checks the stopped clock at the pins. Its copy (make
# clock-stop-bench-copy) expects the link resets a request register and a
# synchronizer later than the locked bench does, as the soft resets now
# reach the link domain (Zuera-RA specification, section 2.2).
[[extra_bench]]
top = "out_clock_tb"
files = ["tb/bench_report.sv", "tb/link_source.sv", "tb/spi_host.sv", "build/clock_stop_tb/out_clock_tb.sv"]
plusargs = [
  "+test=sparse",
  "+test=backlog",
  "+test=phases",
  "+test=rst_n",
  "+test=link_rst",
  "+test=core_rst",
  "+test=test_mode",
  "+test=bit_clear",
]

# ---------------------------------------------------------------------------
# Port runs
# ---------------------------------------------------------------------------

# The locked bench keeps core_clk running and never meets a BIST command
# behind a clear; this bench stops core_clk between SPI frames and times a
# CMD.BIST_START into a clear, and reads the answers at the pins.
[[extra_bench]]
top = "zuera_ports_tb"
files = ["tb/bench_report.sv", "tb/spi_host.sv", "tests/ports/zuera_ports_tb.sv"]
plusargs = ["+test=stopped_clock", "+test=bist_behind_clear"]

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# The latency probe is bound into the RTL by the project's own simulation
# rules, since sign-off builds the bench from its ports alone.
[[fault]]
patch = "tests/faults/late_list_write.patch"
command = "make sim-workload RESULTS=build/fault_late_list_write"
says = "not written within 10 core cycles"
