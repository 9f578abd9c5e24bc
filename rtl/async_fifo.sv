// ===========================================================================
// async_fifo.sv  Gray-pointer crossing FIFO with show-ahead read
// ===========================================================================

module async_fifo #(
  parameter int ADDR_WIDTH = 3,
  parameter int WIDTH      = 64
) (
  input  logic             scan_en,
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_in_reset,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH         = 1 << ADDR_WIDTH;
  localparam int POINTER_WIDTH = ADDR_WIDTH + 1;

  logic                     wr_ready;
  logic                     wr_accept;
  logic [POINTER_WIDTH-1:0] wr_binary;
  logic [POINTER_WIDTH-1:0] wr_binary_next;
  logic [POINTER_WIDTH-1:0] wr_gray;
  logic [POINTER_WIDTH-1:0] wr_gray_full;
  logic [POINTER_WIDTH-1:0] rd_gray_sync;

  logic                     rd_available;
  logic                     rd_load;
  logic                     rd_release;
  logic [POINTER_WIDTH-1:0] rd_fetch_binary;
  logic [POINTER_WIDTH-1:0] rd_fetch_binary_next;
  logic [POINTER_WIDTH-1:0] rd_fetch_gray;
  logic [POINTER_WIDTH-1:0] rd_binary;
  logic [POINTER_WIDTH-1:0] rd_binary_next;
  logic [POINTER_WIDTH-1:0] rd_gray;
  logic [POINTER_WIDTH-1:0] wr_gray_sync;

  logic [WIDTH-1:0]         entry_word [DEPTH];

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  // Each side has its own gate, open only for a push, a head load or a
  // release. The pointer synchronizers stay on the free clocks.
  logic wr_side_clk;
  logic rd_side_clk;

  clock_gate u_write_side_gate (
    .clk         (wr_clk),
    .enable      (wr_push | ~wr_ready),
    .test_enable (scan_en),
    .gated_clk   (wr_side_clk)
  );

  // ready from the first edge after reset release
  always_ff @(posedge wr_side_clk or negedge wr_rst_n) begin
    if (!wr_rst_n)
      wr_ready <= 1'b0;
    else
      wr_ready <= 1'b1;
  end

  // full when the pointers differ in the two top bits only
  assign wr_gray_full = {~rd_gray_sync[POINTER_WIDTH-1:POINTER_WIDTH-2], rd_gray_sync[POINTER_WIDTH-3:0]};
  assign wr_full      = ~wr_ready | (wr_gray == wr_gray_full);
  assign wr_in_reset  = ~wr_ready;
  assign wr_accept    = wr_push & ~wr_full;

  assign wr_binary_next = wr_binary + 1'b1;

  logic write_pointer_clk;

  clock_gate u_write_pointer_gate (
    .clk         (wr_side_clk),
    .enable      (wr_accept),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Storage, one clock gate per entry. The block keeps the name storage,
  // which the crossing constraints match.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : storage
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    assign entry_write = wr_accept & (wr_binary[ADDR_WIDTH-1:0] == ADDR_WIDTH'(entry));

    clock_gate u_entry_gate (
      .clk         (wr_side_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_rst_n) begin
      if (!wr_rst_n)
        word <= '0;
      else
        word <= wr_data;
    end

    assign entry_word[entry] = word;
  end

  // read pointer into the write domain
  for (genvar index = 0; index < POINTER_WIDTH; index++) begin : g_rd_pointer_sync
    bit_sync u_sync (
      .clk      (wr_clk),
      .rst_n    (wr_rst_n),
      .async_in (rd_gray[index]),
      .sync_out (rd_gray_sync[index])
    );
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  // write pointer into the read domain
  for (genvar index = 0; index < POINTER_WIDTH; index++) begin : g_wr_pointer_sync
    bit_sync u_sync (
      .clk      (rd_clk),
      .rst_n    (rd_rst_n),
      .async_in (wr_gray[index]),
      .sync_out (wr_gray_sync[index])
    );
  end

  // The head register is loaded from storage only once the synchronized
  // write pointer covers the entry, so no word still being written can reach
  // the read domain. The entry's slot is released to the writer only when
  // it is popped, so the head counts towards the depth. The head refills in
  // the cycle after a pop, which keeps rd_pop off the 64 load enables.
  assign rd_available = rd_fetch_gray != wr_gray_sync;
  assign rd_load      = rd_available & ~rd_valid;
  assign rd_release   = rd_valid & rd_pop;

  assign rd_fetch_binary_next = rd_fetch_binary + 1'b1;
  assign rd_binary_next       = rd_binary + 1'b1;

  // the fetch pointer and the head word load together
  logic head_clk;
  logic release_clk;

  clock_gate u_read_side_gate (
    .clk         (rd_clk),
    .enable      (rd_load | rd_release),
    .test_enable (scan_en),
    .gated_clk   (rd_side_clk)
  );

  clock_gate u_head_gate (
    .clk         (rd_side_clk),
    .enable      (rd_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_fetch_binary <= '0;
      rd_fetch_gray   <= '0;
    end else begin
      rd_fetch_binary <= rd_fetch_binary_next;
      rd_fetch_gray   <= rd_fetch_binary_next ^ (rd_fetch_binary_next >> 1);
    end
  end

  clock_gate u_release_gate (
    .clk         (rd_side_clk),
    .enable      (rd_release),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // show-ahead head entry
  always_ff @(posedge rd_side_clk or negedge rd_rst_n) begin
    if (!rd_rst_n)
      rd_valid <= 1'b0;
    else if (rd_load)
      rd_valid <= 1'b1;
    else if (rd_release)
      rd_valid <= 1'b0;
  end

  always_ff @(posedge head_clk or negedge rd_rst_n) begin
    if (!rd_rst_n)
      rd_data <= '0;
    else
      rd_data <= entry_word[rd_fetch_binary[ADDR_WIDTH-1:0]];
  end

endmodule
