// ===========================================================================
// link_sink.sv  Output link receiver and beat checker
// ===========================================================================

`timescale 1ns/1ps

module link_sink (
  input  logic       clk,
  input  logic       valid,
  input  logic       sop,
  input  logic [7:0] data
);

  import bench_report::*;

  bit          armed          = 1'b0;
  bit          cut_allowed    = 1'b0;
  logic [63:0] entries [$];
  realtime     entry_times [$];
  int          beat           = 0;
  logic [63:0] assembly       = '0;
  longint      beat_count     = 0;
  int          cut_entries    = 0;
  int          marker_count   = 0;
  realtime     last_beat_time = 0.0;

  task automatic clear();
    entries.delete();
    entry_times.delete();
    marker_count = 0;
  endtask

  function automatic bit mid_entry();
    return beat != 0;
  endfunction

  // reserved bits and field sanity of one entry
  function automatic void check_format(input logic [63:0] entry);
    string text;
    text = $sformatf("%s entry 0x%016h", kind_name(entry), entry);
    case (entry[63:62])
      2'd1: begin
        if (entry[25:0] != '0)
          fail({text, ": reserved bits [25:0] set"});
        if (entry[59:57] == 3'b000)
          fail({text, ": no folded structure"});
      end
      2'd2: begin
        if (entry[29:16] != '0)
          fail({text, ": reserved bits [29:16] set"});
        if (entry[15:0] == '0)
          fail({text, ": empty residual mask"});
      end
      2'd3: begin
        if (entry[61:56] != '0)
          fail({text, ": reserved bits [61:56] set"});
        if (entry[31:16] != '0)
          fail({text, ": lost unit count not 0"});
      end
      default:
        fail({text, ": kind 0"});
    endcase
  endfunction

  // sampled mid-cycle: data changes on the rising edge
  always @(negedge clk) begin
    if (armed) begin
      if (valid === 1'b1) begin
        if (sop === 1'b1) begin
          if (beat != 0) begin
            if (!cut_allowed)
              fail($sformatf("lnk_out_sop at beat %0d of an entry", beat));
            $display("entry cut by a new start after %0d beats at %0.1f ns", beat, $realtime);
            cut_entries++;
          end
          beat = 0;
        end else if (sop !== 1'b0) begin
          fail($sformatf("lnk_out_sop is %b", sop));
        end else if (beat == 0) begin
          fail("lnk_out_valid beat without lnk_out_sop at the start of an entry");
        end
        if ($isunknown(data))
          fail($sformatf("lnk_out_data is %b", data));
        assembly[8*beat +: 8] = data;
        beat++;
        beat_count++;
        last_beat_time = $realtime;
        if (beat == 8) begin
          beat = 0;
          check_format(assembly);
          entries.push_back(assembly);
          entry_times.push_back($realtime);
          if (assembly[63:62] == 2'd3)
            marker_count++;
        end
      end else if (valid === 1'b0) begin
        if (sop !== 1'b0)
          fail($sformatf("lnk_out_sop is %b while lnk_out_valid is low", sop));
        if (beat != 0) begin
          if (!cut_allowed)
            fail($sformatf("lnk_out_valid fell after %0d beats of an entry", beat));
          $display("entry cut after %0d beats at %0.1f ns", beat, $realtime);
          cut_entries++;
          beat = 0;
        end
      end else begin
        fail($sformatf("lnk_out_valid is %b", valid));
      end
    end else begin
      beat = 0;
    end
  end

endmodule
