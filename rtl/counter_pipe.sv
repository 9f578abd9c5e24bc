// ===========================================================================
// counter_pipe.sv  Counter memory with read, write and forwarding
// ===========================================================================

module counter_pipe #(
  parameter int WORDS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // reads, word j in cycle 1 + j
  input  logic [WORDS-1:0]       read_issue,
  input  logic [WORDS-1:0][7:0]  read_address,

  // modify, cycles 3 and 4
  input  logic                   prepare,
  input  logic                   modify,
  input  logic [WORDS-1:0][7:0]  modify_address,
  input  logic [3:0]             first_select,
  output logic [WORDS-1:0][31:0] current_word,
  output logic [7:0]             first_count,
  input  logic [WORDS-1:0][31:0] next_word,
  input  logic                   write_request,

  // memory test and clear
  input  logic                   bist_sel,
  input  logic                   bist_port_b,
  input  logic                   bist_write,
  input  logic                   bist_read,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_capture_a,
  input  logic                   bist_capture_b,
  input  logic                   bist_compare_b,
  input  logic                   bist_check,
  input  logic                   bist_expect,
  output logic                   bist_fail
);

  // ------------------------------------------------------------------------
  // Write slots, word j in cycle 5 + j
  // ------------------------------------------------------------------------
  logic [WORDS-1:0] write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_slot[0] <= 1'b0;
    else
      write_slot[0] <= modify & write_request;
  end

  for (genvar j = 1; j < WORDS; j++) begin : g_write_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        write_slot[j] <= 1'b0;
      else
        write_slot[j] <= write_slot[j-1];
    end
  end

  // ------------------------------------------------------------------------
  // Forwarding history
  // ------------------------------------------------------------------------
  // Two entries written in turn, so that a modify loads one entry and never
  // shifts the other. The entry named by next_entry is the older one.
  logic                        next_entry;
  logic [1:0]                  entry_valid;
  logic [1:0][WORDS-1:0][7:0]  entry_address;
  logic [1:0][WORDS-1:0][31:0] entry_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_entry  <= 1'b0;
      entry_valid <= '0;
    end else if (bist_sel) begin
      entry_valid <= '0;
    end else if (modify) begin
      next_entry              <= ~next_entry;
      entry_valid[next_entry] <= write_request;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic                   entry_load;
    logic                   entry_clk;
    logic [WORDS-1:0][7:0]  address;
    logic [WORDS-1:0][31:0] word;

    assign entry_load = modify & (next_entry == 1'(i));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
        word    <= '0;
      end else begin
        address <= modify_address;
        word    <= next_word;
      end
    end

    assign entry_address[i] = address;
    assign entry_word[i]    = word;
  end

  // ------------------------------------------------------------------------
  // Read data registers at the macro pins
  // ------------------------------------------------------------------------
  logic [31:0]            port_a_read_data;
  logic [31:0]            port_b_read_data;
  logic [WORDS-1:0]       read_done;
  logic [WORDS-1:0][31:0] read_word;
  logic [31:0]            bist_word;
  logic                   bist_word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_done <= '0;
    else
      read_done <= read_issue;
  end

  // word 0 also takes the port B reads of the memory test
  for (genvar j = 0; j < WORDS; j++) begin : g_read_word
    logic        load;
    logic        read_clk;
    logic [31:0] word;

    if (j == 0) begin : g_first
      assign load = read_done[0] | bist_capture_b;
    end else begin : g_later
      assign load = read_done[j];
    end

    clock_gate u_read_word_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n)
        word <= '0;
      else
        word <= port_b_read_data;
    end

    assign read_word[j] = word;
  end

  clock_gate u_bist_word_gate (
    .clk         (clk),
    .enable      (bist_capture_a),
    .test_enable (scan_en),
    .gated_clk   (bist_word_clk)
  );

  always_ff @(posedge bist_word_clk or negedge rst_n) begin
    if (!rst_n)
      bist_word <= '0;
    else
      bist_word <= port_a_read_data;
  end

  // ------------------------------------------------------------------------
  // Forward select, made the cycle before the modify
  // ------------------------------------------------------------------------
  // Between the prepare and the modify no entry is written, so the newest
  // matching entry is picked in the prepare cycle and registered. Word 0 is
  // read in cycle 1 and is already in its register then, so its current
  // word is registered whole. Later words reach their registers at the end
  // of the prepare cycle and only choose between the read and the entry in
  // the modify cycle, on a select held once per byte.
  //
  // The address compare runs one cycle earlier still, against the entry
  // addresses as they will stand after that cycle's modify. The read
  // addresses hold their record's words until the end of that cycle.
  logic [1:0][WORDS-1:0][7:0] address_after;
  logic [1:0][WORDS-1:0]      address_match;
  logic [1:0][WORDS-1:0]      match;
  logic [1:0][WORDS-1:0]      use_entry;
  logic [WORDS-1:0]           use_read;

  always_comb begin
    address_after = entry_address;
    if (modify)
      address_after[next_entry] = modify_address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_match <= '0;
    end else begin
      for (int i = 0; i < 2; i++)
        for (int j = 0; j < WORDS; j++)
          address_match[i][j] <= address_after[i][j] == read_address[j];
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++)
      match[i] = address_match[i] & {WORDS{entry_valid[i]}};
  end

  assign use_entry[0] = match[0] & ~(match[1] & {WORDS{~next_entry}});
  assign use_entry[1] = match[1] & ~(match[0] & {WORDS{next_entry}});
  assign use_read     = ~match[0] & ~match[1];

  logic [WORDS-1:0][31:0] forward_word;

  always_comb begin
    for (int j = 0; j < WORDS; j++)
      forward_word[j] = ({32{use_entry[0][j]}} & entry_word[0][j])
                      | ({32{use_entry[1][j]}} & entry_word[1][j]);
  end

  // The count byte of word 0 is picked here as well, so the modify cycle
  // starts from it.
  logic [31:0] first_next;
  logic [7:0]  first_pick;
  logic [31:0] first_word;
  logic        prepare_clk;

  assign first_next = use_read[0] ? read_word[0] : forward_word[0];

  always_comb begin
    first_pick = '0;
    for (int b = 0; b < 4; b++)
      first_pick = first_pick | ({8{first_select[b]}} & first_next[8*b +: 8]);
  end

  // registers of the prepare cycle
  clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (prepare),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  always_ff @(posedge prepare_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word  <= '0;
      first_count <= '0;
    end else begin
      first_word  <= first_next;
      first_count <= first_pick;
    end
  end

  assign current_word[0] = first_word;

  for (genvar j = 1; j < WORDS; j++) begin : g_late_word
    logic [31:0] entry_pick;
    logic [3:0]  read_pick;

    always_ff @(posedge prepare_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_pick <= '0;
        read_pick  <= '0;
      end else begin
        entry_pick <= forward_word[j];
        read_pick  <= {4{use_read[j]}};
      end
    end

    for (genvar b = 0; b < 4; b++) begin : g_byte
      assign current_word[j][8*b +: 8] = read_pick[b] ? read_word[j][8*b +: 8] : entry_pick[8*b +: 8];
    end
  end

  // ------------------------------------------------------------------------
  // Port accesses
  // ------------------------------------------------------------------------
  logic        write_access;
  logic        read_access;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [7:0]  port_b_address;
  logic        bist_access_a;
  logic        bist_access_b;

  assign write_access  = |write_slot;
  assign read_access   = |read_issue;
  assign bist_access_a = bist_sel & ~bist_port_b & (bist_write | bist_read);
  assign bist_access_b = bist_sel & bist_port_b & (bist_write | bist_read);

  // The entry written last is the one not named by next_entry.
  always_comb begin
    write_address  = entry_address[~next_entry][0];
    write_data     = entry_word[~next_entry][0];
    port_b_address = read_address[0];
    for (int j = 1; j < WORDS; j++) begin
      if (write_slot[j]) begin
        write_address = entry_address[~next_entry][j];
        write_data    = entry_word[~next_entry][j];
      end
      if (read_issue[j])
        port_b_address = read_address[j];
    end
  end

  // ------------------------------------------------------------------------
  // Port clock gates
  // ------------------------------------------------------------------------
  logic port_a_enable;
  logic port_b_enable;
  logic port_a_clk;
  logic port_b_clk;

  assign port_a_enable = write_access | bist_access_a;
  assign port_b_enable = read_access | bist_access_b;

  clock_gate u_port_a_gate (
    .clk         (clk),
    .enable      (port_a_enable),
    .test_enable (scan_en),
    .gated_clk   (port_a_clk)
  );

  clock_gate u_port_b_gate (
    .clk         (clk),
    .enable      (port_b_enable),
    .test_enable (scan_en),
    .gated_clk   (port_b_clk)
  );

  // ------------------------------------------------------------------------
  // Counter memory
  // ------------------------------------------------------------------------
  sram_2p_256x32 u_sram (
    .a_clk                (port_a_clk),
    .a_memory_enable      (write_access),
    .a_write_enable       (write_access),
    .a_read_enable        (1'b0),
    .a_address            (write_address),
    .a_write_data         (write_data),
    .a_bit_mask           ('1),
    .a_read_data          (port_a_read_data),
    .a_bist_enable        (bist_sel),
    .a_bist_memory_enable (bist_access_a),
    .a_bist_write_enable  (bist_sel & ~bist_port_b & bist_write),
    .a_bist_read_enable   (bist_sel & ~bist_port_b & bist_read),
    .a_bist_address       (bist_addr),
    .a_bist_write_data    ({32{bist_data}}),
    .a_bist_bit_mask      ('1),
    .b_clk                (port_b_clk),
    .b_memory_enable      (read_access),
    .b_write_enable       (1'b0),
    .b_read_enable        (read_access),
    .b_address            (port_b_address),
    .b_write_data         ('0),
    .b_bit_mask           ('1),
    .b_read_data          (port_b_read_data),
    .b_bist_enable        (bist_sel),
    .b_bist_memory_enable (bist_access_b),
    .b_bist_write_enable  (bist_sel & bist_port_b & bist_write),
    .b_bist_read_enable   (bist_sel & bist_port_b & bist_read),
    .b_bist_address       (bist_addr),
    .b_bist_write_data    ({32{bist_data}}),
    .b_bist_bit_mask      ('1)
  );

  // ------------------------------------------------------------------------
  // Test compare
  // ------------------------------------------------------------------------
  // The outcome is registered here, beside the words, and the controller
  // gathers it one cycle after the check.
  logic read_zeros;
  logic read_ones;

  assign read_zeros = bist_compare_b ? ~|read_word[0] : ~|bist_word;
  assign read_ones  = bist_compare_b ? &read_word[0] : &bist_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else
      bist_fail <= bist_check & (bist_expect ? ~read_ones : ~read_zeros);
  end

endmodule
