// ===========================================================================
// tb_fifo.sv  Unit bench for both crossing FIFOs under resets
// ===========================================================================

module fifo_check #(
  parameter bit  ENTRY_FIFO   = 1'b0,
  parameter int  DEPTH        = 8,
  parameter real WR_HALF      = 5.0,
  parameter real RD_HALF      = 3.571,
  parameter int  SEED         = 1
) (
  input  logic source_rst_n,
  input  logic stall_reader,
  output int   failures,
  output int   transfers
);

  logic        scan_en = 1'b0;
  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        wr_rst_n;
  logic        rd_rst_n;
  logic        wr_push;
  logic [63:0] wr_data;
  logic        wr_full;
  logic        wr_in_reset;
  logic        rd_pop;
  logic        rd_valid;
  logic [63:0] rd_data;

  logic [63:0] expected [$];
  logic [63:0] sequence_number = '0;
  int          random_state = SEED;

  always #(WR_HALF) wr_clk = ~wr_clk;
  always #(RD_HALF) rd_clk = ~rd_clk;

  reset_sync u_wr_reset (
    .clk         (wr_clk),
    .async_rst_n (source_rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (1'b1),
    .rst_n       (wr_rst_n)
  );

  reset_sync u_rd_reset (
    .clk         (rd_clk),
    .async_rst_n (source_rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (1'b1),
    .rst_n       (rd_rst_n)
  );

  if (ENTRY_FIFO) begin : g_entry
    entry_fifo u_dut (.*);
  end else begin : g_record
    record_fifo u_dut (.*);
  end

  function automatic int next_random();
    random_state = random_state * 1103515245 + 12345;
    return (random_state >>> 16) & 32'h7FFF;
  endfunction

  initial begin
    failures  = 0;
    transfers = 0;
    wr_push   = 1'b0;
    wr_data   = '0;
    rd_pop    = 1'b0;
  end

  // contents are lost when the source reset asserts
  always @(negedge source_rst_n)
    expected.delete();

  // writer
  always @(posedge wr_clk) begin
    if (wr_push && !wr_full) begin
      expected.push_back(wr_data);
      sequence_number <= sequence_number + 1;
    end
    if (wr_in_reset && !wr_full) begin
      failures++;
      $error("write side accepts in reset");
    end
  end

  always @(negedge wr_clk) begin
    wr_push <= (next_random() % 4) != 0;
    wr_data <= {sequence_number[31:0], 16'(next_random()), 16'(next_random())} ^ {64{ENTRY_FIFO}};
  end

  // reader
  always @(posedge rd_clk) begin
    if (rd_pop && rd_valid) begin
      transfers++;
      if (expected.size() == 0) begin
        failures++;
        $error("read %h from an empty FIFO", rd_data);
      end else begin
        logic [63:0] want;
        want = expected.pop_front();
        if (rd_data !== want) begin
          failures++;
          $error("read %h, expected %h", rd_data, want);
        end
      end
    end
    if (!rd_rst_n && rd_valid) begin
      failures++;
      $error("read side valid in reset");
    end
  end

  always @(negedge rd_clk)
    rd_pop <= !stall_reader && (next_random() % 3) != 0;

endmodule

module tb_fifo;

  logic source_rst_n = 1'b0;
  logic stall_reader = 1'b0;
  int   record_failures;
  int   record_transfers;
  int   entry_failures;
  int   entry_transfers;
  int   slow_failures;
  int   slow_transfers;
  int   failures = 0;

  // record FIFO: link writes at 100 MHz, core reads at 140 MHz
  fifo_check #(
    .ENTRY_FIFO (1'b0), .DEPTH (8), .WR_HALF (5.0), .RD_HALF (3.571), .SEED (11)
  ) u_record (
    .source_rst_n (source_rst_n),
    .stall_reader (stall_reader),
    .failures     (record_failures),
    .transfers    (record_transfers)
  );

  // entry FIFO: core writes, link reads
  fifo_check #(
    .ENTRY_FIFO (1'b1), .DEPTH (4), .WR_HALF (3.571), .RD_HALF (5.0), .SEED (23)
  ) u_entry (
    .source_rst_n (source_rst_n),
    .stall_reader (stall_reader),
    .failures     (entry_failures),
    .transfers    (entry_transfers)
  );

  // a reader much slower than its writer, on an odd period
  fifo_check #(
    .ENTRY_FIFO (1'b0), .DEPTH (8), .WR_HALF (3.571), .RD_HALF (11.83), .SEED (37)
  ) u_slow (
    .source_rst_n (source_rst_n),
    .stall_reader (stall_reader),
    .failures     (slow_failures),
    .transfers    (slow_transfers)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $error("check failed: %s", what);
    end
  endtask

  // capacity with the reader stopped
  task automatic check_depth(input int depth, input int accepted, input string name);
    check(accepted == depth, $sformatf("%s holds %0d entries, expected %0d", name, accepted, depth));
  endtask

  int record_before;
  int entry_before;

  // Reset edges are kept off the clock edges, where the scoreboard would
  // race with the writer.
  initial begin
    #53.3 source_rst_n = 1'b1;
    #5000;

    // reset in the middle of traffic, asynchronous to both clocks
    source_rst_n = 1'b0;
    #1.7;
    check(u_record.wr_in_reset && u_record.wr_full, "record FIFO write side in reset");
    check(u_entry.wr_in_reset && u_entry.wr_full, "entry FIFO write side in reset");
    #40;
    check(!u_record.rd_valid && !u_entry.rd_valid, "no read data in reset");
    source_rst_n = 1'b1;
    #100;
    check(!u_record.wr_in_reset && !u_entry.wr_in_reset, "write sides out of reset");
    record_before = record_transfers;
    entry_before  = entry_transfers;
    #5000;
    check(record_transfers > record_before + 100, "record FIFO moves after reset");
    check(entry_transfers > entry_before + 100, "entry FIFO moves after reset");

    // fill with the readers stopped
    stall_reader = 1'b1;
    #500;
    check(u_record.expected.size() == 8, $sformatf("record FIFO holds %0d", u_record.expected.size()));
    check(u_entry.expected.size() == 4, $sformatf("entry FIFO holds %0d", u_entry.expected.size()));
    check(u_record.wr_full && u_entry.wr_full, "full flags set");
    stall_reader = 1'b0;
    #3000.13;

    // second reset, short, released near a clock edge
    source_rst_n = 1'b0;
    #0.3;
    source_rst_n = 1'b1;
    #5000;

    failures += record_failures + entry_failures + slow_failures;
    check(record_transfers > 800 && entry_transfers > 600 && slow_transfers > 250, "enough traffic");
    $display("tb_fifo: record %0d, entry %0d, slow %0d transfers, %0d failures",
             record_transfers, entry_transfers, slow_transfers, failures);
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    if (failures != 0)
      $fatal(1, "tb_fifo failed");
    $finish;
  end

endmodule
