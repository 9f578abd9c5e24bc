# ===========================================================================
# func.sdc  Functional mode constraints of zuera
# ===========================================================================

set core_period  7.142
set link_period  10.0
set spi_period   50.0
set crossing_max 7.142

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk   -period $core_period [get_ports core_clk]
create_clock -name lnk_in_clk -period $link_period [get_ports lnk_in_clk]
create_clock -name spi_sclk   -period $spi_period  [get_ports spi_sclk]

# The output link clock is the input link clock forwarded through the clock
# multiplexer and the east pad, so its data is timed from that pin.
create_generated_clock -name lnk_out_clk -source [get_ports lnk_in_clk] -divide_by 1 -combinational \
  [get_ports lnk_out_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode: the clock multiplexers pass the link and SPI clocks, and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Board
# ---------------------------------------------------------------------------

set_input_transition 0.5 [all_inputs]
set_load 10.0 [all_outputs]

# ---------------------------------------------------------------------------
# Input link
# ---------------------------------------------------------------------------

set link_inputs [get_ports {lnk_in_valid lnk_in_sop lnk_in_data[*]}]
set_input_delay -clock lnk_in_clk -min 0.8 $link_inputs
set_input_delay -clock lnk_in_clk -max 4.5 $link_inputs

# ---------------------------------------------------------------------------
# Output link
# ---------------------------------------------------------------------------

set link_outputs [get_ports {lnk_out_valid lnk_out_sop lnk_out_data[*]}]
set_output_delay -clock lnk_out_clk -min 0.0 $link_outputs
set_output_delay -clock lnk_out_clk -max 4.5 $link_outputs

# ---------------------------------------------------------------------------
# SPI
# ---------------------------------------------------------------------------

# the host drives spi_mosi on the falling edge in mode 0
set_input_delay -clock spi_sclk -clock_fall -min 0.0  [get_ports spi_mosi]
set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports spi_mosi]

# spi_miso leaves on the rising edge and is sampled on the next one, a whole
# period later, since the pad alone takes about 4 ns at 10 pF
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# The scan inputs are read only while shifting, which the shift mode times,
# and scan_out is held low by test_mode here.
set_case_analysis 0 [get_ports scan_in[*]]

# Chains are stitched by location across the clock domains. Their scan data
# pins are used only while shifting, on core_clk alone, so here each hop is
# bounded like a crossing. Before the flops are swapped there is none.
set scan_data [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data]} {
  # scan hops between domains, timed in full by the shift mode
  set_max_delay $crossing_max -ignore_clock_latency -to $scan_data
  # Scan hops hold only while shifting, which the shift mode checks. Here
  # scan_en is 0 and every scan flop's enable is on the scan_en net (the
  # scan shift simulation fails otherwise), so no scan data pin is loaded.
  set_false_path -hold -to $scan_data
}

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------

# rst_n is asynchronous: it reaches the reset synchronizers and the SPI
# request registers, so it is bounded to one core period, hold unchecked.
set_max_delay $crossing_max -ignore_clock_latency -from [get_ports rst_n]
# rst_n is released through synchronizers, so its hold is not checked
set_false_path -hold -from [get_ports rst_n]

# spi_cs_n only resets the SPI frame logic, and is released half an SPI
# period before the first sampling edge.
set_max_delay $crossing_max -ignore_clock_latency -from [get_ports spi_cs_n]
# the frame reset is released while spi_sclk is low, so hold is not checked
set_false_path -hold -from [get_ports spi_cs_n]

# ---------------------------------------------------------------------------
# Link to core crossings
# ---------------------------------------------------------------------------

set link_to_core [get_cells [list \
  *u_link_snapshot.answer* \
  *u_link_snapshot.held* \
  *u_record_fifo.u_fifo.wr_gray* \
  *u_record_fifo.u_fifo.storage* \
  *u_entry_fifo.u_fifo.rd_gray* \
  *u_link_reset.stage2* \
  *u_fifo_link_reset.stage2*]]

# The snapshot answer, Gray pointers and the states of the link resets cross
# into the core by synchronizers. Record words and counter copies are held
# until a synchronized pointer or answer covers them.
set_max_delay $crossing_max -ignore_clock_latency -from $link_to_core -to [get_clocks core_clk]
# crossing into core_clk, captured by synchronizers or held words
set_false_path -hold -from $link_to_core -to [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Core to link crossings
# ---------------------------------------------------------------------------

set core_to_link [get_cells [list \
  *u_record_fifo.u_fifo.rd_gray* \
  *u_entry_fifo.u_fifo.wr_gray* \
  *u_entry_fifo.u_fifo.storage* \
  *u_regs.snapshot_request* \
  *u_resets.link_request* \
  *u_resets.core_request* \
  *u_regs.ctrl_out_clk_stop*]]

# Gray pointers, entry words, the snapshot request, the soft reset requests
# and CTRL.OUT_CLK_STOP cross into the link domain as above. The requests
# and the bit are taken by two-stage synchronizers.
set_max_delay $crossing_max -ignore_clock_latency -from $core_to_link -to [get_clocks lnk_in_clk]
# crossing into lnk_in_clk, captured by synchronizers or held words
set_false_path -hold -from $core_to_link -to [get_clocks lnk_in_clk]

# ---------------------------------------------------------------------------
# SPI to core crossings
# ---------------------------------------------------------------------------

set spi_to_core [get_cells [list \
  *u_spi_slave.req_toggle* \
  *u_spi_slave.req_write* \
  *u_spi_slave.req_addr* \
  *u_spi_slave.req_wdata*]]

# The request toggle is synchronized in the core, and the request registers
# hold until the core has seen it.
set_max_delay $crossing_max -ignore_clock_latency -from $spi_to_core -to [get_clocks core_clk]
# crossing into core_clk from the SPI request registers
set_false_path -hold -from $spi_to_core -to [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Core to SPI crossings
# ---------------------------------------------------------------------------

set core_to_spi [get_cells [list \
  *u_regs.ack_toggle* \
  *u_regs.ack_rdata*]]

# The answer toggle is synchronized on spi_sclk, and the read word holds
# until the next request.
set_max_delay $crossing_max -ignore_clock_latency -from $core_to_spi -to [get_clocks spi_sclk]
# crossing into spi_sclk from the answer registers
set_false_path -hold -from $core_to_spi -to [get_clocks spi_sclk]
