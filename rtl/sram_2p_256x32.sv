// ===========================================================================
// sram_2p_256x32.sv  Two-port 256x32 SRAM macro wrapper
// ===========================================================================

module sram_2p_256x32 (
  // port A
  input  logic        a_clk,
  input  logic        a_memory_enable,
  input  logic        a_write_enable,
  input  logic        a_read_enable,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_write_data,
  input  logic [31:0] a_bit_mask,
  output logic [31:0] a_read_data,

  // port A test access
  input  logic        a_bist_enable,
  input  logic        a_bist_memory_enable,
  input  logic        a_bist_write_enable,
  input  logic        a_bist_read_enable,
  input  logic [7:0]  a_bist_address,
  input  logic [31:0] a_bist_write_data,
  input  logic [31:0] a_bist_bit_mask,

  // port B
  input  logic        b_clk,
  input  logic        b_memory_enable,
  input  logic        b_write_enable,
  input  logic        b_read_enable,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_write_data,
  input  logic [31:0] b_bit_mask,
  output logic [31:0] b_read_data,

  // port B test access
  input  logic        b_bist_enable,
  input  logic        b_bist_memory_enable,
  input  logic        b_bist_write_enable,
  input  logic        b_bist_read_enable,
  input  logic [7:0]  b_bist_address,
  input  logic [31:0] b_bist_write_data,
  input  logic [31:0] b_bist_bit_mask
);

  // The test clocks share the gated port clocks, so the macro's internal
  // clock multiplexer never switches between two different clocks.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_memory_enable),
    .A_WEN       (a_write_enable),
    .A_REN       (a_read_enable),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        (a_bit_mask),
    .A_BIST_CLK  (a_clk),
    .A_BIST_EN   (a_bist_enable),
    .A_BIST_MEN  (a_bist_memory_enable),
    .A_BIST_WEN  (a_bist_write_enable),
    .A_BIST_REN  (a_bist_read_enable),
    .A_BIST_ADDR (a_bist_address),
    .A_BIST_DIN  (a_bist_write_data),
    .A_BIST_BM   (a_bist_bit_mask),
    .B_CLK       (b_clk),
    .B_MEN       (b_memory_enable),
    .B_WEN       (b_write_enable),
    .B_REN       (b_read_enable),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        (b_bit_mask),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (b_bist_enable),
    .B_BIST_MEN  (b_bist_memory_enable),
    .B_BIST_WEN  (b_bist_write_enable),
    .B_BIST_REN  (b_bist_read_enable),
    .B_BIST_ADDR (b_bist_address),
    .B_BIST_DIN  (b_bist_write_data),
    .B_BIST_BM   (b_bist_bit_mask)
  );

endmodule
