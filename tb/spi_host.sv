// ===========================================================================
// spi_host.sv  Mode 0 SPI host for register frames
// ===========================================================================

`timescale 1ns/1ps

module spi_host (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  import bench_report::*;

  localparam realtime HALF_PERIOD = 25.0;
  localparam int      FRAME_BITS  = 48;
  localparam int      GAP_PERIODS = 8;

  realtime release_time = -1.0e6;
  realtime request_time = 0.0;
  realtime read_time    = 0.0;
  int      frame_count  = 0;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // Frames run in one process, so each call site only posts a request.
  logic        request_write;
  logic [6:0]  request_address;
  logic [31:0] request_data;
  int          request_bits;
  bit          request_early;
  logic [31:0] result_data;
  int          requested = 0;
  int          completed = 0;

  // A bit count below 48 cuts the frame and one above 48 adds ignored bits.
  // An early release raises spi_cs_n with the last falling edge.
  task automatic transfer(
    input  logic        write,
    input  logic [6:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    input  int          bit_count     = FRAME_BITS,
    input  bit          early_release = 1'b0
  );
    request_write   = write;
    request_address = address;
    request_data    = write_data;
    request_bits    = bit_count;
    request_early   = early_release;
    requested++;
    wait (completed == requested);
    read_data = result_data;
  endtask

  initial begin
    forever begin
      wait (requested != completed);
      run_frame();
      completed++;
    end
  end

  task automatic run_frame();
    logic [47:0] frame;
    logic        sample;
    realtime     wait_time;

    // turnaround and read-data bits carry a pattern the slave must ignore
    frame       = {request_write, request_address, 8'b1011_0110, request_write ? request_data : 32'hC3A5_5A3C};
    result_data = '0;

    // frame spacing
    wait_time = release_time + GAP_PERIODS * 2.0 * HALF_PERIOD - $realtime;
    if (wait_time > 0.0)
      #(wait_time);

    // small deterministic phase spread against the core and link clocks
    #((frame_count * 37 % 23) * 0.311 + 0.05);
    frame_count++;

    cs_n = 1'b0;
    mosi = frame[47];

    for (int i = 0; i < request_bits; i++) begin
      #(HALF_PERIOD);

      // sample just ahead of the rising edge
      sample = miso;
      if (!request_write && i >= 16 && i < FRAME_BITS)
        result_data[FRAME_BITS - 1 - i] = sample;
      else if (sample !== 1'b0)
        fail($sformatf("spi_miso is %b at bit %0d of a %s frame to 0x%02h", sample, i, request_write ? "write" : "read", request_address));
      sclk = 1'b1;
      if (request_write && i == FRAME_BITS - 1)
        request_time = $realtime;
      if (!request_write && i == 7)
        read_time = $realtime;

      #(HALF_PERIOD);
      sclk = 1'b0;
      if (i == request_bits - 1 && request_early)
        cs_n = 1'b1;
      if (i + 1 < FRAME_BITS)
        mosi = frame[FRAME_BITS - 2 - i];
      else
        mosi = i[0];

      // nothing is driven after the last read bit
      if (!request_write && i == FRAME_BITS - 1 && miso !== 1'b0)
        fail($sformatf("spi_miso is %b half a period after the last data bit of a read of 0x%02h", miso, request_address));
    end

    if (!request_early)
      #(HALF_PERIOD);
    cs_n         = 1'b1;
    mosi         = 1'b0;
    release_time = $realtime;
  endtask

endmodule
