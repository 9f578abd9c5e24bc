// ===========================================================================
// reset_sync.sv  Reset synchronizer with test bypass
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic source_rst_n;

  // Scan shift must not reset the stages through a shifting control bit.
  // Both selections are kit multiplexers, so that synthesis cannot merge
  // them with the stages and let the reset pin reach the registers.
  sg13g2_mux2_1 u_source_mux (
    .A0 (async_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (source_rst_n)
  );

  // asserted at once, released on the second edge
  always_ff @(posedge clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan shift runs every register under the reset pin
  sg13g2_mux2_1 u_bypass_mux (
    .A0 (stage2),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
