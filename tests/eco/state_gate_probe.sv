// ===========================================================================
// state_gate_probe.sv  Own-run probe of the clock-stop unit's state gate
// ===========================================================================

`timescale 1ns/1ps

module state_gate_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       stop,
  input logic       clock_on,
  input logic       start_ready,
  input logic [1:0] idle_count,
  input logic       state_clk
);

  import bench_report::*;

  // The state's clock must stay off once the bit has been clear for four
  // cycles outside reset and scan, whatever the state held when it cleared.
  int clear_cycles = 0;
  int quiet_violations = 0;
  int shift_cycles = 0;
  int shift_misses = 0;
  bit state_ticked = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && scan_en === 1'b0 && stop === 1'b0)
      clear_cycles <= clear_cycles + 1;
    else
      clear_cycles <= 0;
  end

  always @(posedge state_clk) begin
    state_ticked = 1'b1;
    if (clear_cycles >= 4 && rst_n === 1'b1 && stop === 1'b0 && scan_en === 1'b0) begin
      quiet_violations++;
      if (quiet_violations == 1)
        fail($sformatf("state clock of the clock-stop unit ticks at %0.1f ns with the bit clear", $realtime));
    end
  end

  // In scan shift the test enable must pass every edge to the state.
  always @(negedge clk) begin
    if (scan_en === 1'b1) begin
      shift_cycles++;
      if (shift_cycles > 1 && !state_ticked) begin
        shift_misses++;
        if (shift_misses == 1)
          fail($sformatf("state clock of the clock-stop unit misses an edge in scan shift at %0.1f ns", $realtime));
      end
    end else begin
      shift_cycles = 0;
    end
    state_ticked = 1'b0;
  end

  // A power-up state with the gate's enable register low and start_ready
  // high must still bring the clock back, since no reset touches either.
  initial begin
    #0.001;
    force out_clock_stop.clock_on = 1'b0;
    force out_clock_stop.start_ready = 1'b1;
    #0.002;
    release out_clock_stop.clock_on;
    release out_clock_stop.start_ready;
  end

endmodule

bind out_clock_stop state_gate_probe u_state_gate_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .stop        (stop),
  .clock_on    (clock_on),
  .start_ready (start_ready),
  .idle_count  (idle_count),
  .state_clk   (state_clk)
);
