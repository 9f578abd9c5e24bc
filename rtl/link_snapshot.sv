// ===========================================================================
// link_snapshot.sv  Link counter copies taken at the core's request
// ===========================================================================

module link_snapshot (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,
  output logic             answer,
  input  logic [3:0][15:0] count_gray,
  output logic [3:0][15:0] held
);

  logic request_sync;
  logic copy;
  logic copy_clk;

  bit_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The answer follows the request level, so a link reset that clears it
  // while the core holds a request only brings one more copy.
  assign copy = request_sync ^ answer;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // Gray to binary, bit i the parity of bits 15 to i
  logic [3:0][15:0] count;

  always_comb begin
    for (int counter = 0; counter < 4; counter++) begin
      count[counter][15] = count_gray[counter][15];
      for (int index = 14; index >= 0; index--)
        count[counter][index] = count[counter][index + 1] ^ count_gray[counter][index];
    end
  end

  // held words change only here, a whole synchronizer delay before the core
  // sees the answer
  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer <= 1'b0;
      held   <= '0;
    end else begin
      answer <= request_sync;
      held   <= count;
    end
  end

endmodule
