// ===========================================================================
// streamer.sv  Step-ordered transfer of list entries to the link
// ===========================================================================

module streamer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        unit_ready,
  input  logic        cell_ready,
  input  logic        marker_ready,
  input  logic        unit_grant,
  input  logic        cell_grant,
  input  logic [63:0] unit_entry,
  input  logic [63:0] cell_entry,
  input  logic [63:0] marker_entry,
  output logic        unit_read,
  output logic        cell_read,
  output logic        marker_pop,

  output logic        fifo_push,
  output logic [63:0] fifo_data,
  input  logic        fifo_full,
  input  logic        fifo_in_reset
);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    SEND
  } state_t;

  typedef enum logic [1:0] {
    FROM_UNIT,
    FROM_CELL,
    FROM_MARKER
  } source_t;

  state_t  state;
  source_t source;
  logic    gated_clk;
  logic    granted;
  logic    accepted;

  // ---------------------------------------------------------------------------
  // Root clock gate
  // ---------------------------------------------------------------------------

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (unit_ready | cell_ready | marker_ready | (state != IDLE)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Step order: units, then cells, then the marker
  // ---------------------------------------------------------------------------

  assign unit_read = (state == IDLE) & ~flush & unit_ready;
  assign cell_read = (state == IDLE) & ~flush & ~unit_ready & cell_ready;
  assign granted   = unit_grant | cell_grant;

  // an entry read at the memory is at the pins register two cycles later
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= IDLE;
      source <= FROM_UNIT;
    end else if (flush) begin
      state  <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (granted) begin
            state  <= FETCH;
            source <= unit_grant ? FROM_UNIT : FROM_CELL;
          end else if (~unit_ready & ~cell_ready & marker_ready) begin
            state  <= SEND;
            source <= FROM_MARKER;
          end
        end
        FETCH: state <= SEND;
        SEND: begin
          if (accepted)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Entry FIFO write
  // ---------------------------------------------------------------------------

  assign accepted   = (state == SEND) & ~flush & ~fifo_full & ~fifo_in_reset;
  assign fifo_push  = accepted;
  assign marker_pop = accepted & (source == FROM_MARKER);

  always_comb begin
    case (source)
      FROM_UNIT: fifo_data = unit_entry;
      FROM_CELL: fifo_data = cell_entry;
      default:   fifo_data = marker_entry;
    endcase
  end

endmodule
