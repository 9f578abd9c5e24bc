// ===========================================================================
// lane_tb.sv  Self-checking lane testbench against a byte-array model
// ===========================================================================

`timescale 1ns / 1ps

module lane_tb;

  parameter int LANES = 4;
  parameter int INDEX = 1;

  localparam int SWD_LIMIT    = (LANES == 2) ? 512 : 1024;
  localparam int CSL_LIMIT    = (LANES == 2) ? 384 : 768;
  localparam int STRIPE_LIMIT = (LANES == 2) ? 64  : 128;

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        active = 1'b0;
  logic [23:0] thresh = 24'h04_0808;
  logic [23:0] geom = 24'h55_3F6C;
  logic        in_valid = 1'b0;
  logic [1:0]  in_nibble = '0;
  logic [3:0]  in_mask = '0;
  logic [3:0]  in_bank = '0;
  logic [17:0] in_row = '0;
  logic [9:0]  in_col = '0;
  logic        unit_room = 1'b1;
  logic        out_valid;
  logic [1:0]  out_nibble;
  logic        out_filtered;
  logic        out_unmapped;
  logic [2:0]  out_fold;
  logic [9:0]  out_swd;
  logic [9:0]  out_csl;
  logic [6:0]  out_stripe;
  logic [3:0]  out_residual;
  logic [3:0]  out_bank;
  logic        bist_sel = 1'b0;
  logic        bist_port_b = 1'b0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_check = 1'b0;
  logic        bist_expect = 1'b0;
  logic [1:0]  bist_fail;

  always #3.571 clk = ~clk;

  lane #(
    .LANES (LANES),
    .INDEX (INDEX)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .active       (active),
    .thresh       (thresh),
    .geom         (geom),
    .in_valid     (in_valid),
    .in_nibble    (in_nibble),
    .in_mask      (in_mask),
    .in_bank      (in_bank),
    .in_row       (in_row),
    .in_col       (in_col),
    .unit_room    (unit_room),
    .out_valid    (out_valid),
    .out_nibble   (out_nibble),
    .out_filtered (out_filtered),
    .out_unmapped (out_unmapped),
    .out_fold     (out_fold),
    .out_swd      (out_swd),
    .out_csl      (out_csl),
    .out_stripe   (out_stripe),
    .out_residual (out_residual),
    .out_bank     (out_bank),
    .bist_sel     (bist_sel),
    .bist_port_b  (bist_port_b),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail)
  );

  // ------------------------------------------------------------------------
  // Model state
  // ------------------------------------------------------------------------
  byte unsigned swd_count    [2][1024];
  byte unsigned csl_count    [2][768];
  byte unsigned stripe_count [2][128][2];

  typedef struct {
    int          due;
    logic [1:0]  nibble;
    logic        filtered;
    logic        unmapped;
    logic [2:0]  fold;
    logic [9:0]  swd;
    logic [9:0]  csl;
    logic [6:0]  stripe;
    logic [3:0]  residual;
    logic [3:0]  bank;
  } result_t;

  result_t expected [$];
  logic    room_at  [int];
  logic [1:0] fail_at [int];

  int now;
  int errors;
  int records;

  // expected port clock edges
  int expect_a0;
  int expect_b0;
  int expect_a1;
  int expect_b1;

  // coverage
  int cover_fold [3];
  int cover_filtered;
  int cover_clamp;
  int cover_saturate;
  int cover_unmapped;
  int cover_residual;
  int cover_forward_newer;
  int cover_forward_older;
  int cover_bist_caught;
  int cover_stale_history;
  int cover_stripe_carry;

  // ------------------------------------------------------------------------
  // Port clock edge counters
  // ------------------------------------------------------------------------
  int edges_a0;
  int edges_b0;
  int edges_a1;
  int edges_b1;
  int edges_root;

  always @(posedge dut.u_count0.port_a_clk) if (rst_n) edges_a0++;
  always @(posedge dut.u_count0.port_b_clk) if (rst_n) edges_b0++;
  always @(posedge dut.u_count1.port_a_clk) if (rst_n) edges_a1++;
  always @(posedge dut.u_count1.port_b_clk) if (rst_n) edges_b1++;
  always @(posedge dut.lane_clk)            if (rst_n) edges_root++;

  always @(posedge clk) begin
    if (dut.stage[4] && dut.modify_mapped) begin
      if (dut.u_count0.use_entry[!dut.u_count0.next_entry] != 0 || dut.u_count1.use_entry[!dut.u_count1.next_entry] != 0)
        cover_forward_newer++;
      if (dut.u_count0.use_entry[dut.u_count0.next_entry] != 0 || dut.u_count1.use_entry[dut.u_count1.next_entry] != 0)
        cover_forward_older++;
    end
  end

  // ------------------------------------------------------------------------
  // Cycle stepping and output checks
  // ------------------------------------------------------------------------
  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", now, text);
  endtask

  task automatic check_outputs();
    result_t e;
    if (out_valid) begin
      if (expected.size() == 0) begin
        fail("unexpected out_valid");
      end else begin
        e = expected.pop_front();
        if (e.due != now)
          fail($sformatf("result due in cycle %0d came in cycle %0d", e.due, now));
        if (out_nibble !== e.nibble || out_filtered !== e.filtered || out_unmapped !== e.unmapped
            || out_fold !== e.fold || out_swd !== e.swd || out_csl !== e.csl || out_stripe !== e.stripe
            || out_residual !== e.residual || out_bank !== e.bank)
          fail($sformatf({"result nibble %0d filt %b unm %b fold %b swd %0d csl %0d stripe %0d res %h bank %0d,",
                          " expected nibble %0d filt %b unm %b fold %b swd %0d csl %0d stripe %0d res %h bank %0d"},
                         out_nibble, out_filtered, out_unmapped, out_fold, out_swd, out_csl, out_stripe,
                         out_residual, out_bank, e.nibble, e.filtered, e.unmapped, e.fold, e.swd, e.csl,
                         e.stripe, e.residual, e.bank));
      end
    end else if (expected.size() != 0 && expected[0].due <= now) begin
      fail($sformatf("missing result due in cycle %0d", expected[0].due));
      void'(expected.pop_front());
    end
  endtask

  task automatic check_bist();
    logic [1:0] want;
    want = fail_at.exists(now) ? fail_at[now] : 2'b00;
    if (bist_fail !== want)
      fail($sformatf("bist_fail %b, expected %b", bist_fail, want));
    if (fail_at.exists(now) && want != 2'b00)
      cover_bist_caught++;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    check_bist();
    @(posedge clk);
    #0.5;
    now++;
    check_outputs();
    in_valid    = 1'b0;
    bist_sel    = 1'b0;
    bist_port_b = 1'b0;
    bist_write  = 1'b0;
    bist_read   = 1'b0;
    bist_check  = 1'b0;
    bist_expect = 1'b0;
    unit_room   = room_at.exists(now) ? room_at[now] : 1'($urandom);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  // ------------------------------------------------------------------------
  // Model
  // ------------------------------------------------------------------------
  function automatic int effective(input int value);
    if (value == 0)
      return 1;
    if (value == 255)
      return 254;
    return value;
  endfunction

  function automatic int lowmask(input int bits);
    return (1 << bits) - 1;
  endfunction

  function automatic result_t decide(input logic [1:0] nibble, input logic [3:0] mask, input logic [3:0] bank,
                                     input logic [17:0] row, input logic [9:0] col, input logic room);
    result_t r;
    int swd;
    int csl;
    int stripe;
    int mat;
    int half;
    int side;
    int n;
    int s;
    int k;
    int a;
    int o;
    int s_new;
    int k_new;
    int a_new;
    int t_swd;
    int t_csl;
    int t_adj;
    bit reach_s;
    bit reach_k;
    bit reach_t;

    swd    = (int'(bank) << geom[7:4]) | ((int'(row) >> geom[3:0]) & lowmask(geom[7:4]));
    mat    = int'(row) >> geom[11:8];
    stripe = (int'(bank) << geom[15:12]) | ((mat + int'(col[0])) & lowmask(geom[15:12]));
    csl    = (int'(bank) << geom[23:20]) | ((int'(col) >> geom[19:16]) & lowmask(geom[23:20]));
    if (((stripe >= STRIPE_LIMIT) != (((int'(bank) << geom[15:12]) | (mat & lowmask(geom[15:12]))) >= STRIPE_LIMIT))
        && swd < SWD_LIMIT && csl < CSL_LIMIT)
      cover_stripe_carry++;
    half   = (LANES == 2) ? int'(nibble[0]) : 0;
    side   = int'(col[0]);
    n      = $countones(mask);
    t_swd  = effective(int'(thresh[7:0]));
    t_csl  = effective(int'(thresh[15:8]));
    t_adj  = effective(int'(thresh[23:16]));

    r.nibble   = nibble;
    r.bank     = bank;
    r.swd      = swd[9:0];
    r.csl      = csl[9:0];
    r.stripe   = stripe[6:0];
    r.filtered = 1'b0;
    r.unmapped = 1'b0;
    r.fold     = 3'b000;
    r.residual = mask;

    if (swd >= SWD_LIMIT || csl >= CSL_LIMIT || stripe >= STRIPE_LIMIT) begin
      r.unmapped = 1'b1;
      cover_unmapped++;
      return r;
    end

    expect_b0 += 1;
    expect_b1 += 2;
    s = swd_count[half][swd];
    k = csl_count[half][csl];
    a = stripe_count[half][stripe][side];
    o = stripe_count[half][stripe][1-side];

    if (s == 255 || k == 255 || (a == 255 && o == 255)) begin
      r.filtered = 1'b1;
      r.residual = 4'd0;
      cover_filtered++;
      return r;
    end

    expect_a0 += 1;
    expect_a1 += 2;
    s_new = s + n;
    k_new = k + n;
    a_new = (a + n > 254) ? 254 : a + n;
    if (a + n > 254 && !(a_new >= t_adj && o >= t_adj))
      cover_saturate++;
    reach_s = s_new >= t_swd;
    reach_k = k_new >= t_csl;
    reach_t = a_new >= t_adj && o >= t_adj;

    if ((reach_s || reach_k || reach_t) && room) begin
      r.fold     = {reach_t, reach_k, reach_s};
      r.residual = 4'd0;
      swd_count[half][swd] = reach_s ? 8'hFF : 8'(s_new);
      csl_count[half][csl] = reach_k ? 8'hFF : 8'(k_new);
      stripe_count[half][stripe][side] = reach_t ? 8'hFF : 8'(a_new);
      if (reach_t)
        stripe_count[half][stripe][1-side] = 8'hFF;
      if (reach_s)
        cover_fold[0]++;
      if (reach_k)
        cover_fold[1]++;
      if (reach_t)
        cover_fold[2]++;
    end else begin
      if (reach_s || reach_k || reach_t)
        cover_clamp++;
      else
        cover_residual++;
      swd_count[half][swd] = reach_s ? 8'(t_swd - 1) : 8'(s_new);
      csl_count[half][csl] = reach_k ? 8'(t_csl - 1) : 8'(k_new);
      stripe_count[half][stripe][side] = reach_t ? 8'(t_adj - 1) : 8'(a_new);
    end
    return r;
  endfunction

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------
  task automatic send(input logic [1:0] nibble, input logic [3:0] mask, input logic [3:0] bank,
                      input logic [17:0] row, input logic [9:0] col, input logic room, input int gap);
    result_t r;
    in_valid  = 1'b1;
    in_nibble = nibble;
    in_mask   = mask;
    in_bank   = bank;
    in_row    = row;
    in_col    = col;
    room_at[now + 4] = room;
    r = decide(nibble, mask, bank, row, col, room);
    r.due = now + 5;
    expected.push_back(r);
    records++;
    repeat (gap) next_cycle();
  endtask

  function automatic logic [1:0] pick_nibble();
    if (LANES == 2)
      return 2'(2 * INDEX + int'($urandom_range(0, 1)));
    return 2'(INDEX);
  endfunction

  function automatic logic [3:0] pick_mask();
    logic [3:0] mask;
    mask = 4'($urandom_range(1, 15));
    return mask;
  endfunction

  // Records on one SWD word, one CSL word and both sides of the two stripes
  // of one stripe word. The SWD is taken from the low row bits here, so that
  // the mat can change under one SWD word.
  task automatic burst_one_word(input int count, input int room_percent, input int max_gap);
    logic [17:0] row;
    logic [9:0]  col;
    geom = 24'h55_3F60;
    repeat (count) begin
      row = {3'($urandom_range(1, 3)), 9'($urandom), 4'd5, 2'($urandom)};
      col = {3'd1, 2'($urandom_range(0, 3)), 4'($urandom), 1'($urandom)};
      send(pick_nibble(), pick_mask(), 4'd0, row, col, 1'($urandom_range(0, 99) < room_percent),
           $urandom_range(2, max_gap));
    end
  endtask

  // Records over a few words of a few banks.
  task automatic burst_pool(input int count, input int room_percent, input int max_gap);
    logic [17:0] row;
    logic [9:0]  col;
    logic [3:0]  bank;
    repeat (count) begin
      bank = 4'($urandom_range(0, 1)) << 3;
      row  = {2'($urandom_range(0, 1)), 1'($urandom), 3'($urandom), 12'($urandom)};
      col  = {2'($urandom_range(0, 1)), 3'($urandom), 4'($urandom), 1'($urandom)};
      send(pick_nibble(), pick_mask(), bank, row, col, 1'($urandom_range(0, 99) < room_percent),
           $urandom_range(2, max_gap));
    end
  endtask

  task automatic burst_random(input int count, input int room_percent, input int max_gap);
    repeat (count)
      send(pick_nibble(), pick_mask(), 4'($urandom), 18'($urandom), 10'($urandom),
           1'($urandom_range(0, 99) < room_percent), $urandom_range(2, max_gap));
  endtask

  // ------------------------------------------------------------------------
  // Memory test and clear
  // ------------------------------------------------------------------------
  task automatic clear_counts();
    for (int address = 0; address < 256; address++) begin
      bist_sel   = 1'b1;
      bist_write = 1'b1;
      bist_addr  = 8'(address);
      bist_data  = 1'b0;
      next_cycle();
    end
    expect_a0 += 256;
    expect_a1 += 256;
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 1024; i++)
        swd_count[h][i] = 0;
      for (int i = 0; i < 768; i++)
        csl_count[h][i] = 0;
      for (int i = 0; i < 128; i++) begin
        stripe_count[h][i][0] = 0;
        stripe_count[h][i][1] = 0;
      end
    end
  endtask

  task automatic bist_write_word(input logic port_b, input logic [7:0] address, input logic data);
    bist_sel    = 1'b1;
    bist_port_b = port_b;
    bist_write  = 1'b1;
    bist_addr   = address;
    bist_data   = data;
    if (port_b) begin
      expect_b0++;
      expect_b1++;
    end else begin
      expect_a0++;
      expect_a1++;
    end
    next_cycle();
  endtask

  // A read issued now is compared two cycles later, and the outcome is out
  // one cycle after the compare.
  task automatic bist_read_word(input logic port_b, input logic [7:0] address, input logic [1:0] fails);
    bist_sel    = 1'b1;
    bist_port_b = port_b;
    bist_read   = 1'b1;
    bist_addr   = address;
    fail_at[now + 3] = fails;
    if (port_b) begin
      expect_b0++;
      expect_b1++;
    end else begin
      expect_a0++;
      expect_a1++;
    end
  endtask

  task automatic bist_hold(input logic expect_value);
    bist_sel    = 1'b1;
    bist_check  = 1'b1;
    bist_expect = expect_value;
  endtask

  task automatic bist_sequence();
    // ones by port A, zeros by port B
    bist_write_word(1'b0, 8'd5, 1'b1);
    bist_write_word(1'b1, 8'd7, 1'b0);
    bist_write_word(1'b1, 8'd9, 1'b1);

    // good read on port B
    bist_read_word(1'b1, 8'd5, 2'b00);
    next_cycle();
    bist_sel = 1'b1;
    next_cycle();
    bist_hold(1'b1);
    next_cycle();

    // wrong expected value on port B
    bist_read_word(1'b1, 8'd5, 2'b11);
    next_cycle();
    bist_sel = 1'b1;
    next_cycle();
    bist_hold(1'b0);
    next_cycle();

    // back-to-back reads on both ports, wrong value on the second
    bist_read_word(1'b0, 8'd7, 2'b00);
    next_cycle();
    bist_read_word(1'b1, 8'd9, 2'b11);
    next_cycle();
    bist_hold(1'b0);
    next_cycle();
    bist_hold(1'b0);
    next_cycle();

    // wrong expected value on port A
    bist_read_word(1'b0, 8'd9, 2'b11);
    next_cycle();
    bist_sel = 1'b1;
    next_cycle();
    bist_hold(1'b0);
    next_cycle();
    idle(3);
  endtask

  // ------------------------------------------------------------------------
  // Memory image and idle checks
  // ------------------------------------------------------------------------
  function automatic logic [31:0] model_word(input int memory, input int address);
    int half;
    int word;
    logic [31:0] value;
    half = (LANES == 2) ? address / 128 : 0;
    word = (LANES == 2) ? address % 128 : address;
    value = '0;
    if (memory == 0) begin
      for (int b = 0; b < 4; b++)
        value[8*b +: 8] = swd_count[half][4*word + b];
    end else if (word < CSL_LIMIT / 4) begin
      for (int b = 0; b < 4; b++)
        value[8*b +: 8] = csl_count[half][4*word + b];
    end else begin
      for (int b = 0; b < 4; b++)
        value[8*b +: 8] = stripe_count[half][2*(word - CSL_LIMIT / 4) + b / 2][b % 2];
    end
    return value;
  endfunction

  task automatic check_image(input string label);
    logic [31:0] got;
    int bad;
    bad = 0;
    for (int address = 0; address < 256; address++) begin
      got = dut.u_count0.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      if (got !== model_word(0, address)) begin
        bad++;
        if (bad < 5)
          fail($sformatf("%s: memory 0 word %0d is %h, expected %h", label, address, got, model_word(0, address)));
      end
      got = dut.u_count1.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      if (got !== model_word(1, address)) begin
        bad++;
        if (bad < 5)
          fail($sformatf("%s: memory 1 word %0d is %h, expected %h", label, address, got, model_word(1, address)));
      end
    end
    if (bad > 0)
      fail($sformatf("%s: %0d memory words differ", label, bad));
  endtask

  task automatic check_edges(input string label);
    if (edges_a0 != expect_a0 || edges_b0 != expect_b0 || edges_a1 != expect_a1 || edges_b1 != expect_b1)
      fail($sformatf("%s: port clock edges A0 %0d B0 %0d A1 %0d B1 %0d, expected %0d %0d %0d %0d", label,
                     edges_a0, edges_b0, edges_a1, edges_b1, expect_a0, expect_b0, expect_a1, expect_b1));
  endtask

  // Drains the pipeline, then checks that the root clock stops.
  task automatic settle(input string label);
    int root;
    idle(8);
    if (expected.size() != 0)
      fail($sformatf("%s: %0d results outstanding", label, expected.size()));
    root = edges_root;
    idle(20);
    if (edges_root != root)
      fail($sformatf("%s: root clock ran %0d edges while idle", label, edges_root - root));
    check_image(label);
    check_edges(label);
  endtask

  // ------------------------------------------------------------------------
  // Test sequence
  // ------------------------------------------------------------------------
  initial begin
    logic [1:0] nibble;
    repeat (3) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    idle(3);

    // clear through the test pins
    clear_counts();
    settle("clear");
    active = 1'b1;

    // one word every two cycles
    thresh = {8'd30, 8'd40, 8'd24};
    burst_one_word(200, 100, 2);
    settle("one word");

    // folds at each threshold
    for (int t = 0; t < 12; t++) begin
      int value;
      value = (t < 6) ? t : (t == 6) ? 8 : (t == 7) ? 17 : (t == 8) ? 100 : (t == 9) ? 253 : (t == 10) ? 254 : 255;
      thresh = {8'(value), 8'(value), 8'(value)};
      clear_counts();
      burst_one_word((value > 100) ? 900 : 150, 100, 2);
      settle($sformatf("threshold %0d", value));
    end

    // stripe saturation at 254 and both-side fold
    thresh = 24'hFF_FFFF;
    clear_counts();
    nibble = pick_nibble();
    repeat (80) begin
      send(nibble, 4'hF, 4'd0, {3'd3, 3'($urandom), 12'($urandom)}, {5'($urandom), 4'($urandom), 1'b0},
           1'b1, 2);
      send(nibble, 4'hF, 4'd0, {3'd2, 3'($urandom), 12'($urandom)}, {5'($urandom), 4'($urandom), 1'b0},
           1'b1, 2);
    end
    repeat (80) begin
      send(nibble, 4'hF, 4'd0, {3'd2, 3'($urandom), 12'($urandom)}, {5'($urandom), 4'($urandom), 1'b1},
           1'b1, 2);
      send(nibble, 4'hF, 4'd0, {3'd1, 3'($urandom), 12'($urandom)}, {5'($urandom), 4'($urandom), 1'b1},
           1'b1, 2);
    end
    settle("stripe");

    // unit room low
    thresh = {8'd12, 8'd20, 8'd10};
    clear_counts();
    burst_one_word(300, 30, 3);
    burst_pool(300, 50, 3);
    settle("unit room");

    // unmapped records, with the geometry changed between records
    geom = 24'h67_3F7C;
    burst_pool(200, 80, 3);
    for (int i = 0; i < 200; i++) begin
      if (i % 20 == 0)
        geom = ($urandom_range(0, 1) == 0) ? 24'h55_3F6C : 24'h67_3F7C;
      if (i % 30 == 0)
        thresh = {8'($urandom_range(0, 40)), 8'($urandom_range(0, 40)), 8'($urandom_range(0, 40))};
      burst_random(1, 70, 3);
    end
    settle("unmapped");
    geom = 24'h55_3F6C;

    // random geometry, with runs of ones under the mat shift
    thresh = {8'd60, 8'd60, 8'd60};
    for (int i = 0; i < 3000; i++) begin
      logic [17:0] row;
      geom = 24'($urandom);
      row  = 18'($urandom);
      if (i % 2 == 0)
        row = row | 18'((1 << $urandom_range(0, 17)) - 1);
      send(pick_nibble(), pick_mask(), 4'($urandom), row, 10'($urandom), 1'($urandom_range(0, 99) < 80),
           $urandom_range(2, 3));
    end
    for (int i = 0; i < 1000; i++) begin
      logic [17:0] row;
      int bits;
      int shift;
      bits  = (LANES == 2) ? 6 : 7;
      shift = $urandom_range(0, 10);
      geom  = {4'($urandom_range(0, bits + 2)), 4'($urandom), 4'($urandom_range(bits + 1, 15)), 4'(shift),
               4'($urandom_range(0, bits + 3)), 4'($urandom)};
      row   = 18'($urandom) & ~(18'h3FFFF << shift);
      row   = row | (18'((1 << bits) - 1) << shift);
      if ($urandom_range(0, 1) == 0)
        row = row | (18'($urandom) << (shift + bits));
      else if ($urandom_range(0, 1) == 0)
        row = row | (18'h3FFFF << (shift + bits));
      send(pick_nibble(), pick_mask(), 4'd0, row, {9'($urandom), 1'($urandom_range(0, 3) != 0)}, 1'b1,
           $urandom_range(2, 3));
    end
    settle("geometry");
    geom = 24'h55_3F6C;

    // memory test, and stale history across a clear
    bist_sequence();
    thresh = {8'd20, 8'd30, 8'd40};
    clear_counts();
    burst_one_word(3, 100, 2);
    settle("before clear");
    clear_counts();
    cover_stale_history++;
    burst_one_word(3, 100, 2);
    settle("after clear");

    // mixed soak
    for (int i = 0; i < 8; i++) begin
      thresh = {8'($urandom_range(0, 60)), 8'($urandom_range(0, 60)), 8'($urandom_range(0, 60))};
      burst_pool(300, 85, 4);
      burst_one_word(100, 85, 2);
      burst_random(50, 85, 6);
      if (i % 3 == 2) begin
        settle("soak");
        clear_counts();
      end
    end
    settle("soak end");

    // inactive lane
    active = 1'b0;
    idle(30);
    if ($test$plusargs("inactive_record")) begin
      send(pick_nibble(), 4'h1, 4'd0, 18'd0, 10'd0, 1'b1, 2);
      idle(10);
    end
    settle("inactive");

    $display("records %0d, folds swd %0d csl %0d stripe %0d, filtered %0d, clamped %0d, saturated %0d",
             records, cover_fold[0], cover_fold[1], cover_fold[2], cover_filtered, cover_clamp, cover_saturate);
    $display("unmapped %0d, residual %0d, forwarded newer %0d older %0d, bist mismatches caught %0d, stripe carry %0d",
             cover_unmapped, cover_residual, cover_forward_newer, cover_forward_older, cover_bist_caught,
             cover_stripe_carry);
    if (cover_fold[0] == 0 || cover_fold[1] == 0 || cover_fold[2] == 0 || cover_filtered == 0 || cover_clamp == 0
        || cover_saturate == 0 || cover_unmapped == 0 || cover_forward_newer == 0 || cover_forward_older == 0
        || cover_bist_caught != 3 || cover_stale_history == 0 || cover_stripe_carry == 0)
      fail("a scenario was not reached");
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
