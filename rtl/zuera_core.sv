// ===========================================================================
// zuera_core.sv  Core of the redundancy-analysis fault folder
// ===========================================================================

module zuera_core #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        lnk_in_clk,
  input  logic        spi_sclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        lnk_in_valid,
  input  logic        lnk_in_sop,
  input  logic [15:0] lnk_in_data,
  output logic        lnk_out_clk,
  output logic        lnk_out_valid,
  output logic        lnk_out_sop,
  output logic [7:0]  lnk_out_data,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // scan chains are stitched after placement
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic lnk_clk;
  logic spi_clk;

  clock_mux u_lnk_clock_mux (
    .func_clk    (lnk_in_clk),
    .test_clk    (core_clk),
    .select_test (test_mode),
    .scan_en     (scan_en),
    .clk         (lnk_clk)
  );

  clock_mux u_spi_clock_mux (
    .func_clk    (spi_sclk),
    .test_clk    (core_clk),
    .select_test (test_mode),
    .scan_en     (scan_en),
    .clk         (spi_clk)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic ctrl_core_rst;
  logic ctrl_link_rst;
  logic ctrl_out_clk_stop;
  logic por_rst_n;
  logic core_rst_n;
  logic link_rst_n;
  logic fifo_link_rst_n;
  logic record_read_rst_n;
  logic entry_write_rst_n;
  logic link_ready;
  logic record_hold;
  logic entry_hold;

  reset_control u_resets (
    .core_clk          (core_clk),
    .lnk_clk           (lnk_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .ctrl_core_rst     (ctrl_core_rst),
    .ctrl_link_rst     (ctrl_link_rst),
    .por_rst_n         (por_rst_n),
    .core_rst_n        (core_rst_n),
    .link_rst_n        (link_rst_n),
    .fifo_link_rst_n   (fifo_link_rst_n),
    .record_read_rst_n (record_read_rst_n),
    .entry_write_rst_n (entry_write_rst_n),
    .link_ready        (link_ready),
    .record_hold       (record_hold),
    .entry_hold        (entry_hold)
  );

  // ---------------------------------------------------------------------------
  // Input link and record FIFO
  // ---------------------------------------------------------------------------

  logic        rx_push;
  logic [63:0] rx_data;
  logic        record_full;
  logic        record_in_reset;
  logic        record_pop;
  logic        record_valid;
  logic [63:0] record_data;
  logic [15:0] link_malformed_gray;
  logic [15:0] link_reset_drops_gray;
  logic [15:0] link_overflow_gray;

  link_rx u_link_rx (
    .clk              (lnk_clk),
    .rst_n            (link_rst_n),
    .scan_en          (scan_en),
    .in_valid         (lnk_in_valid),
    .in_sop           (lnk_in_sop),
    .in_data          (lnk_in_data),
    .fifo_in_reset    (record_in_reset),
    .fifo_full        (record_full),
    .fifo_push        (rx_push),
    .fifo_data        (rx_data),
    .malformed_gray   (link_malformed_gray),
    .reset_drops_gray (link_reset_drops_gray),
    .overflow_gray    (link_overflow_gray)
  );

  record_fifo u_record_fifo (
    .scan_en     (scan_en),
    .wr_clk      (lnk_clk),
    .wr_rst_n    (fifo_link_rst_n),
    .wr_push     (rx_push),
    .wr_data     (rx_data),
    .wr_full     (record_full),
    .wr_in_reset (record_in_reset),
    .rd_clk      (core_clk),
    .rd_rst_n    (record_read_rst_n),
    .rd_pop      (record_pop),
    .rd_valid    (record_valid),
    .rd_data     (record_data)
  );

  // ---------------------------------------------------------------------------
  // Configuration and status
  // ---------------------------------------------------------------------------

  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic [3:0]  lane_en;
  logic [23:0] thresh;
  logic [23:0] geom;
  logic        cmd_clear;
  logic        cmd_bist_start;
  logic        hold;
  logic        bist_busy;
  logic [2:0]  bist_flush;
  logic        clearing;
  logic        bist_done;
  logic [17:0] bist_result;
  logic [3:0]  lane_active;
  logic        ev_record;
  logic        ev_marker;
  logic        ev_clear_drop;
  logic        ev_lost_cell;
  logic        ev_skipped_marker;
  logic        ev_unit_entry;
  logic        ev_cell_entry;
  logic [2:0]  ev_unmapped;
  logic [15:0] link_sent_gray;
  logic        snapshot_request;
  logic        snapshot_answer;
  logic [3:0][15:0] link_held;

  spi_slave u_spi_slave (
    .sclk       (spi_clk),
    .cs_n       (spi_cs_n),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mosi       (spi_mosi),
    .miso       (spi_miso),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_rdata  (ack_rdata)
  );

  regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                   (core_clk),
    .por_rst_n             (por_rst_n),
    .core_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .req_toggle            (req_toggle),
    .req_write             (req_write),
    .req_addr              (req_addr),
    .req_wdata             (req_wdata),
    .ack_toggle            (ack_toggle),
    .ack_rdata             (ack_rdata),
    .ctrl_core_rst         (ctrl_core_rst),
    .ctrl_link_rst         (ctrl_link_rst),
    .ctrl_out_clk_stop     (ctrl_out_clk_stop),
    .lane_en               (lane_en),
    .thresh                (thresh),
    .geom                  (geom),
    .cmd_clear             (cmd_clear),
    .cmd_bist_start        (cmd_bist_start),
    .clearing              (clearing),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_result           (bist_result),
    .lane_active           (lane_active),
    .link_ready            (link_ready),
    .ev_record             (ev_record),
    .ev_marker             (ev_marker),
    .ev_clear_drop         (ev_clear_drop),
    .ev_lost_cell          (ev_lost_cell),
    .ev_skipped_marker     (ev_skipped_marker),
    .ev_unit_entry         (ev_unit_entry),
    .ev_cell_entry         (ev_cell_entry),
    .ev_unmapped           (ev_unmapped),
    .snapshot_request      (snapshot_request),
    .snapshot_answer       (snapshot_answer),
    .link_held             (link_held)
  );

  // link counters copied for the core on request
  link_snapshot u_link_snapshot (
    .clk        (lnk_clk),
    .rst_n      (link_rst_n),
    .scan_en    (scan_en),
    .request    (snapshot_request),
    .answer     (snapshot_answer),
    .count_gray ({link_sent_gray, link_overflow_gray, link_reset_drops_gray, link_malformed_gray}),
    .held       (link_held)
  );

  // ---------------------------------------------------------------------------
  // Distributor
  // ---------------------------------------------------------------------------

  logic                lanes_idle;
  logic [LANES-1:0]    in_valid;
  logic [2*LANES-1:0]  in_nibble;
  logic [4*LANES-1:0]  in_mask;
  logic [3:0]          in_bank;
  logic [17:0]         in_row;
  logic [9:0]          in_col;
  logic                desc_valid;
  logic                desc_marker;
  logic                desc_odd;
  logic [31:0]         desc_payload;

  distributor #(
    .LANES (LANES)
  ) u_distributor (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fifo_valid    (record_valid & ~record_hold),
    .fifo_data     (record_data),
    .fifo_pop      (record_pop),
    .hold          (hold),
    .lane_active   (lane_active),
    .lanes_idle    (lanes_idle),
    .lane_valid    (in_valid),
    .lane_nibble   (in_nibble),
    .lane_mask     (in_mask),
    .lane_bank     (in_bank),
    .lane_row      (in_row),
    .lane_col      (in_col),
    .desc_valid    (desc_valid),
    .desc_marker   (desc_marker),
    .desc_odd      (desc_odd),
    .desc_payload  (desc_payload),
    .ev_record     (ev_record),
    .ev_marker     (ev_marker),
    .ev_clear_drop (ev_clear_drop)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic                unit_room;
  logic [LANES-1:0]    out_valid;
  logic [LANES-1:0]    out_unmapped;
  logic [3*LANES-1:0]  out_fold;
  logic [10*LANES-1:0] out_swd;
  logic [10*LANES-1:0] out_csl;
  logic [7*LANES-1:0]  out_stripe;
  logic [4*LANES-1:0]  out_residual;
  logic [4*LANES-1:0]  out_bank;

  logic [LANES-1:0]    lane_bist_sel;
  logic                bist_port_b;
  logic                bist_write;
  logic                bist_read;
  logic [7:0]          bist_addr;
  logic                bist_data;
  logic                bist_check;
  logic                bist_expect;
  logic [2*LANES-1:0]  lane_bist_fail;

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    logic [1:0] out_nibble;
    logic       out_filtered;

    lane #(
      .LANES (LANES),
      .INDEX (index)
    ) u_lane (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .active       (lane_active[index]),
      .thresh       (thresh),
      .geom         (geom),
      .in_valid     (in_valid[index]),
      .in_nibble    (in_nibble[2*index +: 2]),
      .in_mask      (in_mask[4*index +: 4]),
      .in_bank      (in_bank),
      .in_row       (in_row),
      .in_col       (in_col),
      .unit_room    (unit_room),
      .out_valid    (out_valid[index]),
      .out_nibble   (out_nibble),
      .out_filtered (out_filtered),
      .out_unmapped (out_unmapped[index]),
      .out_fold     (out_fold[3*index +: 3]),
      .out_swd      (out_swd[10*index +: 10]),
      .out_csl      (out_csl[10*index +: 10]),
      .out_stripe   (out_stripe[7*index +: 7]),
      .out_residual (out_residual[4*index +: 4]),
      .out_bank     (out_bank[4*index +: 4]),
      .bist_sel     (lane_bist_sel[index]),
      .bist_port_b  (bist_port_b),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_check   (bist_check),
      .bist_expect  (bist_expect),
      .bist_fail    (lane_bist_fail[2*index +: 2])
    );
  end

  // ---------------------------------------------------------------------------
  // Merger and lists
  // ---------------------------------------------------------------------------

  logic        list_clk;
  logic        merger_busy;
  logic        list_busy;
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

  logic        list_bist_sel;
  logic        list_bist_write;
  logic        list_bist_read;
  logic [7:0]  list_bist_addr;
  logic        list_bist_data;
  logic        list_bist_check;
  logic        list_bist_expect;
  logic [1:0]  list_bist_fail;

  clock_gate u_list_root_gate (
    .clk         (core_clk),
    .enable      (merger_busy | list_busy),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  merger #(
    .LANES (LANES)
  ) u_merger (
    .clk               (list_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .flush             (bist_flush[0]),
    .desc_valid        (desc_valid),
    .desc_marker       (desc_marker),
    .desc_odd          (desc_odd),
    .desc_payload      (desc_payload),
    .lane_valid        (out_valid),
    .lane_unmapped     (out_unmapped),
    .lane_fold         (out_fold),
    .lane_swd          (out_swd),
    .lane_csl          (out_csl),
    .lane_stripe       (out_stripe),
    .lane_residual     (out_residual),
    .lane_bank         (out_bank),
    .unit_room         (unit_room),
    .unit_write        (unit_write),
    .unit_data         (unit_data),
    .cell_write        (cell_write),
    .cell_data         (cell_data),
    .marker_write      (marker_write),
    .marker_tag        (marker_tag),
    .marker_lost       (marker_lost),
    .marker_skipped    (marker_skipped),
    .unit_count        (unit_count),
    .cell_full         (cell_full),
    .marker_full       (marker_full),
    .busy              (merger_busy),
    .ev_unit_entry     (ev_unit_entry),
    .ev_cell_entry     (ev_cell_entry),
    .ev_lost_cell      (ev_lost_cell),
    .ev_skipped_marker (ev_skipped_marker),
    .ev_unmapped       (ev_unmapped)
  );

  list_store u_list_store (
    .clk              (list_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .flush            (bist_flush[1]),
    .unit_write       (unit_write),
    .unit_data        (unit_data),
    .cell_write       (cell_write),
    .cell_data        (cell_data),
    .marker_write     (marker_write),
    .marker_tag       (marker_tag),
    .marker_lost      (marker_lost),
    .marker_skipped   (marker_skipped),
    .unit_count       (unit_count),
    .cell_full        (cell_full),
    .marker_full      (marker_full),
    .unit_read        (unit_read),
    .cell_read        (cell_read),
    .marker_pop       (marker_pop),
    .unit_grant       (unit_grant),
    .cell_grant       (cell_grant),
    .unit_ready       (unit_ready),
    .cell_ready       (cell_ready),
    .marker_ready     (marker_ready),
    .unit_entry       (unit_entry),
    .cell_entry       (cell_entry),
    .marker_entry     (marker_entry),
    .busy             (list_busy),
    .list_bist_sel    (list_bist_sel),
    .list_bist_write  (list_bist_write),
    .list_bist_read   (list_bist_read),
    .list_bist_addr   (list_bist_addr),
    .list_bist_data   (list_bist_data),
    .list_bist_check  (list_bist_check),
    .list_bist_expect (list_bist_expect),
    .list_bist_fail   (list_bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Streamer, entry FIFO and output link
  // ---------------------------------------------------------------------------

  logic        entry_push;
  logic [63:0] entry_data;
  logic        entry_full;
  logic        entry_in_reset;
  logic        tx_pop;
  logic        tx_valid;
  logic [63:0] tx_data;

  streamer u_streamer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .flush         (bist_flush[2]),
    .unit_ready    (unit_ready),
    .cell_ready    (cell_ready),
    .marker_ready  (marker_ready),
    .unit_grant    (unit_grant),
    .cell_grant    (cell_grant),
    .unit_entry    (unit_entry),
    .cell_entry    (cell_entry),
    .marker_entry  (marker_entry),
    .unit_read     (unit_read),
    .cell_read     (cell_read),
    .marker_pop    (marker_pop),
    .fifo_push     (entry_push),
    .fifo_data     (entry_data),
    .fifo_full     (entry_full),
    .fifo_in_reset (entry_in_reset | entry_hold)
  );

  entry_fifo u_entry_fifo (
    .scan_en     (scan_en),
    .wr_clk      (core_clk),
    .wr_rst_n    (entry_write_rst_n),
    .wr_push     (entry_push),
    .wr_data     (entry_data),
    .wr_full     (entry_full),
    .wr_in_reset (entry_in_reset),
    .rd_clk      (lnk_clk),
    .rd_rst_n    (fifo_link_rst_n),
    .rd_pop      (tx_pop),
    .rd_valid    (tx_valid),
    .rd_data     (tx_data)
  );

  // forwarded clock, stopped between entries when CTRL.OUT_CLK_STOP is set
  logic tx_start_ready;

  out_clock_stop u_out_clock_stop (
    .clk           (lnk_clk),
    .rst_n         (link_rst_n),
    .scan_en       (scan_en),
    .stop_request  (ctrl_out_clk_stop),
    .entry_waiting (tx_valid),
    .beat_valid    (lnk_out_valid),
    .start_ready   (tx_start_ready),
    .out_clk       (lnk_out_clk)
  );

  link_tx u_link_tx (
    .clk        (lnk_clk),
    .rst_n      (link_rst_n),
    .scan_en    (scan_en),
    .fifo_valid (tx_valid & tx_start_ready),
    .fifo_pop   (tx_pop),
    .fifo_data  (tx_data),
    .out_valid  (lnk_out_valid),
    .out_sop    (lnk_out_sop),
    .out_data   (lnk_out_data),
    .sent_gray  (link_sent_gray)
  );

  // ---------------------------------------------------------------------------
  // Memory test and counter clear
  // ---------------------------------------------------------------------------

  mbist #(
    .LANES (LANES)
  ) u_mbist (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (cmd_bist_start),
    .clear_request    (cmd_clear),
    .lane_en          (lane_en),
    .lanes_idle       (lanes_idle),
    .hold             (hold),
    .busy             (bist_busy),
    .flush            (bist_flush),
    .clearing         (clearing),
    .done             (bist_done),
    .result           (bist_result),
    .lane_active      (lane_active),
    .lane_bist_sel    (lane_bist_sel),
    .bist_port_b      (bist_port_b),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .lane_bist_fail   (lane_bist_fail),
    .list_bist_sel    (list_bist_sel),
    .list_bist_write  (list_bist_write),
    .list_bist_read   (list_bist_read),
    .list_bist_addr   (list_bist_addr),
    .list_bist_data   (list_bist_data),
    .list_bist_check  (list_bist_check),
    .list_bist_expect (list_bist_expect),
    .list_bist_fail   (list_bist_fail)
  );

endmodule
