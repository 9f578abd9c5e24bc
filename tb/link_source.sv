// ===========================================================================
// link_source.sv  Input link driver for records and raw beats
// ===========================================================================

`timescale 1ns/1ps

module link_source (
  input  logic        clk,
  output logic        valid,
  output logic        sop,
  output logic [15:0] data
);

  // inside the 0.8 ns to 4.5 ns input window
  localparam realtime DRIVE_DELAY = 2.0;

  // queued beat: {item start, record end, valid, sop, data}
  logic [19:0] beats [$];

  bit          idle_noise       = 1'b0;
  longint      cycle            = 0;
  longint      first_beat_cycle = -1;
  longint      last_end_cycle   = -1;
  int          records_sent     = 0;
  realtime     record_end_times [$];
  logic [15:0] noise            = 16'hACE1;

  initial begin
    valid = 1'b0;
    sop   = 1'b0;
    data  = '0;
  end

  task automatic push_record(input int idle_cycles, input logic [63:0] record);
    for (int i = 0; i < idle_cycles; i++)
      beats.push_back({i == 0, 1'b0, 1'b0, 1'b0, 16'h0000});
    for (int k = 0; k < 4; k++)
      beats.push_back({idle_cycles == 0 && k == 0, k == 3, 1'b1, k == 0, record[16*k +: 16]});
  endtask

  task automatic push_beat(input logic beat_valid, input logic beat_sop, input logic [15:0] beat_data);
    beats.push_back({1'b1, 1'b0, beat_valid, beat_sop, beat_data});
  endtask

  task automatic clear_stats();
    first_beat_cycle = -1;
    last_end_cycle   = -1;
    records_sent     = 0;
    record_end_times.delete();
  endtask

  // drop what is queued, keeping a record already started
  task automatic flush();
    int keep;
    keep = 0;
    while (keep < beats.size() && !beats[keep][19])
      keep++;
    while (beats.size() > keep)
      void'(beats.pop_back());
  endtask

  task automatic wait_idle();
    while (beats.size() > 0)
      @(posedge clk);
    @(posedge clk);
    #(DRIVE_DELAY + 0.5);
  endtask

  function automatic int records_ended_after(input realtime from_time);
    int count;
    count = 0;
    foreach (record_end_times[i])
      if (record_end_times[i] > from_time)
        count++;
    return count;
  endfunction

  always @(posedge clk) begin
    logic [19:0] beat;
    #(DRIVE_DELAY);
    cycle++;
    noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    if (beats.size() > 0) begin
      beat  = beats.pop_front();
      valid = beat[17];
      sop   = beat[16];
      data  = beat[17] || !idle_noise ? beat[15:0] : noise;
      if (beat[17] && first_beat_cycle < 0)
        first_beat_cycle = cycle;
      if (beat[18]) begin
        records_sent++;
        last_end_cycle = cycle;
        record_end_times.push_back($realtime);
      end
    end else begin
      valid = 1'b0;
      sop   = 1'b0;
      data  = idle_noise ? noise : 16'h0000;
    end
  end

endmodule
