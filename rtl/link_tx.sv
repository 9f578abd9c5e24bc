// ===========================================================================
// link_tx.sv  Output link serializer, eight bytes per entry
// ===========================================================================

module link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fifo_valid,
  output logic        fifo_pop,
  input  logic [63:0] fifo_data,
  output logic        out_valid,
  output logic        out_sop,
  output logic [7:0]  out_data,
  output logic [15:0] sent_gray
);

  logic [2:0]      beat;
  logic            beat_active;
  logic [6:0][7:0] entry_upper;
  logic            entry_sent;
  logic            shift;
  logic            upper_clk;
  logic            shift_clk;

  // open while an entry waits or is sent
  logic send_clk;

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (fifo_valid | beat_active | out_valid),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  // beat is the byte to send next, 0 when no entry is in flight
  assign beat_active = beat != 3'd0;
  assign fifo_pop    = fifo_valid & ~beat_active;
  assign entry_sent  = beat == 3'd7;
  assign shift       = fifo_pop | beat_active;

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n)
      beat <= 3'd0;
    else if (shift)
      beat <= beat + 3'd1;
  end

  // bytes 1 to 7 wait here
  clock_gate u_upper_gate (
    .clk         (send_clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n)
      entry_upper <= '0;
    else
      entry_upper <= fifo_data[63:8];
  end

  // output registers
  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sop   <= 1'b0;
    end else begin
      out_valid <= fifo_pop | beat_active;
      out_sop   <= fifo_pop;
    end
  end

  clock_gate u_shift_gate (
    .clk         (send_clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n)
      out_data <= '0;
    else if (fifo_pop)
      out_data <= fifo_data[7:0];
    else
      out_data <= entry_upper[beat - 3'd1];
  end

  gray_counter #(.WIDTH(16)) u_sent_count (
    .clk       (send_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (entry_sent),
    .gray      (sent_gray)
  );

endmodule
