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
  output logic entry_write_rst_n
);

  logic link_por_rst_n;
  logic link_soft_rst;
  logic core_soft_rst;
  logic fifo_link_up;
  logic record_read_reset;
  logic entry_write_reset;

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

  // The soft reset bits reach the link domain through synchronizers, so its
  // resets assert just after a link clock edge. Asserted straight from the
  // core register, they cleared the entry FIFO's head bit by bit while the
  // transmitter, which a core reset leaves running, could take it.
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
    .async_in (ctrl_link_rst),
    .sync_out (link_soft_rst)
  );

  bit_sync u_core_rst_sync (
    .clk      (lnk_clk),
    .rst_n    (link_por_rst_n),
    .async_in (ctrl_core_rst),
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

  bit_sync u_fifo_link_sync (
    .clk      (core_clk),
    .rst_n    (por_rst_n),
    .async_in (fifo_link_rst_n),
    .sync_out (fifo_link_up)
  );

  // A FIFO side whose pointer the other side reads enters reset only while
  // that side is in reset or reads nothing, because a pointer that jumps to
  // zero in front of a running synchronizer can read as any count. The core
  // reset keeps the record FIFO's read side until the link side is in
  // reset, with the distributor held. The link reset takes the read side at
  // once, ahead of the link side. The entry FIFO's write side waits for the
  // link side under either reset.
  always_ff @(posedge core_clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      record_read_reset <= 1'b0;
      entry_write_reset <= 1'b0;
    end else begin
      record_read_reset <= ctrl_link_rst | (ctrl_core_rst & ~fifo_link_up);
      entry_write_reset <= (ctrl_core_rst | ctrl_link_rst) & ~fifo_link_up;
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

endmodule
