// ===========================================================================
// mbist.sv  March C- memory test and counter clear engine
// ===========================================================================

module mbist #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic                 clear_request,
  input  logic [3:0]           lane_en,
  input  logic                 lanes_idle,

  output logic                 hold,
  output logic                 busy,
  output logic [2:0]           flush,
  output logic                 clearing,
  output logic                 done,
  output logic [17:0]          result,
  output logic [3:0]           lane_active,

  output logic [LANES-1:0]     lane_bist_sel,
  output logic                 bist_port_b,
  output logic                 bist_write,
  output logic                 bist_read,
  output logic [7:0]           bist_addr,
  output logic                 bist_data,
  output logic                 bist_check,
  output logic                 bist_expect,
  input  logic [2*LANES-1:0]   lane_bist_fail,

  output logic                 list_bist_sel,
  output logic                 list_bist_write,
  output logic                 list_bist_read,
  output logic [7:0]           list_bist_addr,
  output logic                 list_bist_data,
  output logic                 list_bist_check,
  output logic                 list_bist_expect,
  input  logic [1:0]           list_bist_fail
);

  localparam int LIST_PASS = 2 * LANES;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_IDLE,
    CLEAR,
    MARCH
  } state_t;

  state_t           state;
  logic [3:0]       seen_lane_en;
  logic [LANES-1:0] enabled;
  logic [LANES-1:0] pending_clear;
  logic [LANES-1:0] clear_set;
  logic [LANES-1:0] active;
  logic             pending_bist;
  logic             clear_wanted;
  logic [2:0]       check_valid;
  logic             march_done;
  logic             gated_clk;

  assign enabled      = lane_en[LANES-1:0];
  assign clear_wanted = |(pending_clear & enabled);

  // A BIST request that waits behind a clear is busy at once, and the clear
  // still shows as clearing until it ends.
  assign hold     = (state != IDLE) | pending_bist | clear_wanted;
  assign clearing = (state == CLEAR) | (hold & ~busy);

  // ---------------------------------------------------------------------------
  // Root clock gate
  // ---------------------------------------------------------------------------

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (start | clear_request | (lane_en != seen_lane_en) | hold | (|check_valid) | march_done),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // March sequence counters
  // ---------------------------------------------------------------------------

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0. Each pass ends with two idle cycles so that the last read is
  // compared while its memories are still selected.
  logic [3:0] pass;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic       drain;
  logic       single_op;
  logic       element_end;
  logic       pass_end;
  logic       march_end;
  logic       clear_end;

  assign single_op   = (element == 3'd0) | (element == 3'd5);
  assign element_end = (address == 8'hFF) & (single_op | second_op);
  assign pass_end    = drain;
  assign march_end   = (state == MARCH) & pass_end & (pass == 4'(LIST_PASS));
  assign clear_end   = (state == CLEAR) & (address == 8'hFF);

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  logic start_taken;
  logic march_begin;
  logic clear_begin;

  assign start_taken = start & ~pending_bist & (state != MARCH);
  assign march_begin = (state == WAIT_IDLE) & lanes_idle & pending_bist;
  assign clear_begin = (state == WAIT_IDLE) & lanes_idle & ~pending_bist & clear_wanted;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      seen_lane_en <= 4'd0;
    else
      seen_lane_en <= lane_en;
  end

  // A lane enable seen rising after reset asks for a clear, which covers
  // the clear at the end of a core reset.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_clear <= '0;
    end else begin
      pending_clear <= (clear_begin ? '0 : pending_clear & enabled)
                     | (enabled & ~seen_lane_en[LANES-1:0])
                     | (clear_request ? enabled : '0)
                     | (march_end ? enabled : '0);
    end
  end

  logic pending_bist_next;

  always_comb begin
    pending_bist_next = pending_bist;
    if (start_taken)
      pending_bist_next = 1'b1;
    else if (march_begin)
      pending_bist_next = 1'b0;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      pending_bist <= 1'b0;
    else
      pending_bist <= pending_bist_next;
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  // The next values feed the memory bus registers below as well.
  state_t           state_next;
  logic [LANES-1:0] clear_set_next;
  logic [3:0]       pass_next;
  logic [2:0]       element_next;
  logic             second_op_next;
  logic [7:0]       address_next;
  logic             drain_next;

  always_comb begin
    state_next     = state;
    clear_set_next = clear_set;
    pass_next      = pass;
    element_next   = element;
    second_op_next = second_op;
    address_next   = address;
    drain_next     = drain;
    case (state)
      IDLE: begin
        if (pending_bist | clear_wanted)
          state_next = WAIT_IDLE;
      end
      WAIT_IDLE: begin
        address_next   = 8'd0;
        element_next   = 3'd0;
        second_op_next = 1'b0;
        pass_next      = 4'd0;
        drain_next     = 1'b0;
        if (march_begin) begin
          state_next = MARCH;
        end else if (clear_begin) begin
          state_next     = CLEAR;
          clear_set_next = pending_clear & enabled;
        end else if (!(pending_bist | clear_wanted)) begin
          state_next = IDLE;
        end
      end
      CLEAR: begin
        address_next = address + 8'd1;
        if (clear_end)
          state_next = IDLE;
      end
      MARCH: begin
        if (element == 3'd6) begin
          drain_next = 1'b1;
          if (march_end) begin
            state_next = IDLE;
          end else if (pass_end) begin
            pass_next    = pass + 4'd1;
            element_next = 3'd0;
            drain_next   = 1'b0;
          end
        end else begin
          second_op_next = ~single_op & ~second_op;
          if (single_op | second_op)
            address_next = address + 8'd1;
          if (element_end)
            element_next = element + 3'd1;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      clear_set <= '0;
      pass      <= 4'd0;
      element   <= 3'd0;
      second_op <= 1'b0;
      address   <= 8'd0;
      drain     <= 1'b0;
    end else begin
      state     <= state_next;
      clear_set <= clear_set_next;
      pass      <= pass_next;
      element   <= element_next;
      second_op <= second_op_next;
      address   <= address_next;
      drain     <= drain_next;
    end
  end

  // Busy and three copies of it, which flush the merger, the lists and the
  // streamer, each from a register of its own.
  logic busy_next;

  assign busy_next = (state_next == MARCH) | pending_bist_next;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      flush <= 3'd0;
    end else begin
      busy  <= busy_next;
      flush <= {3{busy_next}};
    end
  end

  // ---------------------------------------------------------------------------
  // Lane activity
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      active <= '0;
    else
      active <= enabled & (active | (clear_end ? clear_set : '0));
  end

  assign lane_active = 4'(active);

  // ---------------------------------------------------------------------------
  // Memory bus
  // ---------------------------------------------------------------------------

  // The bus reaches every macro of the core, so it leaves from registers.
  // They are loaded from the next control values, which keeps each access
  // in the cycle of its control state. The lanes and the lists get their
  // own copies.
  logic             march_access;
  logic             single_op_next;
  logic             on_lists_next;
  logic             bus_write;
  logic             bus_read;
  logic             bus_data;
  logic [7:0]       bus_addr;
  logic [LANES-1:0] lane_select;

  assign march_access   = (state_next == MARCH) & (element_next != 3'd6);
  assign single_op_next = (element_next == 3'd0) | (element_next == 3'd5);
  assign on_lists_next  = pass_next == 4'(LIST_PASS);

  assign bus_write = (state_next == CLEAR) | (march_access & (single_op_next ? (element_next == 3'd0) : second_op_next));
  assign bus_read  = march_access & (element_next != 3'd0) & ~second_op_next;
  assign bus_data  = march_access & element_next[0];
  assign bus_addr  = (march_access & (element_next == 3'd3 || element_next == 3'd4)) ? ~address_next : address_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    assign lane_select[lane] = ((state_next == CLEAR) & clear_set_next[lane])
                             | ((state_next == MARCH) & ~on_lists_next & (pass_next[3:1] == lane));
  end

  // lane copy
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_bist_sel <= '0;
      bist_port_b   <= 1'b0;
      bist_write    <= 1'b0;
      bist_read     <= 1'b0;
      bist_addr     <= 8'd0;
      bist_data     <= 1'b0;
    end else begin
      lane_bist_sel <= lane_select;
      bist_port_b   <= (state_next == MARCH) & pass_next[0];
      bist_write    <= bus_write & ~on_lists_next;
      bist_read     <= bus_read & ~on_lists_next;
      bist_addr     <= bus_addr;
      bist_data     <= bus_data;
    end
  end

  // list copy
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_bist_sel   <= 1'b0;
      list_bist_write <= 1'b0;
      list_bist_read  <= 1'b0;
      list_bist_addr  <= 8'd0;
      list_bist_data  <= 1'b0;
    end else begin
      list_bist_sel   <= (state_next == MARCH) & on_lists_next;
      list_bist_write <= bus_write & on_lists_next & (state_next == MARCH);
      list_bist_read  <= bus_read & on_lists_next;
      list_bist_addr  <= bus_addr;
      list_bist_data  <= bus_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read checks
  // ---------------------------------------------------------------------------

  // A read is compared two cycles after it, where its memories hold the
  // word, and the memories register the outcome. It is gathered here in
  // the third cycle, so neither long wire carries logic on both ends.
  logic [1:0]      check_expect;
  logic [2:0][3:0] check_pass;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid  <= 3'd0;
      check_expect <= 2'd0;
      check_pass   <= '0;
    end else begin
      check_valid  <= {check_valid[1:0], bist_read | list_bist_read};
      check_expect <= {check_expect[0], ~element[0]};
      check_pass   <= {check_pass[1:0], pass};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_check       <= 1'b0;
      list_bist_check  <= 1'b0;
    end else begin
      bist_check       <= check_valid[0] & (check_pass[0] != 4'(LIST_PASS));
      list_bist_check  <= check_valid[0] & (check_pass[0] == 4'(LIST_PASS));
    end
  end

  assign bist_expect      = check_expect[1];
  assign list_bist_expect = check_expect[1];

  logic [3:0]  checked_pass;
  logic        checking_lists;
  logic [17:0] fail_bits;

  assign checked_pass   = check_pass[2];
  assign checking_lists = checked_pass == 4'(LIST_PASS);

  always_comb begin
    fail_bits = 18'd0;
    if (checking_lists) begin
      fail_bits[16] = list_bist_fail[0];
      fail_bits[17] = list_bist_fail[1];
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (checked_pass[3:1] == 3'(lane)) begin
          fail_bits[4*lane + checked_pass[0]]     = lane_bist_fail[2*lane];
          fail_bits[4*lane + 2 + checked_pass[0]] = lane_bist_fail[2*lane + 1];
        end
      end
    end
  end

  // the last check of the run lands one cycle after the march ends
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      march_done <= 1'b0;
    else
      march_done <= march_end;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      done <= 1'b0;
    else if (start_taken)
      done <= 1'b0;
    else if (march_done)
      done <= 1'b1;
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (gated_clk),
    .enable      (start_taken | check_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n)
      result <= 18'd0;
    else if (start_taken)
      result <= 18'd0;
    else
      result <= result | fail_bits;
  end

endmodule
