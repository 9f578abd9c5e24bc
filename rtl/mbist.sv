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
  logic [1:0]       check_valid;
  logic             gated_clk;

  assign enabled      = lane_en[LANES-1:0];
  assign clear_wanted = |(pending_clear & enabled);

  assign hold     = (state != IDLE) | pending_bist | clear_wanted;
  assign busy     = (state == MARCH) | (pending_bist & (state != CLEAR));
  assign clearing = hold & ~busy;

  // ---------------------------------------------------------------------------
  // Root clock gate
  // ---------------------------------------------------------------------------

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (start | clear_request | (lane_en != seen_lane_en) | hold | (|check_valid)),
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

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      pending_bist <= 1'b0;
    else if (start_taken)
      pending_bist <= 1'b1;
    else if (march_begin)
      pending_bist <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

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
      case (state)
        IDLE: begin
          if (pending_bist | clear_wanted)
            state <= WAIT_IDLE;
        end
        WAIT_IDLE: begin
          address   <= 8'd0;
          element   <= 3'd0;
          second_op <= 1'b0;
          pass      <= 4'd0;
          drain     <= 1'b0;
          if (march_begin) begin
            state <= MARCH;
          end else if (clear_begin) begin
            state     <= CLEAR;
            clear_set <= pending_clear & enabled;
          end else if (!(pending_bist | clear_wanted)) begin
            state <= IDLE;
          end
        end
        CLEAR: begin
          address <= address + 8'd1;
          if (clear_end)
            state <= IDLE;
        end
        MARCH: begin
          if (element == 3'd6) begin
            drain <= 1'b1;
            if (march_end) begin
              state <= IDLE;
            end else if (pass_end) begin
              pass    <= pass + 4'd1;
              element <= 3'd0;
              drain   <= 1'b0;
            end
          end else begin
            second_op <= ~single_op & ~second_op;
            if (single_op | second_op)
              address <= address + 8'd1;
            if (element_end)
              element <= element + 3'd1;
          end
        end
        default: state <= IDLE;
      endcase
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

  logic march_access;
  logic on_lists;
  logic bus_write;
  logic bus_read;
  logic bus_data;
  logic [7:0] bus_addr;

  assign march_access = (state == MARCH) & (element != 3'd6);
  assign on_lists     = pass == 4'(LIST_PASS);

  assign bus_write = (state == CLEAR) | (march_access & (single_op ? (element == 3'd0) : second_op));
  assign bus_read  = march_access & (element != 3'd0) & ~second_op;
  assign bus_data  = march_access & element[0];
  assign bus_addr  = (march_access & (element == 3'd3 || element == 3'd4)) ? ~address : address;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    assign lane_bist_sel[lane] = ((state == CLEAR) & clear_set[lane])
                               | ((state == MARCH) & ~on_lists & (pass[3:1] == lane));
  end

  assign bist_port_b = (state == MARCH) & pass[0];
  assign bist_write  = bus_write & ~on_lists;
  assign bist_read   = bus_read & ~on_lists;
  assign bist_addr   = bus_addr;
  assign bist_data   = bus_data;

  assign list_bist_sel   = (state == MARCH) & on_lists;
  assign list_bist_write = bus_write & on_lists & (state == MARCH);
  assign list_bist_read  = bus_read & on_lists;
  assign list_bist_addr  = bus_addr;
  assign list_bist_data  = bus_data;

  // ---------------------------------------------------------------------------
  // Read checks, two cycles after each read
  // ---------------------------------------------------------------------------

  logic [1:0]      check_expect;
  logic [1:0][3:0] check_pass;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid  <= 2'd0;
      check_expect <= 2'd0;
      check_pass   <= '0;
    end else begin
      check_valid  <= {check_valid[0], bus_read};
      check_expect <= {check_expect[0], ~element[0]};
      check_pass   <= {check_pass[0], pass};
    end
  end

  logic [3:0] checked_pass;
  logic       checking_lists;

  assign checked_pass   = check_pass[1];
  assign checking_lists = checked_pass == 4'(LIST_PASS);

  assign bist_check       = check_valid[1] & ~checking_lists;
  assign bist_expect      = check_expect[1];
  assign list_bist_check  = check_valid[1] & checking_lists;
  assign list_bist_expect = check_expect[1];

  logic [17:0] fail_bits;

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

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= 18'd0;
      done   <= 1'b0;
    end else if (start_taken) begin
      result <= 18'd0;
      done   <= 1'b0;
    end else begin
      if (check_valid[1])
        result <= result | fail_bits;
      if (march_end)
        done <= 1'b1;
    end
  end

endmodule
