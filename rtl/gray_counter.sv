// ===========================================================================
// gray_counter.sv  Event counter held in Gray code
// ===========================================================================

module gray_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             increment,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_next;

  // decode
  always_comb begin
    binary[WIDTH-1] = gray[WIDTH-1];
    for (int index = WIDTH - 2; index >= 0; index--)
      binary[index] = binary[index + 1] ^ gray[index];
  end

  assign binary_next = binary + 1'b1;

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (increment),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // Only the Gray word is stored, so the value crossing to the core changes
  // by one bit per count.
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      gray <= '0;
    else
      gray <= binary_next ^ (binary_next >> 1);
  end

endmodule
