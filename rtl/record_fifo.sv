// ===========================================================================
// record_fifo.sv  Link-to-core record FIFO, eight entries
// ===========================================================================

module record_fifo (
  input  logic        scan_en,
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_push,
  input  logic [63:0] wr_data,
  output logic        wr_full,
  output logic        wr_in_reset,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_pop,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  async_fifo #(
    .ADDR_WIDTH (3),
    .WIDTH      (64)
  ) u_fifo (
    .scan_en     (scan_en),
    .wr_clk      (wr_clk),
    .wr_rst_n    (wr_rst_n),
    .wr_push     (wr_push),
    .wr_data     (wr_data),
    .wr_full     (wr_full),
    .wr_in_reset (wr_in_reset),
    .rd_clk      (rd_clk),
    .rd_rst_n    (rd_rst_n),
    .rd_pop      (rd_pop),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data)
  );

endmodule
