// ===========================================================================
// regs.sv  Register map, status counters and SPI request handshake
// ===========================================================================

module regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        por_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [6:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        ctrl_core_rst,
  output logic        ctrl_link_rst,
  output logic        ctrl_out_clk_stop,
  output logic [3:0]  lane_en,
  output logic [23:0] thresh,
  output logic [23:0] geom,
  output logic        cmd_clear,
  output logic        cmd_bist_start,
  input  logic        clearing,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [17:0] bist_result,
  input  logic [3:0]  lane_active,
  input  logic        link_ready,
  input  logic        ev_record,
  input  logic        ev_marker,
  input  logic        ev_clear_drop,
  input  logic        ev_lost_cell,
  input  logic        ev_skipped_marker,
  input  logic        ev_unit_entry,
  input  logic        ev_cell_entry,
  input  logic [2:0]  ev_unmapped,
  output logic        snapshot_request,
  input  logic        snapshot_answer,
  input  logic [3:0][15:0] link_held
);

  // ---------------------------------------------------------------------------
  // Map
  // ---------------------------------------------------------------------------

  localparam logic [6:0]  ADDRESS_ID               = 7'h00;
  localparam logic [6:0]  ADDRESS_CTRL             = 7'h01;
  localparam logic [6:0]  ADDRESS_LANE_EN          = 7'h02;
  localparam logic [6:0]  ADDRESS_CMD              = 7'h03;
  localparam logic [6:0]  ADDRESS_STATUS           = 7'h04;
  localparam logic [6:0]  ADDRESS_BIST_RESULT      = 7'h05;
  localparam logic [6:0]  ADDRESS_THRESH           = 7'h06;
  localparam logic [6:0]  ADDRESS_GEOM             = 7'h07;
  localparam logic [6:0]  ADDRESS_RECORDS          = 7'h08;
  localparam logic [6:0]  ADDRESS_MARKERS          = 7'h09;
  localparam logic [6:0]  ADDRESS_CLEAR_DROPS      = 7'h0A;
  localparam logic [6:0]  ADDRESS_LOST_CELLS       = 7'h0B;
  localparam logic [6:0]  ADDRESS_SKIPPED_MARKERS  = 7'h0C;
  localparam logic [6:0]  ADDRESS_UNIT_ENTRIES     = 7'h0D;
  localparam logic [6:0]  ADDRESS_CELL_ENTRIES     = 7'h0E;
  localparam logic [6:0]  ADDRESS_UNMAPPED         = 7'h0F;
  localparam logic [6:0]  ADDRESS_LINK_MALFORMED   = 7'h10;
  localparam logic [6:0]  ADDRESS_LINK_RESET_DROPS = 7'h11;
  localparam logic [6:0]  ADDRESS_LINK_OVERFLOW    = 7'h12;
  localparam logic [6:0]  ADDRESS_ENTRIES_SENT     = 7'h13;

  localparam logic [31:0] ID_VALUE       = {16'h5A52, 8'h00, 8'(LANES)};
  localparam logic [23:0] THRESH_RESET   = 24'h04_0808;
  localparam logic [3:0]  LANE_EN_MASK   = 4'((1 << LANES) - 1);

  // Two lanes hold 512 SWDs, 384 CSLs and 64 stripes per nibble, so their
  // reset geometry gives each of the 16 banks 32 SWDs, 16 CSLs and 4 stripes.
  localparam logic [23:0] GEOM_RESET     = (LANES == 2) ? 24'h46_2F5D : 24'h55_3F6C;

  // A link counter read gives up on the copy after this many cycles, which
  // keeps the answer ahead of bit 15 of the frame when lnk_in_clk is stopped.
  localparam logic [4:0]  SNAPSHOT_WAIT_LIMIT = 5'd23;

  // ---------------------------------------------------------------------------
  // Request handshake
  // ---------------------------------------------------------------------------

  logic request_sync;
  logic request;
  logic write_strobe;
  logic read_strobe;
  logic read_take;
  logic read_clk;
  logic regs_clk;
  logic regs_demand;
  logic copy_due;
  logic events_in;
  logic events_held;
  logic core_running;

  bit_sync u_request_sync (
    .clk      (clk),
    .rst_n    (por_rst_n),
    .async_in (req_toggle),
    .sync_out (request_sync)
  );

  // one access per toggle, answered by toggling back
  assign request      = request_sync ^ ack_toggle;
  assign write_strobe = request & req_write;
  assign read_strobe  = request & ~req_write;

  // Open while a request, a command pulse or an event is in hand. The gate
  // is placed beside the registers, not on the spine with the root gates.
  assign regs_demand = request | cmd_clear | cmd_bist_start | ~core_running | events_in | events_held | copy_due;

  clock_gate u_demand_gate (
    .clk         (clk),
    .enable      (regs_demand),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  always_ff @(posedge regs_clk or negedge por_rst_n) begin
    if (!por_rst_n)
      ack_toggle <= 1'b0;
    else if (write_strobe | read_take)
      ack_toggle <= request_sync;
  end

  // ---------------------------------------------------------------------------
  // Link counter snapshot
  // ---------------------------------------------------------------------------

  // A read of a link counter first asks the link domain for a copy of all
  // four. The copy is taken into the core when its answer toggle has been
  // synchronized, and reads are answered from the core's copy, so a read
  // that times out returns the last copy whole while a late one lands.
  logic       link_address;
  logic       answer_sync;
  logic       answer_seen;
  logic       copy_clk;
  logic [3:0][15:0] link_copy;
  logic       snapshot_pending;
  logic       snapshot_wait;
  logic       snapshot_timeout;
  logic       snapshot_done;
  logic [4:0] wait_cycles;
  logic       wait_clk;

  bit_sync u_answer_sync (
    .clk      (clk),
    .rst_n    (por_rst_n),
    .async_in (snapshot_answer),
    .sync_out (answer_sync)
  );

  assign link_address     = req_addr[6:2] == ADDRESS_LINK_MALFORMED[6:2];
  assign copy_due         = answer_sync ^ answer_seen;
  assign snapshot_pending = snapshot_request ^ answer_seen;
  assign snapshot_timeout = wait_cycles == SNAPSHOT_WAIT_LIMIT;
  assign snapshot_done    = snapshot_wait & (~snapshot_pending | ~link_ready | snapshot_timeout);
  assign read_take        = read_strobe & (~link_address | snapshot_done);

  // A copy still on its way after a timeout or a link reset serves the next
  // read, so a second request never overtakes it.
  always_ff @(posedge regs_clk or negedge por_rst_n) begin
    if (!por_rst_n)
      snapshot_request <= 1'b0;
    else if (read_strobe & link_address & ~snapshot_wait & ~snapshot_pending & link_ready)
      snapshot_request <= ~snapshot_request;
  end

  always_ff @(posedge regs_clk or negedge por_rst_n) begin
    if (!por_rst_n)
      snapshot_wait <= 1'b0;
    else if (read_take)
      snapshot_wait <= 1'b0;
    else if (read_strobe & link_address)
      snapshot_wait <= 1'b1;
  end

  clock_gate u_copy_gate (
    .clk         (regs_clk),
    .enable      (copy_due),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // the held words are still while the answer crosses
  always_ff @(posedge copy_clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      answer_seen <= 1'b0;
      link_copy   <= '0;
    end else begin
      answer_seen <= answer_sync;
      link_copy   <= link_held;
    end
  end

  clock_gate u_wait_gate (
    .clk         (regs_clk),
    .enable      (snapshot_wait),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk or negedge por_rst_n) begin
    if (!por_rst_n)
      wait_cycles <= 5'd0;
    else if (snapshot_done)
      wait_cycles <= 5'd0;
    else
      wait_cycles <= wait_cycles + 5'd1;
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  // Thresholds and geometry are held as their change from the reset value,
  // so that every gated register resets to zero. A two-state simulation
  // that starts in reset gives a closed gate no edge, and its registers
  // start at zero.
  logic        config_clk;
  logic [23:0] thresh_change;
  logic [23:0] geom_change;

  clock_gate u_config_gate (
    .clk         (regs_clk),
    .enable      (write_strobe),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      ctrl_core_rst     <= 1'b0;
      ctrl_link_rst     <= 1'b0;
      ctrl_out_clk_stop <= 1'b0;
    end else if (req_addr == ADDRESS_CTRL) begin
      ctrl_core_rst     <= req_wdata[0];
      ctrl_link_rst     <= req_wdata[1];
      ctrl_out_clk_stop <= req_wdata[2];
    end
  end

  always_ff @(posedge config_clk or negedge por_rst_n) begin
    if (!por_rst_n)
      lane_en <= '0;
    else if (req_addr == ADDRESS_LANE_EN)
      lane_en <= req_wdata[3:0] & LANE_EN_MASK;
  end

  always_ff @(posedge config_clk or negedge por_rst_n) begin
    if (!por_rst_n)
      thresh_change <= '0;
    else if (req_addr == ADDRESS_THRESH)
      thresh_change <= req_wdata[23:0] ^ THRESH_RESET;
  end

  always_ff @(posedge config_clk or negedge por_rst_n) begin
    if (!por_rst_n)
      geom_change <= '0;
    else if (req_addr == ADDRESS_GEOM)
      geom_change <= req_wdata[23:0] ^ GEOM_RESET;
  end

  assign thresh = thresh_change ^ THRESH_RESET;
  assign geom   = geom_change ^ GEOM_RESET;

  // command pulses, one core cycle
  always_ff @(posedge regs_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_clear      <= 1'b0;
      cmd_bist_start <= 1'b0;
    end else begin
      cmd_clear      <= write_strobe & (req_addr == ADDRESS_CMD) & req_wdata[0];
      cmd_bist_start <= write_strobe & (req_addr == ADDRESS_CMD) & req_wdata[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Core counters
  // ---------------------------------------------------------------------------

  logic        marker_event;
  logic        clear_drop_event;
  logic        lost_cell_event;
  logic        skipped_marker_event;
  logic        unit_entry_event;
  logic        cell_entry_event;
  logic [2:0]  unmapped_events;
  logic [31:0] records;
  logic [15:0] markers;
  logic [15:0] clear_drops;
  logic [15:0] lost_cells;
  logic [15:0] skipped_markers;
  logic [15:0] unit_entries;
  logic [15:0] cell_entries;
  logic [15:0] unmapped;
  logic [16:0] unmapped_sum;
  logic        records_clk;
  logic        records_high_clk;
  logic        markers_clk;
  logic        unit_entries_clk;
  logic        cell_entries_clk;
  logic        clear_drops_clk;
  logic        lost_cells_clk;
  logic        skipped_markers_clk;
  logic        unmapped_clk;
  logic        clear_drop_step;
  logic        lost_cell_step;
  logic        skipped_marker_step;

  // RECORDS counts on gates of its own, so a record does not open the
  // registers' demand gate.
  assign events_in   = ev_marker | ev_clear_drop | ev_lost_cell | ev_skipped_marker
                     | ev_unit_entry | ev_cell_entry | (ev_unmapped != 3'd0);
  assign events_held = marker_event | clear_drop_event | lost_cell_event
                     | skipped_marker_event | unit_entry_event | cell_entry_event | (unmapped_events != 3'd0);

  // events registered first, so each count has a whole cycle
  always_ff @(posedge regs_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      marker_event         <= 1'b0;
      clear_drop_event     <= 1'b0;
      lost_cell_event      <= 1'b0;
      skipped_marker_event <= 1'b0;
      unit_entry_event     <= 1'b0;
      cell_entry_event     <= 1'b0;
      unmapped_events      <= 3'd0;
    end else begin
      marker_event         <= ev_marker;
      clear_drop_event     <= ev_clear_drop;
      lost_cell_event      <= ev_lost_cell;
      skipped_marker_event <= ev_skipped_marker;
      unit_entry_event     <= ev_unit_entry;
      cell_entry_event     <= ev_cell_entry;
      unmapped_events      <= ev_unmapped;
    end
  end

  // A four-bit prescaler counts each record on its own gate from the core
  // clock, and the upper 28 bits step on its carry at the same edge, so a
  // read never sees one part ahead of the other. Counting there, rather than
  // behind the registers' demand gate, keeps that gate closed for records,
  // which arrive at the full record rate in every workload.
  logic [3:0]  records_low;
  logic [27:0] records_high;
  logic        records_carry;

  assign records_carry = ev_record & (records_low == 4'hF);

  clock_gate u_records_gate (
    .clk         (clk),
    .enable      (ev_record),
    .test_enable (scan_en),
    .gated_clk   (records_clk)
  );

  always_ff @(posedge records_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      records_low <= '0;
    else
      records_low <= records_low + 4'd1;
  end

  clock_gate u_records_high_gate (
    .clk         (clk),
    .enable      (records_carry),
    .test_enable (scan_en),
    .gated_clk   (records_high_clk)
  );

  always_ff @(posedge records_high_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      records_high <= '0;
    else
      records_high <= records_high + 28'd1;
  end

  assign records = {records_high, records_low};

  clock_gate u_markers_gate (
    .clk         (regs_clk),
    .enable      (marker_event),
    .test_enable (scan_en),
    .gated_clk   (markers_clk)
  );

  always_ff @(posedge markers_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      markers <= '0;
    else
      markers <= markers + 16'd1;
  end

  clock_gate u_unit_entries_gate (
    .clk         (regs_clk),
    .enable      (unit_entry_event),
    .test_enable (scan_en),
    .gated_clk   (unit_entries_clk)
  );

  always_ff @(posedge unit_entries_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      unit_entries <= '0;
    else
      unit_entries <= unit_entries + 16'd1;
  end

  clock_gate u_cell_entries_gate (
    .clk         (regs_clk),
    .enable      (cell_entry_event),
    .test_enable (scan_en),
    .gated_clk   (cell_entries_clk)
  );

  always_ff @(posedge cell_entries_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      cell_entries <= '0;
    else
      cell_entries <= cell_entries + 16'd1;
  end

  // saturating
  assign clear_drop_step     = clear_drop_event & (clear_drops != 16'hFFFF);
  assign lost_cell_step      = lost_cell_event & (lost_cells != 16'hFFFF);
  assign skipped_marker_step = skipped_marker_event & (skipped_markers != 16'hFFFF);

  clock_gate u_clear_drops_gate (
    .clk         (regs_clk),
    .enable      (clear_drop_step),
    .test_enable (scan_en),
    .gated_clk   (clear_drops_clk)
  );

  always_ff @(posedge clear_drops_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      clear_drops <= '0;
    else
      clear_drops <= clear_drops + 16'd1;
  end

  clock_gate u_lost_cells_gate (
    .clk         (regs_clk),
    .enable      (lost_cell_step),
    .test_enable (scan_en),
    .gated_clk   (lost_cells_clk)
  );

  always_ff @(posedge lost_cells_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      lost_cells <= '0;
    else
      lost_cells <= lost_cells + 16'd1;
  end

  clock_gate u_skipped_markers_gate (
    .clk         (regs_clk),
    .enable      (skipped_marker_step),
    .test_enable (scan_en),
    .gated_clk   (skipped_markers_clk)
  );

  always_ff @(posedge skipped_markers_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      skipped_markers <= '0;
    else
      skipped_markers <= skipped_markers + 16'd1;
  end

  // up to four unmapped nibble records a cycle
  assign unmapped_sum = {1'b0, unmapped} + {14'd0, unmapped_events};

  clock_gate u_unmapped_gate (
    .clk         (regs_clk),
    .enable      (unmapped_events != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (unmapped_clk)
  );

  always_ff @(posedge unmapped_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      unmapped <= '0;
    else
      unmapped <= unmapped_sum[16] ? 16'hFFFF : unmapped_sum[15:0];
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic        core_ready;
  logic [31:0] status;
  logic [31:0] read_value;
  logic [3:0][15:0] link_word;

  // the link counters read 0 while the link domain is in reset
  assign link_word = link_ready ? link_copy : '0;

  // core reset seen through a register rather than read as data
  always_ff @(posedge regs_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_running <= 1'b0;
    else
      core_running <= 1'b1;
  end

  assign core_ready = core_running & ~clearing & ~bist_busy;
  assign status     = {20'd0, lane_active, 2'd0, link_ready, |bist_result, bist_done, bist_busy, clearing, core_ready};

  always_comb begin
    case (req_addr)
      ADDRESS_ID:               read_value = ID_VALUE;
      ADDRESS_CTRL:             read_value = {29'd0, ctrl_out_clk_stop, ctrl_link_rst, ctrl_core_rst};
      ADDRESS_LANE_EN:          read_value = {28'd0, lane_en};
      ADDRESS_STATUS:           read_value = status;
      ADDRESS_BIST_RESULT:      read_value = {14'd0, bist_result};
      ADDRESS_THRESH:           read_value = {8'd0, thresh};
      ADDRESS_GEOM:             read_value = {8'd0, geom};
      ADDRESS_RECORDS:          read_value = records;
      ADDRESS_MARKERS:          read_value = {16'd0, markers};
      ADDRESS_CLEAR_DROPS:      read_value = {16'd0, clear_drops};
      ADDRESS_LOST_CELLS:       read_value = {16'd0, lost_cells};
      ADDRESS_SKIPPED_MARKERS:  read_value = {16'd0, skipped_markers};
      ADDRESS_UNIT_ENTRIES:     read_value = {16'd0, unit_entries};
      ADDRESS_CELL_ENTRIES:     read_value = {16'd0, cell_entries};
      ADDRESS_UNMAPPED:         read_value = {16'd0, unmapped};
      ADDRESS_LINK_MALFORMED:   read_value = {16'd0, link_word[0]};
      ADDRESS_LINK_RESET_DROPS: read_value = {16'd0, link_word[1]};
      ADDRESS_LINK_OVERFLOW:    read_value = {16'd0, link_word[2]};
      ADDRESS_ENTRIES_SENT:     read_value = {16'd0, link_word[3]};
      default:                  read_value = 32'd0;
    endcase
  end

  // held until the next read
  clock_gate u_read_gate (
    .clk         (regs_clk),
    .enable      (read_take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge por_rst_n) begin
    if (!por_rst_n)
      ack_rdata <= '0;
    else
      ack_rdata <= read_value;
  end

endmodule
