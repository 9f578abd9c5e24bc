// ===========================================================================
// reset_control.sv  Reset synchronizers and the soft reset order
// ===========================================================================

module reset_control (
  input  logic core_clk,
  input  logic lnk_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic ctrl_core_rst,
  input  logic ctrl_link_rst,
  output logic por_rst_n,
  output logic core_rst_n,
  output logic link_rst_n,
  output logic fifo_link_rst_n,
  output logic record_read_rst_n,
  output logic entry_write_rst_n,
  output logic link_ready,
  output logic record_hold,
  output logic entry_hold
);

  logic link_por_rst_n;
  logic link_request;
  logic core_request;
  logic link_soft_rst;
  logic core_soft_rst;
  logic fifo_link_up;
  logic record_read_reset;
  logic entry_write_reset;

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  reset_sync u_por_reset (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n       (por_rst_n)
  );

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (rst_n & ~ctrl_core_rst),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n       (core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Requests to the link domain
  // ---------------------------------------------------------------------------

  // A soft reset reaches the link domain as a request that stays up until
  // the core has seen the link side in reset, so a bit that is set and
  // cleared while lnk_in_clk is stopped or slow still resets that side once
  // the clock runs. Asserted straight from the core register, the reset
  // cleared the entry FIFO's head bit by bit while the transmitter, which a
  // core reset leaves running, could take it.
  always_ff @(posedge core_clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      link_request <= 1'b0;
      core_request <= 1'b0;
    end else begin
      link_request <= ctrl_link_rst | (link_request & link_ready);
      core_request <= ctrl_core_rst | (core_request & fifo_link_up);
    end
  end

  // ---------------------------------------------------------------------------
  // Link domain
  // ---------------------------------------------------------------------------

  reset_sync u_link_por_reset (
    .clk         (lnk_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n       (link_por_rst_n)
  );

  bit_sync u_link_rst_sync (
    .clk      (lnk_clk),
    .rst_n    (link_por_rst_n),
    .async_in (link_request),
    .sync_out (link_soft_rst)
  );

  bit_sync u_core_rst_sync (
    .clk      (lnk_clk),
    .rst_n    (link_por_rst_n),
    .async_in (core_request),
    .sync_out (core_soft_rst)
  );

  reset_sync u_link_reset (
    .clk         (lnk_clk),
    .async_rst_n (rst_n & ~link_soft_rst),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n       (link_rst_n)
  );

  reset_sync u_fifo_link_reset (
    .clk         (lnk_clk),
    .async_rst_n (rst_n & ~link_soft_rst & ~core_soft_rst),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n       (fifo_link_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Link side seen from the core
  // ---------------------------------------------------------------------------

  bit_sync #(
    .RESET_VALUE (1'b0)
  ) u_link_ready_sync (
    .clk      (core_clk),
    .rst_n    (por_rst_n),
    .async_in (link_rst_n),
    .sync_out (link_ready)
  );

  bit_sync u_fifo_link_sync (
    .clk      (core_clk),
    .rst_n    (por_rst_n),
    .async_in (fifo_link_rst_n),
    .sync_out (fifo_link_up)
  );

  // ---------------------------------------------------------------------------
  // Core sides of the crossing FIFOs
  // ---------------------------------------------------------------------------

  // A FIFO side whose pointer the other side reads enters reset only while
  // that side is in reset or reads nothing, because a pointer that jumps to
  // zero in front of a running synchronizer can read as any count. The link
  // reset takes the record FIFO's read side at once and holds it until the
  // link side has been in reset. The core reset takes it only once the link
  // side is in reset. The entry FIFO's write side waits for the link side
  // under either reset.
  always_ff @(posedge core_clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      record_read_reset <= 1'b0;
      entry_write_reset <= 1'b0;
    end else begin
      record_read_reset <= ctrl_link_rst | link_request | ((ctrl_core_rst | core_request) & ~fifo_link_up);
      entry_write_reset <= (ctrl_core_rst | ctrl_link_rst | core_request | link_request) & ~fifo_link_up;
    end
  end

  reset_sync u_record_read_reset (
    .clk         (core_clk),
    .async_rst_n (rst_n & ~record_read_reset),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n       (record_read_rst_n)
  );

  reset_sync u_entry_write_reset (
    .clk         (core_clk),
    .async_rst_n (rst_n & ~entry_write_reset),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n       (entry_write_rst_n)
  );

  // From the take of a soft reset until its request is done, the
  // distributor takes no record and the streamer writes no entry: a head
  // loaded across the link side's pointer jump is cleared by the read
  // side's reset before either could use it.
  assign record_hold = ctrl_core_rst | ctrl_link_rst | link_request | core_request | record_read_reset;
  assign entry_hold  = ctrl_link_rst | link_request | core_request;

endmodule
