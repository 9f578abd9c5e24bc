// ===========================================================================
// bench_probes.sv  Latency and register-gate probes for RTL runs
// ===========================================================================

`timescale 1ns/1ps

// ---------------------------------------------------------------------------
// Lane entry to list write
// ---------------------------------------------------------------------------

// Latency counts core_clk edges from the edge that loads a nibble record
// into its lane's input register to the edge at which the list memory takes
// its entry. Each lane is in order, so a decision belongs to the oldest
// nibble record in its lane, and each written entry to the oldest one
// waiting for its list. Entries lost to a full cell list, or discarded by
// BIST or a core reset, are set aside.
module latency_probe (
  input logic        clk,
  input logic        rst_n,
  input logic [2:0]  flush,
  input logic [3:0]  lane_in,
  input logic [3:0]  lane_out,
  input logic [11:0] fold,
  input logic [39:0] swd,
  input logic [39:0] csl,
  input logic [27:0] stripe,
  input logic [15:0] residual,
  input logic [15:0] bank,
  input logic        desc_valid,
  input logic        desc_marker,
  input logic [31:0] desc_payload,
  input logic        unit_write,
  input logic [63:0] unit_data,
  input logic        cell_write,
  input logic [63:0] cell_data,
  input logic        cell_lost
);

  import bench_report::*;

  longint      edge_count = 0;
  longint      entered      [4][$];
  longint      unit_entered [4][$];
  logic [63:0] unit_waiting [4][$];
  longint      cell_entered [$];
  logic [63:0] cell_waiting [$];

  initial latency_probed = 1'b1;

  function automatic void measure(input string list, input longint first_edge, input logic [63:0] want,
                                  input logic [63:0] got);
    int cycles;
    if (got !== want)
      fail($sformatf("latency probe: %s entry 0x%016h written where 0x%016h was waiting", list, got, want));
    cycles = int'(edge_count - first_edge + 1);
    latency_measured++;
    if (cycles > latency_max)
      latency_max = cycles;
    if (cycles > LATENCY_LIMIT)
      fail($sformatf("%s entry 0x%016h written %0d core cycles after its lane entry", list, got, cycles));
  endfunction

  // an entry still waiting now is written one edge later at the earliest
  function automatic void check_age(input string what, input longint first_edge);
    if (edge_count - first_edge + 2 > LATENCY_LIMIT)
      fail($sformatf("%s not written within %0d core cycles of its lane entry", what, LATENCY_LIMIT));
  endfunction

  function automatic void drop_all(input bit set_aside);
    for (int lane = 0; lane < 4; lane++) begin
      if (set_aside)
        latency_set_aside += unit_waiting[lane].size();
      entered[lane].delete();
      unit_entered[lane].delete();
      unit_waiting[lane].delete();
    end
    if (set_aside)
      latency_set_aside += cell_waiting.size();
    cell_entered.delete();
    cell_waiting.delete();
  endfunction

  always @(posedge clk) begin
    longint      first_edge;
    longint      cell_first;
    logic [15:0] cell_mask;
    logic [1:0]  nibble;

    edge_count++;
    if (!rst_n) begin
      drop_all(1'b0);
    end else if (flush != 3'd0) begin
      drop_all(1'b1);
    end else begin

      // writes of the cycle that ends here
      if (unit_write) begin
        nibble = unit_data[61:60];
        if (unit_waiting[nibble].size() == 0)
          fail($sformatf("latency probe: unit entry 0x%016h written with none waiting", unit_data));
        measure("unit", unit_entered[nibble].pop_front(), unit_waiting[nibble].pop_front(), unit_data);
      end
      if (cell_write) begin
        if (cell_waiting.size() == 0)
          fail($sformatf("latency probe: cell entry 0x%016h written with none waiting", cell_data));
        measure("cell", cell_entered.pop_front(), cell_waiting.pop_front(), cell_data);
      end
      if (cell_lost) begin
        if (cell_waiting.size() == 0)
          fail("latency probe: a cell entry was lost with none waiting");
        void'(cell_entered.pop_front());
        void'(cell_waiting.pop_front());
        latency_set_aside++;
      end

      // decisions, which reach the merger with the record's descriptor
      cell_first = -1;
      cell_mask  = '0;
      for (int lane = 0; lane < 4; lane++)
        if (lane_out[lane]) begin
          if (entered[lane].size() == 0)
            fail($sformatf("latency probe: lane %0d gave a decision with no nibble record in it", lane));
          first_edge = entered[lane].pop_front();
          if (fold[3*lane +: 3] != 3'd0) begin
            unit_entered[lane].push_back(first_edge);
            unit_waiting[lane].push_back({2'b01, 2'(lane), fold[3*lane +: 3], swd[10*lane +: 10], csl[10*lane +: 10],
                                          stripe[7*lane +: 7], bank[4*lane +: 4], 26'd0});
          end
          if (residual[4*lane +: 4] != 4'd0) begin
            cell_mask[4*lane +: 4] = residual[4*lane +: 4];
            if (cell_first < 0 || first_edge < cell_first)
              cell_first = first_edge;
          end
        end
      if (desc_valid && !desc_marker && cell_mask != 16'd0) begin
        cell_entered.push_back(cell_first);
        cell_waiting.push_back({2'b10, desc_payload, 14'd0, cell_mask});
      end

      // nibble records entering their lanes
      for (int lane = 0; lane < 4; lane++)
        if (lane_in[lane])
          entered[lane].push_back(edge_count);

      // oldest of each queue
      for (int lane = 0; lane < 4; lane++) begin
        if (entered[lane].size() > 0)
          check_age($sformatf("a nibble record of lane %0d", lane), entered[lane][0]);
        if (unit_waiting[lane].size() > 0)
          check_age($sformatf("unit entry 0x%016h", unit_waiting[lane][0]), unit_entered[lane][0]);
      end
      if (cell_waiting.size() > 0)
        check_age($sformatf("cell entry 0x%016h", cell_waiting[0]), cell_entered[0]);
    end
  end

endmodule

bind zuera_core latency_probe u_latency_probe (
  .clk          (core_clk),
  .rst_n        (core_rst_n),
  .flush        (bist_flush),
  .lane_in      (in_valid),
  .lane_out     (out_valid),
  .fold         (out_fold),
  .swd          (out_swd),
  .csl          (out_csl),
  .stripe       (out_stripe),
  .residual     (out_residual),
  .bank         (out_bank),
  .desc_valid   (desc_valid),
  .desc_marker  (desc_marker),
  .desc_payload (desc_payload),
  .unit_write   (u_list_store.u_list_unit.memory_enable & u_list_store.u_list_unit.write_enable),
  .unit_data    (u_list_store.u_list_unit.write_data),
  .cell_write   (u_list_store.u_list_cell.memory_enable & u_list_store.u_list_cell.write_enable),
  .cell_data    (u_list_store.u_list_cell.write_data),
  .cell_lost    (ev_lost_cell)
);

// ---------------------------------------------------------------------------
// Register root gate
// ---------------------------------------------------------------------------

// The gate must stay closed unless a request, a command pulse, the first
// cycle after a core reset or an event of this or the previous cycle needs
// the registers. A gate held open changes power and no value, so only this
// assertion sees it.
module register_gate_probe (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic request,
  input logic command,
  input logic running,
  input logic events
);

  import bench_report::*;

  assert_register_gate_closed : assert property (
    @(posedge clk) disable iff (!rst_n)
      enable |-> request || command || !running || events || $past(events))
    else fail("register root gate open with no request, command or event");

endmodule

bind regs register_gate_probe u_register_gate_probe (
  .clk     (clk),
  .rst_n   (core_rst_n),
  .enable  (regs_demand),
  .request (request),
  .command (cmd_clear | cmd_bist_start),
  .running (core_running),
  .events  (events_in)
);
