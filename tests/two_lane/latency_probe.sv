// ===========================================================================
// latency_probe.sv  Lane entry to list write at two lanes
// ===========================================================================

`timescale 1ns/1ps

// Latency counts core_clk edges from the edge that loads a nibble record
// into its lane's input register to the edge at which the list memory takes
// its entry, as on the four-lane chip. Each lane takes the even nibble of a
// record and, two cycles later, the odd one, so a decision belongs to the
// oldest nibble record in its lane. A cell entry collects the even nibbles
// with the descriptor and the odd nibbles two edges later. Entries lost to a
// full cell list, or discarded by BIST or a core reset, are set aside.
module two_lane_latency_probe (
  input logic        clk,
  input logic        rst_n,
  input logic [2:0]  flush,
  input logic [1:0]  lane_in,
  input logic [3:0]  in_nibble,
  input logic [1:0]  lane_out,
  input logic [3:0]  out_nibble,
  input logic [5:0]  fold,
  input logic [19:0] swd,
  input logic [19:0] csl,
  input logic [13:0] stripe,
  input logic [7:0]  residual,
  input logic [7:0]  bank,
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

  localparam int ODD_DELAY = 2;

  longint      edge_count = 0;
  longint      entered        [2][$];
  logic [1:0]  entered_nibble [2][$];
  longint      unit_entered   [4][$];
  logic [63:0] unit_waiting   [4][$];
  longint      cell_entered   [$];
  logic [63:0] cell_waiting   [$];

  // cell entry being collected
  bit          open_record;
  int          open_age;
  longint      open_first;
  logic [15:0] open_mask;
  logic [31:0] open_payload;

  // figures by list and nibble
  int unit_count   [4] = '{default: 0};
  int unit_longest [4] = '{default: 0};
  int cell_count       = 0;
  int cell_longest     = 0;

  initial latency_probed = 1'b1;

  final begin
    $display("latency probe: %0d entries, longest %0d core cycles (limit %0d), %0d set aside",
             latency_measured, latency_max, LATENCY_LIMIT, latency_set_aside);
    for (int nibble = 0; nibble < 4; nibble++)
      $display("latency probe: nibble %0d unit entries %0d, longest %0d core cycles",
               nibble, unit_count[nibble], unit_longest[nibble]);
    $display("latency probe: cell entries %0d, longest %0d core cycles", cell_count, cell_longest);
  end

  function automatic int measure(input string list, input longint first_edge, input logic [63:0] want,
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
    return cycles;
  endfunction

  // an entry still waiting now is written one edge later at the earliest
  function automatic void check_age(input string what, input longint first_edge);
    if (edge_count - first_edge + 2 > LATENCY_LIMIT)
      fail($sformatf("%s not written within %0d core cycles of its lane entry", what, LATENCY_LIMIT));
  endfunction

  function automatic void drop_all(input bit set_aside);
    for (int lane = 0; lane < 2; lane++) begin
      entered[lane].delete();
      entered_nibble[lane].delete();
    end
    for (int nibble = 0; nibble < 4; nibble++) begin
      if (set_aside)
        latency_set_aside += unit_waiting[nibble].size();
      unit_entered[nibble].delete();
      unit_waiting[nibble].delete();
    end
    if (set_aside)
      latency_set_aside += cell_waiting.size() + int'(open_record && open_mask != 16'd0);
    cell_entered.delete();
    cell_waiting.delete();
    open_record = 1'b0;
  endfunction

  always @(posedge clk) begin
    longint     first_edge;
    logic [1:0] nibble;
    int         cycles;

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
        cycles = measure("unit", unit_entered[nibble].pop_front(), unit_waiting[nibble].pop_front(), unit_data);
        unit_count[nibble]++;
        if (cycles > unit_longest[nibble])
          unit_longest[nibble] = cycles;
      end
      if (cell_write) begin
        if (cell_waiting.size() == 0)
          fail($sformatf("latency probe: cell entry 0x%016h written with none waiting", cell_data));
        cycles = measure("cell", cell_entered.pop_front(), cell_waiting.pop_front(), cell_data);
        cell_count++;
        if (cycles > cell_longest)
          cell_longest = cycles;
      end
      if (cell_lost) begin
        if (cell_waiting.size() == 0)
          fail("latency probe: a cell entry was lost with none waiting");
        void'(cell_entered.pop_front());
        void'(cell_waiting.pop_front());
        latency_set_aside++;
      end

      // descriptor, which comes with the even nibbles' decisions
      if (open_record)
        open_age++;
      if (desc_valid && !desc_marker) begin
        if (open_record)
          fail("latency probe: a descriptor arrived while the last record's odd nibbles were due");
        open_record  = 1'b1;
        open_age     = 0;
        open_first   = -1;
        open_mask    = '0;
        open_payload = desc_payload;
      end

      // decisions
      for (int lane = 0; lane < 2; lane++)
        if (lane_out[lane]) begin
          if (entered[lane].size() == 0)
            fail($sformatf("latency probe: lane %0d gave a decision with no nibble record in it", lane));
          first_edge = entered[lane].pop_front();
          nibble     = entered_nibble[lane].pop_front();
          if (out_nibble[2*lane +: 2] != nibble)
            fail($sformatf("latency probe: lane %0d gave nibble %0d where nibble %0d was waiting",
                           lane, out_nibble[2*lane +: 2], nibble));
          if (!open_record || open_age != (nibble[0] ? ODD_DELAY : 0))
            fail($sformatf("latency probe: nibble %0d decision of lane %0d out of step with its descriptor",
                           nibble, lane));
          if (fold[3*lane +: 3] != 3'd0) begin
            unit_entered[nibble].push_back(first_edge);
            unit_waiting[nibble].push_back({2'b01, nibble, fold[3*lane +: 3], swd[10*lane +: 10],
                                            csl[10*lane +: 10], stripe[7*lane +: 7], bank[4*lane +: 4], 26'd0});
          end
          if (residual[4*lane +: 4] != 4'd0) begin
            open_mask[4*nibble +: 4] = residual[4*lane +: 4];
            if (open_first < 0 || first_edge < open_first)
              open_first = first_edge;
          end
        end

      // record complete once its odd nibbles are in
      if (open_record && open_age == ODD_DELAY) begin
        if (open_mask != 16'd0) begin
          cell_entered.push_back(open_first);
          cell_waiting.push_back({2'b10, open_payload, 14'd0, open_mask});
        end
        open_record = 1'b0;
      end

      // nibble records entering their lanes
      for (int lane = 0; lane < 2; lane++)
        if (lane_in[lane]) begin
          entered[lane].push_back(edge_count);
          entered_nibble[lane].push_back(in_nibble[2*lane +: 2]);
        end

      // oldest of each queue
      for (int lane = 0; lane < 2; lane++)
        if (entered[lane].size() > 0)
          check_age($sformatf("nibble %0d record of lane %0d", entered_nibble[lane][0], lane), entered[lane][0]);
      for (int index = 0; index < 4; index++)
        if (unit_waiting[index].size() > 0)
          check_age($sformatf("unit entry 0x%016h", unit_waiting[index][0]), unit_entered[index][0]);
      if (cell_waiting.size() > 0)
        check_age($sformatf("cell entry 0x%016h", cell_waiting[0]), cell_entered[0]);
      if (open_record && open_first >= 0)
        check_age("cell entry being collected", open_first);
    end
  end

endmodule

bind zuera_core two_lane_latency_probe u_two_lane_latency_probe (
  .clk          (core_clk),
  .rst_n        (core_rst_n),
  .flush        (bist_flush),
  .lane_in      (in_valid),
  .in_nibble    (in_nibble),
  .lane_out     (out_valid),
  .out_nibble   ({g_lane[1].out_nibble, g_lane[0].out_nibble}),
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
