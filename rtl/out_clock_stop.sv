// ===========================================================================
// out_clock_stop.sv  Forwarded output clock gate, stopped between entries
// ===========================================================================

module out_clock_stop (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic stop_request,
  input  logic entry_waiting,
  input  logic beat_valid,
  output logic start_ready,
  output logic out_clk
);

  localparam logic [1:0] POSTAMBLE_LAST = 2'd3;

  logic       stop;
  logic       busy;
  logic       hold_on;
  logic [1:0] idle_count;
  logic       clock_on;
  logic       state_clk;

  bit_sync #(
    .RESET_VALUE (1'b0)
  ) u_stop_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (stop_request),
    .sync_out (stop)
  );

  // With the bit clear the state below settles at start_ready and clock_on
  // 1 and idle_count 0, and its next value equals the present one, so its
  // clock is gated off there (start_ready 1 implies clock_on 1). The gate
  // stays open in reset, so that the two registers without a reset take
  // known values at power-up, in simulation too.
  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (~rst_n | stop | ~start_ready | (idle_count != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // an entry waits or a beat is on the pins
  assign busy    = entry_waiting | beat_valid;
  assign hold_on = ~stop | busy | (idle_count != POSTAMBLE_LAST);

  // postamble count
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n)
      idle_count <= 2'd0;
    else if (~stop | busy)
      idle_count <= 2'd0;
    else if (idle_count != POSTAMBLE_LAST)
      idle_count <= idle_count + 2'd1;
  end

  // No asynchronous set here: a reset landing at the gate latch's closing
  // edge would cut the pad's pulse short. The reset clears idle_count, so
  // both registers load 1 on the next edge and the clock runs in reset.
  always_ff @(posedge state_clk) begin
    clock_on    <= hold_on;
    start_ready <= hold_on & clock_on;
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (clock_on),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

endmodule
