// ===========================================================================
// gate_probe.sv  Own-run probe: no gated edge while a gate is closed
// ===========================================================================

`timescale 1ns/1ps

module gate_probe (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  import bench_report::*;

  // what the wrapper's ports ask for, taken while clk is low
  logic asked_open = 1'b1;
  int   stray_edges = 0;

  always @(clk or enable or test_enable)
    if (clk === 1'b0)
      asked_open = (enable !== 1'b0) || (test_enable !== 1'b0);

  // A gated edge with both ports low means the gate holds itself open,
  // which changes power and no value, so no port check can see it.
  always @(posedge gated_clk) begin
    if (!asked_open) begin
      stray_edges++;
      if (stray_edges == 1)
        fail($sformatf("clock gate %m passes an edge at %0.1f ns with enable and test enable low", $realtime));
    end
  end

endmodule

bind clock_gate gate_probe u_gate_probe (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
