// ===========================================================================
// tb_link_rx.sv  Unit bench for input link framing and counters
// ===========================================================================

module tb_link_rx;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_sop = 1'b0;
  logic [15:0] in_data = '0;
  logic        fifo_in_reset = 1'b0;
  logic        fifo_full = 1'b0;
  logic        fifo_push;
  logic [63:0] fifo_data;
  logic [15:0] malformed_gray;
  logic [15:0] reset_drops_gray;
  logic [15:0] overflow_gray;

  int          failures = 0;
  int          checks = 0;
  logic [63:0] expected [$];
  int          pushes = 0;

  link_rx u_dut (.*);

  always #5 clk = ~clk;

  function automatic int gray_value(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int index = 14; index >= 0; index--)
      binary[index] = binary[index + 1] ^ gray[index];
    return int'(binary);
  endfunction

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("check failed: %s", what);
    end
  endtask

  // push scoreboard
  always @(posedge clk) begin
    if (fifo_push) begin
      pushes++;
      if (expected.size() == 0) begin
        failures++;
        $error("unexpected push %h", fifo_data);
      end else begin
        logic [63:0] want;
        want = expected.pop_front();
        checks++;
        if (fifo_data !== want) begin
          failures++;
          $error("push %h, expected %h", fifo_data, want);
        end
      end
    end
  end

  // counters move by at most one a cycle
  logic [15:0] last_malformed = '0;
  logic [15:0] last_reset_drops = '0;
  logic [15:0] last_overflow = '0;

  always @(posedge clk) begin
    if (gray_value(malformed_gray) - gray_value(last_malformed) > 1 ||
        gray_value(reset_drops_gray) - gray_value(last_reset_drops) > 1 ||
        gray_value(overflow_gray) - gray_value(last_overflow) > 1) begin
      failures++;
      $error("a counter stepped by more than one");
    end
    last_malformed   <= malformed_gray;
    last_reset_drops <= reset_drops_gray;
    last_overflow    <= overflow_gray;
  end

  task automatic beat(input bit valid, input bit sop, input logic [15:0] data);
    @(negedge clk);
    in_valid = valid;
    in_sop   = sop;
    in_data  = data;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) beat(1'b0, 1'b0, 16'hDEAD);
  endtask

  // four beats, header first
  task automatic send(input logic [63:0] record, input int beats = 4);
    for (int index = 0; index < beats; index++)
      beat(1'b1, index == 0, record[16 * index +: 16]);
  endtask

  function automatic logic [63:0] make_record(input logic [3:0] opcode, input int seed);
    logic [63:0] record;
    record = {seed[15:0], ~seed[15:0], seed[7:0], 8'hA5, seed[11:0], opcode};
    return record;
  endfunction

  task automatic settle();
    idle(4);
  endtask

  int malformed_expected = 0;

  initial begin
    logic [63:0] record;

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    idle(2);

    // legal fail record and marker
    record = make_record(4'd1, 1);
    expected.push_back(record);
    send(record);
    record = make_record(4'd2, 2);
    expected.push_back(record);
    send(record);
    settle();
    check(pushes == 2, "two legal records pushed");
    check(gray_value(malformed_gray) == 0, "no malformed count yet");

    // illegal opcodes
    send(make_record(4'd0, 3));
    send(make_record(4'd3, 4));
    send(make_record(4'd15, 5));
    malformed_expected += 3;
    settle();
    check(gray_value(malformed_gray) == malformed_expected, "illegal opcodes counted once each");

    // header while a record is open
    send(make_record(4'd1, 6), 2);
    record = make_record(4'd1, 7);
    expected.push_back(record);
    send(record);
    malformed_expected += 1;
    settle();
    check(gray_value(malformed_gray) == malformed_expected, "restarted record counted");
    check(pushes == 3, "record after restart pushed");

    // beats without a header, one count per beat
    beat(1'b1, 1'b0, 16'h0001);
    beat(1'b1, 1'b0, 16'h0002);
    beat(1'b1, 1'b0, 16'h0003);
    malformed_expected += 3;
    settle();
    check(gray_value(malformed_gray) == malformed_expected, "stray beats counted per beat");

    // valid low inside a record
    send(make_record(4'd1, 8), 3);
    idle(1);
    malformed_expected += 1;
    settle();
    check(gray_value(malformed_gray) == malformed_expected, "gap counted once");
    check(pushes == 3, "cut record not pushed");

    // back to back records
    for (int index = 0; index < 6; index++) begin
      record = make_record(4'd1 + 4'(index % 2), 20 + index);
      expected.push_back(record);
      send(record);
    end
    settle();
    check(pushes == 9, "back-to-back records pushed");

    // illegal record followed at once by a stray beat, two counts on two cycles
    send(make_record(4'd7, 30));
    beat(1'b1, 1'b0, 16'h0004);
    malformed_expected += 2;
    settle();
    check(gray_value(malformed_gray) == malformed_expected, "illegal then stray counted");

    // core in reset
    fifo_in_reset = 1'b1;
    send(make_record(4'd1, 40));
    send(make_record(4'd2, 41));
    settle();
    fifo_in_reset = 1'b0;
    check(gray_value(reset_drops_gray) == 2, "records in core reset dropped and counted");
    check(gray_value(overflow_gray) == 0, "no overflow in reset");

    // full FIFO
    fifo_full = 1'b1;
    send(make_record(4'd1, 50));
    settle();
    fifo_full = 1'b0;
    check(gray_value(overflow_gray) == 1, "record to a full FIFO counted");
    check(pushes == 9, "nothing pushed in reset or when full");

    // link reset clears the counters
    rst_n = 1'b0;
    idle(2);
    rst_n = 1'b1;
    idle(2);
    check(malformed_gray == 16'd0 && reset_drops_gray == 16'd0 && overflow_gray == 16'd0, "counters cleared by reset");

    check(expected.size() == 0, "every expected record pushed");
    $display("tb_link_rx: %0d checks, %0d failures", checks, failures);
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    if (failures != 0)
      $fatal(1, "tb_link_rx failed");
    $finish;
  end

endmodule
