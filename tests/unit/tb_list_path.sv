// ===========================================================================
// tb_list_path.sv  Merger, lists and streamer step order
// ===========================================================================

`timescale 1ns / 1ps

module tb_list_path;

  localparam int LANES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic                desc_valid = 1'b0;
  logic                desc_marker = 1'b0;
  logic [31:0]         desc_payload = '0;
  logic [LANES-1:0]    lane_valid = '0;
  logic [LANES-1:0]    lane_unmapped = '0;
  logic [3*LANES-1:0]  lane_fold = '0;
  logic [10*LANES-1:0] lane_swd = '0;
  logic [10*LANES-1:0] lane_csl = '0;
  logic [7*LANES-1:0]  lane_stripe = '0;
  logic [4*LANES-1:0]  lane_residual = '0;
  logic [4*LANES-1:0]  lane_bank = '0;
  logic                fifo_full = 1'b0;
  logic                fifo_in_reset = 1'b0;

  logic        list_clk;
  logic        merger_busy;
  logic        list_busy;
  logic        unit_room;
  logic        unit_write;
  logic [63:0] unit_data;
  logic        cell_write;
  logic [63:0] cell_data;
  logic        marker_write;
  logic [15:0] marker_tag;
  logic [15:0] marker_lost;
  logic [7:0]  marker_skipped;
  logic [8:0]  unit_count;
  logic        cell_full;
  logic        marker_full;
  logic        unit_read;
  logic        cell_read;
  logic        marker_pop;
  logic        unit_grant;
  logic        cell_grant;
  logic        unit_ready;
  logic        cell_ready;
  logic        marker_ready;
  logic [63:0] unit_entry;
  logic [63:0] cell_entry;
  logic [63:0] marker_entry;
  logic        fifo_push;
  logic [63:0] fifo_data;
  logic        ev_unit_entry;
  logic        ev_cell_entry;
  logic        ev_lost_cell;
  logic        ev_skipped_marker;
  logic [2:0]  ev_unmapped;
  logic [1:0]  list_bist_fail;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (merger_busy | list_busy),
    .test_enable (1'b0),
    .gated_clk   (list_clk)
  );

  merger #(.LANES(LANES)) u_merger (
    .clk (list_clk), .rst_n (rst_n), .scan_en (1'b0), .flush (1'b0),
    .desc_valid (desc_valid), .desc_marker (desc_marker), .desc_payload (desc_payload),
    .lane_valid (lane_valid), .lane_unmapped (lane_unmapped), .lane_fold (lane_fold),
    .lane_swd (lane_swd), .lane_csl (lane_csl), .lane_stripe (lane_stripe),
    .lane_residual (lane_residual), .lane_bank (lane_bank),
    .unit_room (unit_room),
    .unit_write (unit_write), .unit_data (unit_data), .cell_write (cell_write), .cell_data (cell_data),
    .marker_write (marker_write), .marker_tag (marker_tag), .marker_lost (marker_lost),
    .marker_skipped (marker_skipped), .unit_count (unit_count), .cell_full (cell_full),
    .marker_full (marker_full), .busy (merger_busy),
    .ev_unit_entry (ev_unit_entry), .ev_cell_entry (ev_cell_entry), .ev_lost_cell (ev_lost_cell),
    .ev_skipped_marker (ev_skipped_marker), .ev_unmapped (ev_unmapped)
  );

  list_store u_list_store (
    .clk (list_clk), .rst_n (rst_n), .scan_en (1'b0), .flush (1'b0),
    .unit_write (unit_write), .unit_data (unit_data), .cell_write (cell_write), .cell_data (cell_data),
    .marker_write (marker_write), .marker_tag (marker_tag), .marker_lost (marker_lost),
    .marker_skipped (marker_skipped), .unit_count (unit_count), .cell_full (cell_full),
    .marker_full (marker_full), .unit_read (unit_read), .cell_read (cell_read), .marker_pop (marker_pop),
    .unit_grant (unit_grant), .cell_grant (cell_grant), .unit_ready (unit_ready), .cell_ready (cell_ready),
    .marker_ready (marker_ready), .unit_entry (unit_entry), .cell_entry (cell_entry),
    .marker_entry (marker_entry), .busy (list_busy),
    .list_bist_sel (1'b0), .list_bist_write (1'b0), .list_bist_read (1'b0), .list_bist_addr (8'd0),
    .list_bist_data (1'b0), .list_bist_check (1'b0), .list_bist_expect (1'b0),
    .list_bist_fail (list_bist_fail)
  );

  streamer u_streamer (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .flush (1'b0),
    .unit_ready (unit_ready), .cell_ready (cell_ready), .marker_ready (marker_ready),
    .unit_grant (unit_grant), .cell_grant (cell_grant), .unit_entry (unit_entry),
    .cell_entry (cell_entry), .marker_entry (marker_entry), .unit_read (unit_read),
    .cell_read (cell_read), .marker_pop (marker_pop), .fifo_push (fifo_push), .fifo_data (fifo_data),
    .fifo_full (fifo_full), .fifo_in_reset (fifo_in_reset)
  );

  // ---------------------------------------------------------------------------
  // Expected steps
  // ---------------------------------------------------------------------------

  typedef logic [63:0] entry_q [$];

  entry_q      step_units [$];
  entry_q      step_cells [$];
  logic [15:0] step_tags [$];
  entry_q      open_units;
  entry_q      open_cells;
  int          errors = 0;
  int          received_markers = 0;
  int          total_lost = 0;
  int          total_skipped = 0;
  int          event_lost = 0;
  int          event_skipped = 0;
  int          event_units = 0;
  int          event_cells = 0;
  int          sent_units = 0;
  int          received_entries = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %0t %s", $time, text);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic send_fail(input int fold_percent, input int gap);
    logic [3:0]  bank;
    logic [17:0] row;
    logic [9:0]  col;
    logic [15:0] mask;
    bank = 4'($urandom);
    row  = 18'($urandom);
    col  = 10'($urandom);
    mask = 16'd0;
    @(negedge clk);
    desc_valid   = 1'b1;
    desc_marker  = 1'b0;
    desc_payload = {bank, row, col};
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] fold;
      logic [3:0] residual;
      logic [9:0] swd;
      logic [9:0] csl;
      logic [6:0] stripe;
      lane_valid[lane] = ($urandom % 100) < 70;
      fold     = 3'd0;
      residual = 4'($urandom);
      if (unit_room && ($urandom % 100) < fold_percent) begin
        fold     = 3'($urandom % 7 + 1);
        residual = 4'd0;
      end
      swd    = 10'($urandom);
      csl    = 10'($urandom);
      stripe = 7'($urandom);
      lane_fold[3*lane +: 3]      = fold;
      lane_residual[4*lane +: 4]  = residual;
      lane_swd[10*lane +: 10]     = swd;
      lane_csl[10*lane +: 10]     = csl;
      lane_stripe[7*lane +: 7]    = stripe;
      lane_bank[4*lane +: 4]      = bank;
      lane_unmapped[lane]         = 1'b0;
      if (lane_valid[lane]) begin
        mask[4*lane +: 4] = residual;
        if (fold != 3'd0) begin
          open_units.push_back({2'b01, 2'(lane), fold, swd, csl, stripe, bank, 26'd0});
          sent_units++;
        end
      end
    end
    if (mask != 16'd0)
      open_cells.push_back({2'b10, bank, row, col, 14'd0, mask});
    @(negedge clk);
    desc_valid = 1'b0;
    lane_valid = '0;
    repeat (2 + ($urandom % gap)) @(negedge clk);
  endtask

  task automatic send_marker(input logic [15:0] tag, input int gap);
    @(negedge clk);
    desc_valid   = 1'b1;
    desc_marker  = 1'b1;
    desc_payload = {16'd0, tag};
    step_units.push_back(open_units);
    step_cells.push_back(open_cells);
    step_tags.push_back(tag);
    open_units = {};
    open_cells = {};
    @(negedge clk);
    desc_valid  = 1'b0;
    desc_marker = 1'b0;
    repeat (2 + ($urandom % gap)) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Output check, step by step
  // ---------------------------------------------------------------------------

  entry_q got_units;
  entry_q got_cells;

  task automatic close_step(input logic [63:0] marker);
    entry_q      want_units;
    entry_q      want_cells;
    int          skipped;
    int          lost;
    int          position;
    logic [15:0] tag;
    skipped = int'(marker[55:48]);
    lost    = int'(marker[47:32]);
    tag     = marker[15:0];
    total_lost    += lost;
    total_skipped += skipped;
    if (marker[61:56] != 6'd0 || marker[31:16] != 16'd0)
      fail("marker reserved bits");
    // skipped markers join their steps to the next one
    for (int step = 0; step <= skipped; step++) begin
      if (step_tags.size() == 0) begin
        fail("marker without a step");
        return;
      end
      want_units = {want_units, step_units.pop_front()};
      want_cells = {want_cells, step_cells.pop_front()};
      if (step == skipped && step_tags[0] != tag)
        fail($sformatf("marker tag %h, expected %h", tag, step_tags[0]));
      void'(step_tags.pop_front());
    end
    if (got_units != want_units)
      fail($sformatf("step %h: %0d unit entries, expected %0d or different", tag, got_units.size(), want_units.size()));
    position = 0;
    foreach (got_cells[index]) begin
      while (position < want_cells.size() && want_cells[position] != got_cells[index])
        position++;
      if (position == want_cells.size())
        fail($sformatf("step %h: cell entry %h out of order or unknown", tag, got_cells[index]));
      position++;
    end
    if (got_cells.size() + lost != want_cells.size())
      fail($sformatf("step %h: %0d cells + %0d lost, expected %0d", tag, got_cells.size(), lost, want_cells.size()));
    got_units = {};
    got_cells = {};
    received_markers++;
  endtask

  always @(posedge clk) begin
    if (fifo_push) begin
      received_entries++;
      if (fifo_full || fifo_in_reset)
        fail("push into a full or resetting FIFO");
      case (fifo_data[63:62])
        2'b01:   got_units.push_back(fifo_data);
        2'b10:   got_cells.push_back(fifo_data);
        2'b11:   close_step(fifo_data);
        default: fail("entry kind 0");
      endcase
    end
    if (rst_n) begin
      event_lost    += int'(ev_lost_cell);
      event_skipped += int'(ev_skipped_marker);
      event_units   += int'(ev_unit_entry);
      event_cells   += int'(ev_cell_entry);
      if (unit_room != ($past(unit_count) <= 9'd224) && !$isunknown(unit_count))
        fail("unit room flag");
    end
  end

  // ---------------------------------------------------------------------------
  // Output link pressure
  // ---------------------------------------------------------------------------

  logic random_pressure = 1'b1;
  logic blocked = 1'b0;

  always @(negedge clk) begin
    if (blocked) begin
      fifo_full     <= 1'b1;
      fifo_in_reset <= 1'b0;
    end else if (random_pressure) begin
      fifo_full     <= ($urandom % 100) < 40;
      fifo_in_reset <= ($urandom % 100) < 3;
    end else begin
      fifo_full     <= 1'b0;
      fifo_in_reset <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int tag = 0;

  initial begin
    void'($urandom(7));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // steps with light traffic
    for (int record = 0; record < 400; record++) begin
      if (($urandom % 100) < 8)
        send_marker(16'(tag++), 30);
      else
        send_fail(25, 30);
    end
    send_marker(16'(tag++), 1);
    repeat (3000) @(negedge clk);
    if (received_markers != tag)
      fail($sformatf("light traffic: %0d markers out of %0d", received_markers, tag));
    if (total_lost != 0)
      fail("light traffic lost cell entries");

    // blocked link: the cell list overflows and markers are skipped
    blocked = 1'b1;
    for (int record = 0; record < 600; record++) begin
      if (record % 50 == 49)
        send_marker(16'(tag++), 3);
      else
        send_fail(2, 3);
    end
    blocked = 1'b0;
    random_pressure = 1'b0;
    repeat (4000) @(negedge clk);
    send_marker(16'(tag++), 1);
    repeat (6000) @(negedge clk);

    if (step_tags.size() != 0)
      fail($sformatf("%0d steps never closed", step_tags.size()));
    if (total_lost == 0 || total_skipped == 0)
      fail("overflow not reached");
    if (total_lost != event_lost || total_skipped != event_skipped)
      fail("event counts differ from marker counts");
    if (event_units != sent_units)
      fail("unit entry events");
    $display("list path: %0d entries, %0d markers, %0d lost, %0d skipped, %0d units",
             received_entries, received_markers, total_lost, total_skipped, sent_units);
    if (errors == 0)
      $display("PASS tb_list_path");
    else
      $display("FAIL tb_list_path with %0d errors", errors);
    $finish;
  end

endmodule
