// ===========================================================================
// tb_link_tx.sv  Unit bench for the entry FIFO and output serializer
// ===========================================================================

module tb_link_tx;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        source_rst_n;
  logic        core_rst_n;
  logic        link_rst_n;

  logic        wr_push = 1'b0;
  logic [63:0] wr_data = '0;
  logic        wr_full;
  logic        wr_in_reset;
  logic        fifo_valid;
  logic        fifo_pop;
  logic [63:0] fifo_data;

  logic        out_valid;
  logic        out_sop;
  logic [7:0]  out_data;
  logic [15:0] sent_gray;

  logic [63:0] expected [$];
  logic [63:0] assembled;
  int          beat = -1;
  int          received = 0;
  int          idle_beats = 0;
  logic        fifo_waiting = 1'b0;
  int          failures = 0;

  always #3.571 core_clk = ~core_clk;
  always #5.0 link_clk = ~link_clk;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (source_rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (1'b1),
    .rst_n       (core_rst_n)
  );

  reset_sync u_link_reset (
    .clk         (link_clk),
    .async_rst_n (source_rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (1'b1),
    .rst_n       (link_rst_n)
  );

  entry_fifo u_fifo (
    .scan_en     (1'b0),
    .wr_clk      (core_clk),
    .wr_rst_n    (core_rst_n),
    .wr_push     (wr_push),
    .wr_data     (wr_data),
    .wr_full     (wr_full),
    .wr_in_reset (wr_in_reset),
    .rd_clk      (link_clk),
    .rd_rst_n    (link_rst_n),
    .rd_pop      (fifo_pop),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_data)
  );

  link_tx u_dut (
    .clk        (link_clk),
    .rst_n      (link_rst_n),
    .scan_en    (1'b0),
    .fifo_valid (fifo_valid),
    .fifo_pop   (fifo_pop),
    .fifo_data  (fifo_data),
    .out_valid  (out_valid),
    .out_sop    (out_sop),
    .out_data   (out_data),
    .sent_gray  (sent_gray)
  );

  function automatic int gray_value(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int index = 14; index >= 0; index--)
      binary[index] = binary[index + 1] ^ gray[index];
    return int'(binary);
  endfunction

  task automatic fail(input string what);
    failures++;
    $error("%s", what);
  endtask

  // the receiver samples on the next rising edge
  always @(posedge link_clk) begin
    if (out_valid) begin
      if (out_sop) begin
        if (beat != -1)
          fail($sformatf("sop at beat %0d", beat));
        beat = 0;
      end else if (beat == -1) begin
        fail("valid beat without sop");
      end
      if (beat >= 0) begin
        assembled[8 * beat +: 8] = out_data;
        beat++;
        if (beat == 8) begin
          received++;
          beat = -1;
          if (expected.size() == 0)
            fail("entry received that was never written");
          else if (assembled !== expected.pop_front())
            fail($sformatf("entry %h differs", assembled));
        end
      end
    end else begin
      if (beat != -1)
        fail($sformatf("valid low at beat %0d", beat));
      if (fifo_waiting)
        idle_beats++;
    end
    fifo_waiting = fifo_valid;
  end

  task automatic push(input logic [63:0] data);
    @(negedge core_clk);
    while (wr_full)
      @(negedge core_clk);
    wr_push = 1'b1;
    wr_data = data;
    expected.push_back(data);
    @(negedge core_clk);
    wr_push = 1'b0;
  endtask

  initial begin
    int waited;

    #0.5 source_rst_n = 1'b0;
    #30.2 source_rst_n = 1'b1;
    #50;

    // a single entry
    push(64'h8877_6655_4433_2211);
    #200;
    if (received != 1)
      fail("single entry not sent");

    // a burst, which must leave back to back
    idle_beats = 0;
    for (int index = 0; index < 40; index++)
      push({32'(index) * 32'h0101_0101, 32'hC0DE_0000 | 32'(index)});
    waited = 0;
    while (expected.size() > 0 && waited < 1000) begin
      @(posedge link_clk);
      waited++;
    end
    #100;
    if (received != 41)
      fail($sformatf("%0d entries received, expected 41", received));
    if (idle_beats != 0)
      fail($sformatf("%0d idle beats while entries waited", idle_beats));
    if (waited > 40 * 8 + 20)
      fail($sformatf("burst took %0d link cycles", waited));
    if (gray_value(sent_gray) != 41)
      fail($sformatf("sent counter %0d, expected 41", gray_value(sent_gray)));

    $display("tb_link_tx: %0d entries, %0d failures", received, failures);
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    if (failures != 0)
      $fatal(1, "tb_link_tx failed");
    $finish;
  end

endmodule
