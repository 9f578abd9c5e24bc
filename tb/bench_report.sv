// ===========================================================================
// bench_report.sv  Failure reporting and entry step lists for the bench
// ===========================================================================

`timescale 1ns/1ps

package bench_report;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  // --------------------------------------------------------------------------
  // Internal probes
  // --------------------------------------------------------------------------
  // Sign-off builds the bench from its ports alone. The project's own
  // simulations bind probes and a fault injector into the design, which
  // report through these variables.
  localparam int LATENCY_LIMIT = 10;

  bit          latency_probed    = 1'b0;
  int          latency_measured  = 0;
  int          latency_set_aside = 0;
  int          latency_max       = 0;
  bit          injector_present  = 1'b0;
  logic [17:0] stuck_ports       = '0;

  function automatic void latency_summary();
    if (!latency_probed) begin
      $display("latency: not measured, this build has no probes inside the design");
      return;
    end
    if (latency_measured == 0) begin
      $display("latency: no entry written, %0d set aside", latency_set_aside);
      return;
    end
    $display("latency: %0d entries measured, %0d set aside, at most %0d core cycles from lane entry to list write (limit %0d)",
             latency_measured, latency_set_aside, latency_max, LATENCY_LIMIT);
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("a nibble record took %0d core cycles from lane entry to list write", latency_max));
  endfunction

  function automatic string kind_name(input logic [63:0] entry);
    case (entry[63:62])
      2'd1:    return "unit";
      2'd2:    return "cell";
      2'd3:    return "marker";
      default: return "kind-0";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Entries split into steps, each with its unit and cell entries in order
  // --------------------------------------------------------------------------
  class entry_steps;

    logic [63:0] units      [$];
    logic [63:0] cells      [$];
    int          unit_first [$];
    int          unit_count [$];
    int          cell_first [$];
    int          cell_count [$];
    logic [63:0] marker     [$];
    bit          has_marker [$];

    function void build(logic [63:0] entries [$]);
      int open_units;
      int open_cells;
      units.delete();
      cells.delete();
      unit_first.delete();
      unit_count.delete();
      cell_first.delete();
      cell_count.delete();
      marker.delete();
      has_marker.delete();
      open_units = 0;
      open_cells = 0;
      unit_first.push_back(0);
      cell_first.push_back(0);
      foreach (entries[i]) begin
        case (entries[i][63:62])
          2'd1: begin
            units.push_back(entries[i]);
            open_units++;
          end
          2'd2: begin
            cells.push_back(entries[i]);
            open_cells++;
          end
          2'd3: begin
            close_step(1'b1, entries[i], open_units, open_cells);
            open_units = 0;
            open_cells = 0;
          end
          default: ;
        endcase
      end

      // entries after the last marker form a step of their own
      if (open_units != 0 || open_cells != 0)
        close_step(1'b0, '0, open_units, open_cells);
    endfunction

    function void close_step(bit with_marker, logic [63:0] entry, int open_units, int open_cells);
      unit_count.push_back(open_units);
      cell_count.push_back(open_cells);
      marker.push_back(entry);
      has_marker.push_back(with_marker);
      unit_first.push_back(units.size());
      cell_first.push_back(cells.size());
    endfunction

    function int steps();
      return marker.size();
    endfunction

    function logic [63:0] unit_at(int step, int index);
      return units[unit_first[step] + index];
    endfunction

    function logic [63:0] cell_at(int step, int index);
      return cells[cell_first[step] + index];
    endfunction

    function int markers();
      int count;
      count = 0;
      foreach (has_marker[i])
        count += has_marker[i];
      return count;
    endfunction

  endclass

endpackage
