// ===========================================================================
// tb_reset_order.sv  Unit bench for the soft reset order
// ===========================================================================

module tb_reset_order;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam real   CORE_PERIOD      = 7.142;
  localparam real   CLOCK_TO_OUTPUT  = 0.4;
  localparam real   CLEAR_SPREAD     = 1.5;
  localparam real   CLEAR_WINDOW     = CLOCK_TO_OUTPUT + CLEAR_SPREAD;
  localparam real   SWEEP_PERIOD     = 10.0;
  localparam real   SWEEP_FIRST      = -2.0;
  localparam real   SWEEP_STEP       = 0.05;
  localparam int    SWEEP_STEPS      = 200;
  localparam int    TAKE_SPACING     = 8;
  localparam int    HOLD_CYCLES      = 16;
  localparam int    PRINT_LIMIT      = 4;
  localparam real   WATCHDOG         = 4.0e6;

  localparam int    WINDOW_RATES     = 2;
  localparam int    WINDOW_PHASES    = 7;
  localparam real   WINDOW_PERIOD [WINDOW_RATES]  = '{10.0, 40.0};
  localparam real   WINDOW_PHASE  [WINDOW_PHASES] = '{0.05, 0.2, 0.35, 0.5, 0.65, 0.8, 0.95};

  localparam real   SLOW_PERIOD      = 2000.0;
  localparam real   CTRL_SPACING     = 2800.0;
  localparam real   DRAINED_LEAD     = 500.0;
  localparam real   WAITING_LEAD     = 60.0;
  localparam real   STOP_TAIL        = 3000.0;
  localparam int    SLOW_PHASES      = 4;
  localparam real   SLOW_PHASE    [SLOW_PHASES]   = '{0.1, 0.35, 0.65, 0.9};
  localparam int    BACKLOG_TRIALS   = 4;
  localparam int    LINK_RESET_EDGES = 3;
  localparam int    SETTLE_EDGES     = 60;
  localparam int    RESUME_RECORDS   = 4;
  localparam int    RESUME_ENTRIES   = 2;
  localparam real   NEVER            = 1.0e12;

  localparam int    SCENARIOS        = 7;
  localparam string SCENARIO_NAME [SCENARIOS]     = '{"link_stop", "link_stop_after_edge", "link_slow",
                                                      "core_stop", "core_stop_after_edge", "core_slow",
                                                      "core_backlog"};

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic core_clk = 1'b0;
  real  core_next_rise = 2.0;
  real  core_target = -1.0;
  bit   core_on_target = 1'b0;

  // A set or clear edge is placed by stretching one low phase, so that a
  // later rising edge lands on the target time.
  always begin
    #(core_next_rise - $realtime);
    core_clk = 1'b1;
    #(CORE_PERIOD / 2.0);
    core_clk = 1'b0;
    core_next_rise = core_next_rise + CORE_PERIOD;
    if (!core_on_target && core_target >= core_next_rise) begin
      core_next_rise = core_target - CORE_PERIOD * $floor((core_target - core_next_rise) / CORE_PERIOD);
      core_on_target = 1'b1;
    end
  end

  // A stopped lnk_clk rests low and restarts with a rising edge
  logic lnk_clk = 1'b0;
  real  link_period = SWEEP_PERIOD;
  real  link_next_rise = 1.0;
  bit   link_run = 1'b1;

  always begin
    #(link_next_rise - $realtime);
    if (!link_run) begin
      wait (link_run);
      link_next_rise = $realtime;
    end
    lnk_clk = 1'b1;
    link_next_rise = link_next_rise + link_period;
    #(link_period / 2.0);
    lnk_clk = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  logic        rst_n = 1'b0;
  logic        ctrl_core_rst = 1'b0;
  logic        ctrl_link_rst = 1'b0;
  logic        por_rst_n;
  logic        core_rst_n;
  logic        link_rst_n;
  logic        fifo_link_rst_n;
  logic        record_read_rst_n;
  logic        entry_write_rst_n;
  logic        link_ready;
  logic        record_hold;
  logic        entry_hold;

  logic        entry_push;
  logic [63:0] entry_data;
  logic        entry_full;
  logic        entry_in_reset;
  logic        head_valid;
  logic [63:0] head_data;
  logic        tx_pop;
  logic        out_valid;
  logic        out_sop;
  logic [7:0]  out_data;
  logic [15:0] sent_gray;

  logic        record_push;
  logic [63:0] record_data;
  logic        record_full;
  logic        record_in_reset;
  logic        record_pop;
  logic        record_valid;
  logic [63:0] record_head;

  reset_control u_resets (
    .core_clk          (core_clk),
    .lnk_clk           (lnk_clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .ctrl_core_rst     (ctrl_core_rst),
    .ctrl_link_rst     (ctrl_link_rst),
    .por_rst_n         (por_rst_n),
    .core_rst_n        (core_rst_n),
    .link_rst_n        (link_rst_n),
    .fifo_link_rst_n   (fifo_link_rst_n),
    .record_read_rst_n (record_read_rst_n),
    .entry_write_rst_n (entry_write_rst_n),
    .link_ready        (link_ready),
    .record_hold       (record_hold),
    .entry_hold        (entry_hold)
  );

  entry_fifo u_entry_fifo (
    .scan_en     (1'b0),
    .wr_clk      (core_clk),
    .wr_rst_n    (entry_write_rst_n),
    .wr_push     (entry_push),
    .wr_data     (entry_data),
    .wr_full     (entry_full),
    .wr_in_reset (entry_in_reset),
    .rd_clk      (lnk_clk),
    .rd_rst_n    (fifo_link_rst_n),
    .rd_pop      (tx_pop),
    .rd_valid    (head_valid),
    .rd_data     (head_data)
  );

  // Head as the transmitter sees it
  logic        seen_valid = 1'b0;
  logic [63:0] seen_data = '0;

  // Each head flop reaches the transmitter after the clock-to-output of the
  // flop that drives the reset and a delay of its own, spread over
  // CLEAR_SPREAD, with the valid flop last. Loads take the same delays,
  // which end long before the next edge.
  always @(head_valid)
    seen_valid <= #(CLEAR_WINDOW) head_valid;

  for (genvar index = 0; index < 64; index++) begin : g_head_bit
    localparam real DELAY = CLOCK_TO_OUTPUT + CLEAR_SPREAD * real'((index * 37) % 64) / 64.0;

    always @(head_data[index])
      seen_data[index] <= #(DELAY) head_data[index];
  end

  link_tx u_link_tx (
    .clk        (lnk_clk),
    .rst_n      (link_rst_n),
    .scan_en    (1'b0),
    .fifo_valid (seen_valid),
    .fifo_pop   (tx_pop),
    .fifo_data  (seen_data),
    .out_valid  (out_valid),
    .out_sop    (out_sop),
    .out_data   (out_data),
    .sent_gray  (sent_gray)
  );

  record_fifo u_record_fifo (
    .scan_en     (1'b0),
    .wr_clk      (lnk_clk),
    .wr_rst_n    (fifo_link_rst_n),
    .wr_push     (record_push),
    .wr_data     (record_data),
    .wr_full     (record_full),
    .wr_in_reset (record_in_reset),
    .rd_clk      (core_clk),
    .rd_rst_n    (record_read_rst_n),
    .rd_pop      (record_pop),
    .rd_valid    (record_valid),
    .rd_data     (record_head)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // failures by kind, the first few of each printed in every run part
  localparam int KINDS = 12;

  int failures = 0;
  int checks = 0;
  int kind_failures [KINDS];
  int kind_printed [KINDS];

  function automatic string kind_name(input int kind);
    case (kind)
      0:       return "entries";
      1:       return "edges in a clear";
      2:       return "takes in a head clear";
      3:       return "reset order";
      4:       return "records";
      5:       return "stimulus";
      6:       return "holds";
      7:       return "link side reset";
      8:       return "LINK_READY";
      9:       return "entry FIFO emptied";
      10:      return "entries from before a reset";
      default: return "completion and traffic";
    endcase
  endfunction

  task automatic check(input int kind, input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      kind_failures[kind]++;
      kind_printed[kind]++;
      if (kind_printed[kind] <= PRINT_LIMIT)
        $display("error: %0.3f ns: %s", $realtime, what);
      else if (kind_printed[kind] == PRINT_LIMIT + 1)
        $display("error: further failures of %s are counted only", kind_name(kind));
    end
  endtask

  // Whole words have complementary halves
  function automatic logic [63:0] whole_word(input logic [7:0] tag, input int number);
    logic [31:0] low;
    low = {tag, 24'(number)};
    return {~low, low};
  endfunction

  function automatic bit is_whole(input logic [63:0] word);
    return word[63:32] == ~word[31:0];
  endfunction

  function automatic real earlier(input real first, input real second);
    return first < second ? first : second;
  endfunction

  function automatic real later(input real first, input real second);
    return first > second ? first : second;
  endfunction

  // ---------------------------------------------------------------------------
  // Entry writer and receiver
  // ---------------------------------------------------------------------------

  // The streamer writes while the core runs, unless the FIFO is full or in
  // reset or the entry hold is up
  logic [63:0] written [$];
  int          entry_count = 0;
  real         first_write_after = NEVER;
  real         watch_from = NEVER;

  assign entry_push = core_rst_n & ~(entry_in_reset | entry_hold) & ~entry_full;

  always @(posedge core_clk) begin
    if (entry_push === 1'b1 && entry_full === 1'b0) begin
      written.push_back(entry_data);
      entry_count++;
      if ($realtime > watch_from && first_write_after == NEVER)
        first_write_after = $realtime;
    end
    entry_data <= whole_word(8'hE5, entry_count);
  end

  initial entry_data = whole_word(8'hE5, 0);

  // Beats sampled at lnk_clk as the far end takes them
  logic [63:0] beat_word;
  int          beats = 0;
  real         entry_start;
  real         last_entry_start = -1.0e9;
  real         last_loss_reset = -1.0e9;
  real         link_cut_time = -1.0e9;
  real         last_take = -1.0e9;
  int          entries_received = 0;
  int          entries_bad = 0;
  int          entries_cut = 0;
  int          entries_stale = 0;
  real         first_new_entry = NEVER;

  // soft reset records, one per CTRL bit, kept until its next set
  bit          soft_active      [2];
  int          soft_limit       [2];
  real         soft_set         [2] = '{NEVER, NEVER};
  real         soft_clear       [2];
  real         soft_fifo_fall   [2];
  real         soft_link_fall   [2];
  real         soft_ready_fall  [2];
  real         soft_entry_fall  [2];
  real         soft_overdue     [2];
  real         soft_done        [2];
  int          soft_link_edges  [2];
  int          soft_core_edges  [2];

  function automatic string bit_name(input int reset);
    return reset == 0 ? "CTRL.CORE_RST" : "CTRL.LINK_RST";
  endfunction

  task automatic entry_done(input logic [63:0] word);
    int found;
    int number;
    real due;
    found = -1;
    for (int index = 0; index < written.size() && found < 0; index++)
      if (written[index] == word)
        found = index;
    if (found < 0 || !is_whole(word)) begin
      entries_bad++;
      check(0, 1'b0, $sformatf("entry %h taken at %0.3f ns was never written or was sent before", word, entry_start));
    end else begin
      entries_received++;
      number = int'(word[23:0]);

      // A head taken just after its reset fell can still be whole, so
      // losses are allowed from a clear window before the last entry on.
      check(0, found == 0 || last_loss_reset > last_entry_start - CLEAR_WINDOW,
            $sformatf("%0d entries lost ahead of %h without a reset", found, word));
      for (int index = 0; index <= found; index++)
        void'(written.pop_front());
      last_entry_start = entry_start;

      // An entry written before a soft reset was set may leave only if the
      // transmitter took it before the link side's reset reached the head.
      for (int reset = 0; reset < 2; reset++) begin
        due = earlier(soft_fifo_fall[reset], soft_overdue[reset]);
        if (soft_set[reset] < NEVER && number < soft_limit[reset]) begin
          if (entry_start > due + CLOCK_TO_OUTPUT)
            entries_stale++;
          check(10, entry_start <= due + CLOCK_TO_OUTPUT,
                $sformatf("entry %0d, written before %s was set at %0.3f ns, taken at %0.3f ns, after the link side's reset %s",
                          number, bit_name(reset), soft_set[reset], entry_start,
                          soft_fifo_fall[reset] < NEVER ? "fell" : "was due"));
        end
      end
      if (number >= soft_limit[0] && number >= soft_limit[1] && entry_start > watch_from && first_new_entry == NEVER)
        first_new_entry = entry_start;
    end
  endtask

  always @(posedge lnk_clk) begin
    if (beats > 0 && beats < 8 && (out_valid !== 1'b1 || out_sop === 1'b1)) begin
      check(0, link_cut_time > entry_start, $sformatf("entry taken at %0.3f ns cut after %0d beats", entry_start, beats));
      entries_cut++;
      beats = 0;
    end
    if (out_valid === 1'b1 && out_sop === 1'b1) begin
      beat_word   = {56'd0, out_data};
      beats       = 1;
      entry_start = last_take;
    end else if (out_valid === 1'b1) begin
      check(0, beats > 0 && beats < 8, "beat outside an entry");
      beat_word[8 * beats +: 8] = out_data;
      beats++;
      if (beats == 8) begin
        entry_done(beat_word);
        beats = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record writer and distributor
  // ---------------------------------------------------------------------------

  // The receiver pushes every record_spacing link cycles
  int record_count = 0;
  int record_phase = 0;
  int record_spacing = 3;

  assign record_push = link_rst_n & (record_phase == 0);

  always @(posedge lnk_clk) begin
    if (record_push === 1'b1 && record_full === 1'b0)
      record_count++;
    record_data  <= whole_word(8'h3C, record_count);
    record_phase <= (record_phase + 1) % record_spacing;
  end

  initial record_data = whole_word(8'h3C, 0);

  // The distributor takes one record in four core cycles, none while held.
  // Its pace counter sits at 0 in core reset, so it keeps taking there and
  // drops what it takes.
  logic [1:0] pace;
  int         records_read = 0;
  int         records_dropped = 0;
  int         last_record = -1;
  real        first_record_after = NEVER;

  assign record_pop = record_valid & ~record_hold & (pace == 2'd0);

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      pace <= 2'd0;
    else if (record_pop)
      pace <= 2'd3;
    else if (pace != 2'd0)
      pace <= pace - 2'd1;
  end

  always @(posedge core_clk) begin
    if (record_pop === 1'b1) begin
      check(4, is_whole(record_head) && int'(record_head[23:0]) > last_record && int'(record_head[23:0]) < record_count,
            $sformatf("record %h %s after record %0d, %0d written", record_head,
                      core_rst_n === 1'b1 ? "taken" : "taken in core reset", last_record, record_count));
      if (is_whole(record_head))
        last_record = int'(record_head[23:0]);
      if (core_rst_n === 1'b1) begin
        records_read++;
        if ($realtime > watch_from && first_record_after == NEVER)
          first_record_after = $realtime;
      end else
        records_dropped++;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset edges
  // ---------------------------------------------------------------------------

  real fifo_link_fall = -1.0e9;
  real fifo_link_rise = -1.0e9;
  real link_fall = -1.0e9;
  real link_rise = -1.0e9;
  real record_reset_set = -1.0e9;
  real record_reset_clear = -1.0e9;
  real entry_write_fall = -1.0e9;
  real entry_write_rise = -1.0e9;
  real record_read_fall = -1.0e9;
  real record_read_rise = -1.0e9;
  real link_ready_fall = -1.0e9;
  real link_ready_rise = -1.0e9;
  real record_hold_drop = -1.0e9;
  real entry_hold_drop = -1.0e9;
  real link_set_time = -1.0e9;

  always @(negedge fifo_link_rst_n)   fifo_link_fall     = $realtime;
  always @(posedge fifo_link_rst_n)   fifo_link_rise     = $realtime;
  always @(negedge link_rst_n)        link_fall          = $realtime;
  always @(posedge link_rst_n)        link_rise          = $realtime;
  always @(posedge record_in_reset)   record_reset_set   = $realtime;
  always @(negedge record_in_reset)   record_reset_clear = $realtime;
  always @(negedge entry_write_rst_n) entry_write_fall   = $realtime;
  always @(posedge entry_write_rst_n) entry_write_rise   = $realtime;
  always @(negedge record_read_rst_n) record_read_fall   = $realtime;
  always @(posedge record_read_rst_n) record_read_rise   = $realtime;
  always @(negedge link_ready)        link_ready_fall    = $realtime;
  always @(posedge link_ready)        link_ready_rise    = $realtime;
  always @(negedge record_hold)       record_hold_drop   = $realtime;
  always @(negedge entry_hold)        entry_hold_drop    = $realtime;
  always @(posedge ctrl_link_rst)     link_set_time      = $realtime;

  always @(negedge fifo_link_rst_n or negedge entry_write_rst_n)
    if (rst_n === 1'b1)
      last_loss_reset = $realtime;

  always @(negedge link_rst_n)
    if (rst_n === 1'b1)
      link_cut_time = $realtime;

  // ---------------------------------------------------------------------------
  // Edges inside a clear
  // ---------------------------------------------------------------------------

  // A link-side clear spreads over CLEAR_WINDOW after its reset falls. No
  // lnk_clk edge may fall inside it, since the head words, the record
  // FIFO's wr_full and wr_in_reset and the link flops are then caught half
  // cleared.
  int takes = 0;
  int takes_in_clear = 0;
  int edges_in_clear = 0;

  function automatic bit inside_clear(input real fall);
    return $realtime > fall + CLOCK_TO_OUTPUT && $realtime < fall + CLEAR_WINDOW;
  endfunction

  always @(posedge lnk_clk) begin
    if (rst_n === 1'b1) begin
      if (inside_clear(fifo_link_fall) || inside_clear(link_fall)) begin
        edges_in_clear++;
        if (inside_clear(fifo_link_fall))
          check(1, 1'b0, $sformatf("lnk_clk edge %0.3f ns after fifo_link_rst_n fell", $realtime - fifo_link_fall));
        else
          check(1, 1'b0, $sformatf("lnk_clk edge %0.3f ns after link_rst_n fell", $realtime - link_fall));
      end
      if (tx_pop === 1'b1) begin
        if (inside_clear(fifo_link_fall)) begin
          takes_in_clear++;
          check(2, 1'b0, $sformatf("head taken %0.3f ns after fifo_link_rst_n fell", $realtime - fifo_link_fall));
        end
        last_take = $realtime;
        takes++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reset order
  // ---------------------------------------------------------------------------

  // A core-side FIFO reset under a soft reset must find the link side's
  // clear complete. The record FIFO's read side goes first under a link
  // reset, within two core cycles.
  int entry_write_entries = 0;
  int record_read_entries = 0;

  always @(negedge entry_write_rst_n) begin
    real when;
    when = $realtime;
    if (rst_n === 1'b1) begin
      #0.01;
      entry_write_entries++;
      check(3, fifo_link_fall <= when - CLEAR_WINDOW && fifo_link_rise < fifo_link_fall,
            $sformatf("entry FIFO write side entered reset %0.3f ns after its read side", when - fifo_link_fall));
    end
  end

  always @(negedge record_read_rst_n) begin
    real when;
    when = $realtime;
    if (rst_n === 1'b1) begin
      #0.01;
      record_read_entries++;
      if (ctrl_link_rst === 1'b1)
        check(3, fifo_link_rst_n === 1'b1 && when <= link_set_time + CORE_PERIOD + 0.01,
              $sformatf("record FIFO read side entered reset %0.3f ns after the link reset was set, not ahead of its write side",
                        when - link_set_time));
      else
        check(3, fifo_link_fall <= when - CLEAR_WINDOW && fifo_link_rise < fifo_link_fall,
              $sformatf("record FIFO read side entered reset %0.3f ns after its write side", when - fifo_link_fall));
    end
  end

  // ---------------------------------------------------------------------------
  // Soft resets in hand
  // ---------------------------------------------------------------------------

  // A soft reset is in hand from its set until the link side has been in
  // reset and both FIFOs' core sides have come out of the reset that
  // followed. Index 0 is CTRL.CORE_RST, 1 is CTRL.LINK_RST. The link side
  // must enter reset within LINK_RESET_EDGES lnk_clk edges of the set,
  // counting only edges of a running clock.
  int soft_resets = 0;
  int soft_completed = 0;

  function automatic real link_side_fall(input int reset);
    return reset == 0 ? soft_fifo_fall[reset] : later(soft_fifo_fall[reset], soft_link_fall[reset]);
  endfunction

  function automatic bit record_side_done(input int reset);
    return soft_clear[reset] < NEVER && link_side_fall(reset) < NEVER
           && record_read_rise > later(link_side_fall(reset), soft_clear[reset]);
  endfunction

  function automatic bit entry_side_done(input int reset);
    return soft_clear[reset] < NEVER && link_side_fall(reset) < NEVER
           && entry_write_rise > later(link_side_fall(reset), soft_clear[reset]);
  endfunction

  function automatic bit soft_complete(input int reset);
    return record_side_done(reset) && entry_side_done(reset) && soft_entry_fall[reset] < NEVER
           && fifo_link_rst_n === 1'b1 && record_read_rst_n === 1'b1 && entry_write_rst_n === 1'b1
           && (reset == 0 || (link_rst_n === 1'b1 && soft_ready_fall[reset] < NEVER));
  endfunction

  // An unfinished soft reset fails here on each step it missed
  task automatic soft_close(input int reset);
    if (soft_active[reset]) begin
      soft_active[reset] = 1'b0;
      if (link_side_fall(reset) == NEVER && soft_overdue[reset] == NEVER)
        check(7, 1'b0, $sformatf("%s set at %0.3f ns: link side never in reset", bit_name(reset), soft_set[reset]));
      if (reset == 1)
        check(8, soft_ready_fall[reset] < NEVER,
              $sformatf("%s set at %0.3f ns: LINK_READY never fell", bit_name(reset), soft_set[reset]));
      check(9, soft_fifo_fall[reset] < NEVER && soft_entry_fall[reset] < NEVER,
            $sformatf("%s set at %0.3f ns: entry FIFO not emptied, %s", bit_name(reset), soft_set[reset],
                      soft_fifo_fall[reset] < NEVER ? "write side never in reset"
                      : soft_entry_fall[reset] < NEVER ? "read side never in reset" : "neither side in reset"));
      check(11, 1'b0, $sformatf("%s set at %0.3f ns and cleared at %s not complete", bit_name(reset), soft_set[reset],
                                soft_clear[reset] < NEVER ? $sformatf("%0.3f ns", soft_clear[reset]) : "never"));
    end
  endtask

  task automatic soft_begin(input int reset);
    soft_close(reset);
    soft_resets++;
    soft_active[reset]     = 1'b1;
    soft_limit[reset]      = entry_count;
    soft_set[reset]        = $realtime;
    soft_clear[reset]      = NEVER;
    soft_fifo_fall[reset]  = fifo_link_rst_n === 1'b0 ? $realtime : NEVER;
    soft_link_fall[reset]  = link_rst_n === 1'b0 ? $realtime : NEVER;
    soft_ready_fall[reset] = link_ready === 1'b0 ? $realtime : NEVER;
    soft_entry_fall[reset] = NEVER;
    soft_overdue[reset]    = NEVER;
    soft_done[reset]       = NEVER;
    soft_link_edges[reset] = 0;
    soft_core_edges[reset] = 0;
  endtask

  always @(posedge ctrl_core_rst) if (rst_n === 1'b1) soft_begin(0);
  always @(posedge ctrl_link_rst) if (rst_n === 1'b1) soft_begin(1);
  always @(negedge ctrl_core_rst) if (soft_active[0]) soft_clear[0] = $realtime;
  always @(negedge ctrl_link_rst) if (soft_active[1]) soft_clear[1] = $realtime;

  always @(negedge fifo_link_rst_n)
    for (int reset = 0; reset < 2; reset++)
      if (rst_n === 1'b1 && soft_active[reset] && soft_fifo_fall[reset] == NEVER)
        soft_fifo_fall[reset] = $realtime;

  always @(negedge link_rst_n)
    if (rst_n === 1'b1 && soft_active[1] && soft_link_fall[1] == NEVER)
      soft_link_fall[1] = $realtime;

  always @(negedge link_ready)
    if (rst_n === 1'b1 && soft_active[1] && soft_ready_fall[1] == NEVER)
      soft_ready_fall[1] = $realtime;

  always @(negedge entry_write_rst_n)
    for (int reset = 0; reset < 2; reset++)
      if (rst_n === 1'b1 && soft_active[reset] && soft_entry_fall[reset] == NEVER)
        soft_entry_fall[reset] = $realtime;

  // link side reset due
  always @(posedge lnk_clk)
    for (int reset = 0; reset < 2; reset++)
      if (soft_active[reset]) begin
        soft_link_edges[reset]++;
        if (soft_link_edges[reset] == LINK_RESET_EDGES + 1) begin
          check(7, link_side_fall(reset) < NEVER,
                $sformatf("%s set at %0.3f ns: link side not in reset %0d lnk_clk edges later",
                          bit_name(reset), soft_set[reset], LINK_RESET_EDGES));
          if (link_side_fall(reset) == NEVER)
            soft_overdue[reset] = $realtime;
        end
      end

  // Holds. From the second core edge after the set, no record is taken
  // until the record FIFO's read side has come out of reset after the link
  // side's, and no entry is written until the entry FIFO's write side has.
  always @(posedge core_clk) begin
    for (int reset = 0; reset < 2; reset++)
      if (soft_active[reset] && soft_core_edges[reset] >= 1) begin
        if (record_pop === 1'b1)
          check(6, record_side_done(reset),
                $sformatf("record %0d taken while %s set at %0.3f ns is in hand", int'(record_head[23:0]),
                          bit_name(reset), soft_set[reset]));
        if (entry_push === 1'b1 && entry_full === 1'b0)
          check(6, entry_side_done(reset),
                $sformatf("entry %0d written while %s set at %0.3f ns is in hand", int'(entry_data[23:0]),
                          bit_name(reset), soft_set[reset]));
      end
    for (int reset = 0; reset < 2; reset++)
      if (soft_active[reset]) begin
        soft_core_edges[reset]++;
        if (soft_complete(reset)) begin
          soft_active[reset] = 1'b0;
          soft_done[reset]   = $realtime;
          soft_completed++;
        end
      end
  end

  // ---------------------------------------------------------------------------
  // Sequence helpers
  // ---------------------------------------------------------------------------

  task automatic core_edge_at(input real when);
    core_target    = when;
    core_on_target = 1'b0;
    @(posedge core_clk iff $realtime >= when - 0.01);
    core_target = -1.0;
    check(5, $realtime <= when + 0.002, $sformatf("core edge for %0.3f ns came at %0.3f ns", when, $realtime));
  endtask

  function automatic real link_edge_after(input real when);
    return link_next_rise + link_period * $ceil((when - link_next_rise) / link_period);
  endfunction

  task automatic wait_takes(input int count, input string what);
    int target;
    int cycles;
    target = takes + count;
    cycles = 0;
    while (takes < target && cycles < 4 * TAKE_SPACING * count) begin
      @(posedge lnk_clk);
      cycles++;
    end
    check(5, takes >= target, $sformatf("no head taken %s", what));
  endtask

  // CTRL is written as the register does it, just after a core edge
  task automatic ctrl_write(input bit core, input bit link);
    @(posedge core_clk);
    ctrl_core_rst <= core;
    ctrl_link_rst <= link;
  endtask

  // ---------------------------------------------------------------------------
  // Core reset against the take edges
  // ---------------------------------------------------------------------------

  int planned_takes = 0;

  // The set edge is placed offset ns ahead of the take edge two entries on
  task automatic sweep_trial(input real offset);
    real take_edge;
    real set_edge;
    wait_takes(2, "with a backlog");
    take_edge = last_take + 2 * TAKE_SPACING * link_period;
    set_edge  = take_edge - offset;
    core_edge_at(set_edge);
    ctrl_core_rst <= 1'b1;
    @(posedge lnk_clk iff $realtime >= take_edge - 0.001);
    #0.01;
    if (last_take > take_edge - 0.001)
      planned_takes++;
    repeat (HOLD_CYCLES) @(posedge lnk_clk);
    @(posedge core_clk);
    ctrl_core_rst <= 1'b0;
    wait (fifo_link_rst_n === 1'b1);
    wait_takes(1, "after CTRL.CORE_RST was released");
  endtask

  // ---------------------------------------------------------------------------
  // Window figures
  // ---------------------------------------------------------------------------

  localparam int SIGNALS = 5;

  real figure_low  [2][WINDOW_RATES][SIGNALS][2];
  real figure_high [2][WINDOW_RATES][SIGNALS][2];

  function automatic string figure(input real edge_time, input real reference, input real unit);
    if (edge_time < reference - 0.001)
      return "   - ";
    return $sformatf("%5.2f", (edge_time - reference) / unit);
  endfunction

  task automatic keep_figure(input int kind, input int rate, input int signal, input int direction,
                             input real edge_time, input real reference, input real unit);
    real value;
    value = edge_time < reference - 0.001 ? -1.0 : (edge_time - reference) / unit;
    if (value < figure_low[kind][rate][signal][direction])
      figure_low[kind][rate][signal][direction] = value;
    if (value > figure_high[kind][rate][signal][direction])
      figure_high[kind][rate][signal][direction] = value;
  endtask

  task automatic window_trial(input int kind, input int rate, input real phase);
    real set_edge;
    real clear_edge;
    real period;
    period   = link_period;
    set_edge = link_edge_after($realtime + 4.0 * period) + phase * period;
    core_edge_at(set_edge);
    if (kind == 0)
      ctrl_core_rst <= 1'b1;
    else
      ctrl_link_rst <= 1'b1;
    repeat (HOLD_CYCLES) @(posedge lnk_clk);
    clear_edge = link_edge_after($realtime + 4.0 * period) + phase * period;
    core_edge_at(clear_edge);
    ctrl_core_rst <= 1'b0;
    ctrl_link_rst <= 1'b0;
    repeat (HOLD_CYCLES) @(posedge lnk_clk);

    $display("window  %s  %5.1f  %4.2f   %s %s   %s %s   %s %s   %s %s   %s %s",
             kind == 0 ? "CORE_RST" : "LINK_RST", period, phase,
             figure(fifo_link_fall, set_edge, period), figure(fifo_link_rise, clear_edge, period),
             figure(link_fall, set_edge, period), figure(link_rise, clear_edge, period),
             figure(record_reset_set, set_edge, period), figure(record_reset_clear, clear_edge, period),
             figure(entry_write_fall, set_edge, CORE_PERIOD), figure(entry_write_rise, clear_edge, CORE_PERIOD),
             figure(record_read_fall, set_edge, CORE_PERIOD), figure(record_read_rise, clear_edge, CORE_PERIOD));

    keep_figure(kind, rate, 0, 0, fifo_link_fall, set_edge, period);
    keep_figure(kind, rate, 0, 1, fifo_link_rise, clear_edge, period);
    keep_figure(kind, rate, 1, 0, link_fall, set_edge, period);
    keep_figure(kind, rate, 1, 1, link_rise, clear_edge, period);
    keep_figure(kind, rate, 2, 0, record_reset_set, set_edge, period);
    keep_figure(kind, rate, 2, 1, record_reset_clear, clear_edge, period);
    keep_figure(kind, rate, 3, 0, entry_write_fall, set_edge, CORE_PERIOD);
    keep_figure(kind, rate, 3, 1, entry_write_rise, clear_edge, CORE_PERIOD);
    keep_figure(kind, rate, 4, 0, record_read_fall, set_edge, CORE_PERIOD);
    keep_figure(kind, rate, 4, 1, record_read_rise, clear_edge, CORE_PERIOD);
  endtask

  function automatic string span(input int kind, input int rate, input int signal, input int direction);
    real low;
    real high;
    low  = figure_low[kind][rate][signal][direction];
    high = figure_high[kind][rate][signal][direction];
    if (high < 0.0)
      return "never";
    if (low < 0.0)
      return $sformatf("never to %0.2f", high);
    if (high - low < 0.005)
      return $sformatf("%0.2f", low);
    return $sformatf("%0.2f to %0.2f", low, high);
  endfunction

  function automatic string signal_name(input int signal);
    case (signal)
      0:       return "fifo_link_rst_n";
      1:       return "link_rst_n";
      2:       return "record FIFO wr_in_reset";
      3:       return "entry_write_rst_n";
      default: return "record_read_rst_n";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Stopped and slow lnk_clk
  // ---------------------------------------------------------------------------

  real stop_time = NEVER;
  real restart_edge = NEVER;

  task automatic link_stop;
    link_run  = 1'b0;
    stop_time = $realtime;
  endtask

  task automatic link_start;
    link_run = 1'b1;
    @(posedge lnk_clk);
    restart_edge = $realtime;
    watch_from   = $realtime;
  endtask

  // rst_n pulse that starts a scenario clean, with lnk_clk at period
  task automatic chip_reset(input real period);
    soft_close(0);
    soft_close(1);
    rst_n = 1'b0;
    link_cut_time = $realtime;
    ctrl_core_rst <= 1'b0;
    ctrl_link_rst <= 1'b0;
    link_period    = period;
    link_run       = 1'b1;
    record_spacing = 3;
    #20.3;
    written.delete();
    soft_set           = '{NEVER, NEVER};
    soft_limit         = '{0, 0};
    stop_time          = NEVER;
    restart_edge       = NEVER;
    watch_from         = NEVER;
    first_write_after  = NEVER;
    first_record_after = NEVER;
    first_new_entry    = NEVER;
    repeat (2) @(posedge lnk_clk);
    #0.3;
    rst_n = 1'b1;
    wait (fifo_link_rst_n === 1'b1 && link_rst_n === 1'b1 && entry_write_rst_n === 1'b1 && record_read_rst_n === 1'b1);
    wait_takes(2, "after rst_n");
  endtask

  // Every soft reset must complete once lnk_clk runs, and traffic must
  // then pass again both ways.
  task automatic settle(input string name);
    int  edges;
    int  records_before;
    int  entries_before;
    edges = 0;
    while ((soft_active[0] || soft_active[1]) && edges < SETTLE_EDGES) begin
      @(posedge lnk_clk);
      edges++;
    end
    repeat (2) @(posedge core_clk);
    soft_close(0);
    soft_close(1);

    records_before = records_read;
    entries_before = entries_received;
    edges = 0;
    while ((records_read < records_before + RESUME_RECORDS || entries_received < entries_before + RESUME_ENTRIES)
           && edges < SETTLE_EDGES) begin
      @(posedge lnk_clk);
      edges++;
    end
    check(11, records_read >= records_before + RESUME_RECORDS && entries_received >= entries_before + RESUME_ENTRIES,
          $sformatf("%s: %0d records taken and %0d entries received in %0d lnk_clk cycles after the soft reset",
                    name, records_read - records_before, entries_received - entries_before, edges));
  endtask

  function automatic string after_restart(input real when);
    if (when == NEVER || when < soft_set[0] - 0.001 && when < soft_set[1] - 0.001)
      return "never";
    if (when < restart_edge - 0.001)
      return "before the restart";
    return $sformatf("%0.2f", (when - restart_edge) / link_period);
  endfunction

  function automatic string after_set(input real when, input real reference);
    if (when >= NEVER || reference >= NEVER)
      return "never";
    return $sformatf("%0.2f", (when - reference) / link_period);
  endfunction

  // What the core saw in the stop, and when each step came after it, in
  // lnk_clk cycles from the first edge after the restart
  task automatic stop_report(input string name, input bit record_hold_seen, input bit entry_hold_seen,
                             input bit record_reset_seen, input bit entry_reset_seen);
    $display("stop %s: in the stop after the clear, record_hold %0b, entry_hold %0b, record read side in reset %0b, entry write side in reset %0b",
             name, record_hold_seen, entry_hold_seen, record_reset_seen, entry_reset_seen);
    $display("stop %s: fifo_link_rst_n falls %s, rises %s; link_rst_n falls %s, rises %s; wr_in_reset sets %s, clears %s",
             name, after_restart(fifo_link_fall), after_restart(fifo_link_rise), after_restart(link_fall),
             after_restart(link_rise), after_restart(record_reset_set), after_restart(record_reset_clear));
    $display("stop %s: LINK_READY falls %s, rises %s; record read side falls %s, rises %s; entry write side falls %s, rises %s",
             name, after_restart(link_ready_fall), after_restart(link_ready_rise), after_restart(record_read_fall),
             after_restart(record_read_rise), after_restart(entry_write_fall), after_restart(entry_write_rise));
    $display("stop %s: record_hold drops %s, entry_hold drops %s; first record taken %s, first entry written %s, first new entry sent %s",
             name, after_restart(record_hold_drop), after_restart(entry_hold_drop), after_restart(first_record_after),
             after_restart(first_write_after), after_restart(first_new_entry));
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  task automatic scenario(input string name);
    int    failures_before;
    int    kinds_before [KINDS];
    string summary;
    bit    link;
    bit    record_hold_seen;
    bit    entry_hold_seen;
    bit    record_reset_seen;
    bit    entry_reset_seen;
    real   period;

    failures_before = failures;
    kinds_before    = kind_failures;
    kind_printed    = '{default: 0};
    link   = name.substr(0, 3) == "link";
    period = name == "link_slow" || name == "core_slow" ? SLOW_PERIOD : SWEEP_PERIOD;
    chip_reset(period);

    // The core drains the record FIFO in about 30 core cycles of the stop.
    // CTRL.LINK_RST is set after that, so that a read side released too
    // early takes old records again. CTRL.CORE_RST is set while records
    // still wait, so that a distributor that is not held takes them.
    if (name == "link_stop" || name == "core_stop") begin
      record_spacing = 1;
      repeat (24) @(posedge lnk_clk);
      #1.0;
      link_stop;
      record_spacing = 3;
      #(link ? DRAINED_LEAD : WAITING_LEAD);
      ctrl_write(!link, link);
      check(5, link || record_count - last_record > 3, "fewer than three records waiting at the set");
      #(CTRL_SPACING);
      ctrl_write(1'b0, 1'b0);
    end

    // set, lnk_clk stops after one edge, cleared
    if (name == "link_stop_after_edge" || name == "core_stop_after_edge") begin
      record_spacing = 1;
      repeat (24) @(posedge lnk_clk);
      record_spacing = 3;
      ctrl_write(!link, link);
      @(posedge lnk_clk);
      #1.0;
      link_stop;
      #(CTRL_SPACING);
      ctrl_write(1'b0, 1'b0);
    end

    if (stop_time < NEVER) begin
      #(STOP_TAIL);
      record_hold_seen  = record_hold;
      entry_hold_seen   = entry_hold;
      record_reset_seen = !record_read_rst_n;
      entry_reset_seen  = !entry_write_rst_n;
      link_start;
      settle(name);
      stop_report(name, record_hold_seen, entry_hold_seen, record_reset_seen, entry_reset_seen);
    end

    // pulses at CTRL spacing on a slow running lnk_clk, set at several phases
    if (name == "link_slow" || name == "core_slow")
      for (int phase = 0; phase < SLOW_PHASES; phase++) begin
        core_edge_at(link_edge_after($realtime + period) + SLOW_PHASE[phase] * period);
        ctrl_core_rst <= !link;
        ctrl_link_rst <= link;
        #(CTRL_SPACING);
        ctrl_write(1'b0, 1'b0);
        settle($sformatf("%s phase %0.2f", name, SLOW_PHASE[phase]));
        $display("slow %s: set %0.2f lnk_clk cycles after an edge, link side in reset %s lnk_clk cycles after the set, soft reset complete %s lnk_clk cycles after the clear",
                 name, SLOW_PHASE[phase], after_set(link_side_fall(link), soft_set[link]), after_set(soft_done[link], soft_clear[link]));
      end

    // core reset with records waiting for the distributor
    if (name == "core_backlog")
      for (int trial = 0; trial < BACKLOG_TRIALS; trial++) begin
        record_spacing = 1;
        repeat (24 + trial) @(posedge lnk_clk);
        check(5, record_count - last_record > 4, "fewer than four records waiting before the core reset");
        ctrl_write(1'b1, 1'b0);
        record_spacing = 3;
        repeat (HOLD_CYCLES) @(posedge lnk_clk);
        ctrl_write(1'b0, 1'b0);
        settle(name);
      end

    if (failures == failures_before)
      $display("scenario %s: pass", name);
    else begin
      summary = "";
      for (int kind = 0; kind < KINDS; kind++)
        if (kind_failures[kind] != kinds_before[kind])
          summary = {summary, summary == "" ? "" : ", ", $sformatf("%s %0d", kind_name(kind), kind_failures[kind] - kinds_before[kind])};
      $display("scenario %s: FAIL, %0d failures (%s)", name, failures - failures_before, summary);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // +test=NAME runs one part: sweep, windows or a scenario name
  string test = "all";

  initial begin
    #(WATCHDOG);
    $display("error: watchdog at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $fatal(1, "tb_reset_order: watchdog");
  end

  initial begin
    bit known;

    void'($value$plusargs("test=%s", test));
    known = test == "all" || test == "sweep" || test == "windows";
    for (int index = 0; index < SCENARIOS; index++)
      known |= test == SCENARIO_NAME[index];
    if (!known) begin
      $display("error: unknown test %s", test);
      $display("BENCH FAIL");
      $fatal(1, "tb_reset_order: unknown test");
    end

    for (int kind = 0; kind < 2; kind++)
      for (int rate = 0; rate < WINDOW_RATES; rate++)
        for (int signal = 0; signal < SIGNALS; signal++)
          for (int direction = 0; direction < 2; direction++) begin
            figure_low[kind][rate][signal][direction]  = 1.0e9;
            figure_high[kind][rate][signal][direction] = -1.0e9;
          end

    #100.3;
    rst_n = 1'b1;
    wait (fifo_link_rst_n === 1'b1 && link_rst_n === 1'b1 && entry_write_rst_n === 1'b1);
    wait_takes(2, "after rst_n");

    // core reset swept over one link period
    if (test == "all" || test == "sweep") begin
      for (int step = 0; step < SWEEP_STEPS; step++)
        sweep_trial(SWEEP_FIRST + step * SWEEP_STEP);
      $display("sweep: %0d CTRL.CORE_RST set edges from %0.2f to %0.2f ns ahead of a take edge, lnk_clk %0.1f ns, %0d planned takes made",
               SWEEP_STEPS, SWEEP_FIRST, SWEEP_FIRST + (SWEEP_STEPS - 1) * SWEEP_STEP, SWEEP_PERIOD, planned_takes);
      check(5, entries_received > SWEEP_STEPS, "entries received through the sweep");
      check(5, records_read > SWEEP_STEPS, "records read through the sweep");
    end

    // window figures
    if (test == "all" || test == "windows") begin
      kind_printed = '{default: 0};
      $display("window figures: lnk_clk cycles after the core_clk edge that sets or clears the bit (core_clk cycles for the");
      $display("entry FIFO write side and the record FIFO read side), core_clk %0.3f ns", CORE_PERIOD);
      $display("window  reset     lnk ns phase  fifo_link_rst_n  link_rst_n     wr_in_reset    entry_write    record_read");
      for (int rate = 0; rate < WINDOW_RATES; rate++) begin
        link_period = WINDOW_PERIOD[rate];
        repeat (4) @(posedge lnk_clk);
        for (int kind = 0; kind < 2; kind++)
          for (int phase = 0; phase < WINDOW_PHASES; phase++)
            window_trial(kind, rate, WINDOW_PHASE[phase]);
      end
      for (int kind = 0; kind < 2; kind++)
        for (int rate = 0; rate < WINDOW_RATES; rate++)
          for (int signal = 0; signal < SIGNALS; signal++)
            $display("window %s lnk_clk %4.1f ns: %s asserts after %s, releases after %s %s cycles",
                     kind == 0 ? "CORE_RST" : "LINK_RST", WINDOW_PERIOD[rate], signal_name(signal),
                     span(kind, rate, signal, 0), span(kind, rate, signal, 1), signal < 3 ? "lnk_clk" : "core_clk");
      link_period = SWEEP_PERIOD;
      repeat (4) @(posedge lnk_clk);
      soft_close(0);
      soft_close(1);
    end

    // stopped and slow lnk_clk
    for (int index = 0; index < SCENARIOS; index++)
      if (test == "all" || test == SCENARIO_NAME[index])
        scenario(SCENARIO_NAME[index]);
    soft_close(0);
    soft_close(1);

    $display("entries: %0d whole and written, %0d never written or sent twice, %0d cut by a link reset, %0d from before a reset",
             entries_received, entries_bad, entries_cut, entries_stale);
    $display("records: %0d taken, %0d taken in core reset", records_read, records_dropped);
    $display("soft resets: %0d set, %0d complete", soft_resets, soft_completed);
    $display("lnk_clk edges inside a link-side clear: %0d, heads taken inside one: %0d", edges_in_clear, takes_in_clear);
    $display("core-side FIFO resets checked: entry write side %0d, record read side %0d", entry_write_entries, record_read_entries);
    for (int kind = 0; kind < KINDS; kind++)
      if (kind_failures[kind] != 0)
        $display("failures of %s: %0d", kind_name(kind), kind_failures[kind]);
    $display("tb_reset_order: %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL");
    $fatal(1, "tb_reset_order failed");
  end

endmodule
