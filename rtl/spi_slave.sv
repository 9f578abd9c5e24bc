// ===========================================================================
// spi_slave.sv  Mode 0 register access slave, 48-bit frames
// ===========================================================================

module spi_slave (
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mosi,
  output logic        miso,
  output logic        req_toggle,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata
);

  localparam logic [5:0] BIT_COMMAND      = 6'd0;
  localparam logic [5:0] BIT_ADDRESS_LAST = 6'd7;
  localparam logic [5:0] BIT_TURNAROUND   = 6'd15;
  localparam logic [5:0] BIT_DATA_LAST    = 6'd47;
  localparam logic [5:0] BIT_END          = 6'd48;

  logic        frame_rst_n;
  logic [5:0]  bit_count;
  logic        write_frame;
  logic [6:0]  address_shift;
  logic [30:0] data_shift;
  logic        in_address;
  logic        in_data;
  logic        read_request;
  logic        write_request;
  logic        ack_sync;
  logic        handshake_idle;
  logic        read_launch;
  logic        write_launch;
  logic        read_launched;
  logic        read_answered;
  logic [31:0] read_word;

  // Frame logic is held in reset between frames and leaves it at the falling
  // edge of cs_n, while sclk is low. Scan takes the reset pin alone.
  assign frame_rst_n = rst_n & (test_mode | ~cs_n);

  // ---------------------------------------------------------------------------
  // Bit counter and shift registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n)
      bit_count <= 6'd0;
    else if (bit_count != BIT_END)
      bit_count <= bit_count + 6'd1;
  end

  assign in_address = (bit_count != BIT_COMMAND) & (bit_count <= BIT_ADDRESS_LAST);
  assign in_data    = (bit_count > BIT_TURNAROUND) & (bit_count <= BIT_DATA_LAST);

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n)
      write_frame <= 1'b0;
    else if (bit_count == BIT_COMMAND)
      write_frame <= mosi;
  end

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n)
      address_shift <= '0;
    else if (in_address)
      address_shift <= {address_shift[5:0], mosi};
  end

  // Read data loads at bit 15 and leaves while write data shifts in. Only
  // the answer to this frame's own request is returned, since an older
  // answer also leaves the toggles equal.
  assign read_answered = ~write_frame & read_launched & (ack_sync == req_toggle);
  assign read_word     = read_answered ? ack_rdata : 32'd0;

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n)
      data_shift <= '0;
    else if (bit_count == BIT_TURNAROUND)
      data_shift <= read_word[30:0];
    else if (in_data)
      data_shift <= {data_shift[29:0], mosi};
  end

  // Launched on the rising edge and held for the whole period, because the
  // output pad alone takes about 4 ns.
  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n)
      miso <= 1'b0;
    else if (bit_count == BIT_TURNAROUND)
      miso <= read_word[31];
    else if (in_data && bit_count != BIT_DATA_LAST)
      miso <= ~write_frame & data_shift[30];
    else
      miso <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Request to the core
  // ---------------------------------------------------------------------------

  assign read_request  = (bit_count == BIT_ADDRESS_LAST) & ~write_frame;
  assign write_request = (bit_count == BIT_DATA_LAST) & write_frame;

  // A request is launched only once the previous one has been answered, so
  // the request words never change under the core. While core_clk is
  // stopped the first request waits, and later ones are dropped.
  assign handshake_idle = ack_sync == req_toggle;
  assign read_launch    = read_request & handshake_idle;
  assign write_launch   = write_request & handshake_idle;

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n)
      read_launched <= 1'b0;
    else if (read_launch)
      read_launched <= 1'b1;
  end

  // Held under the reset pin alone, so cs_n rising right after bit 47
  // cannot disturb a write that the core has yet to take.
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= '0;
    end else if (read_launch) begin
      req_toggle <= ~req_toggle;
      req_write  <= 1'b0;
      req_addr   <= {address_shift[5:0], mosi};
    end else if (write_launch) begin
      req_toggle <= ~req_toggle;
      req_write  <= 1'b1;
      req_addr   <= address_shift;
    end
  end

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n)
      req_wdata <= '0;
    else if (write_launch)
      req_wdata <= {data_shift[30:0], mosi};
  end

  // answer from the core
  bit_sync u_ack_sync (
    .clk      (sclk),
    .rst_n    (rst_n),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

endmodule
