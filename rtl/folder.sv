// ===========================================================================
// folder.sv  Joint count update and fold decision
// ===========================================================================

module folder (
  input  logic        mapped,
  input  logic [3:0]  mask,
  input  logic [2:0]  count,
  input  logic        unit_room,

  // current words, and the SWD and CSL counts picked from them
  input  logic [31:0] swd_word,
  input  logic [31:0] csl_word,
  input  logic [31:0] stripe_word,
  input  logic [7:0]  swd_count,
  input  logic [7:0]  csl_count,
  input  logic [3:0]  swd_select,
  input  logic [3:0]  csl_select,
  input  logic [3:0]  own_select,
  input  logic [3:0]  other_select,

  // thresholds less the fail count, and less one
  input  logic [7:0]  swd_limit,
  input  logic [7:0]  csl_limit,
  input  logic [7:0]  adjacent_limit,
  input  logic [7:0]  swd_hold,
  input  logic [7:0]  csl_hold,
  input  logic [7:0]  adjacent_hold,

  // decision
  output logic [31:0] swd_next,
  output logic [31:0] csl_next,
  output logic [31:0] stripe_next,
  output logic        write_request,
  output logic        filtered,
  output logic [2:0]  fold,
  output logic [3:0]  residual
);

  // ------------------------------------------------------------------------
  // Byte select
  // ------------------------------------------------------------------------
  function automatic logic [7:0] pick(input logic [31:0] word, input logic [3:0] select);
    logic [7:0] value;
    value = '0;
    for (int b = 0; b < 4; b++)
      value = value | ({8{select[b]}} & word[8*b +: 8]);
    return value;
  endfunction

  function automatic logic [31:0] place(input logic [31:0] word, input logic [3:0] select, input logic [7:0] value);
    logic [31:0] result;
    for (int b = 0; b < 4; b++)
      result[8*b +: 8] = select[b] ? value : word[8*b +: 8];
    return result;
  endfunction

  logic [7:0] own_count;
  logic [7:0] other_count;

  assign own_count   = pick(stripe_word, own_select);
  assign other_count = pick(stripe_word, other_select);

  // ------------------------------------------------------------------------
  // Folded structures
  // ------------------------------------------------------------------------
  logic under_fold;

  assign under_fold = (&swd_count) | (&csl_count) | ((&own_count) & (&other_count));

  // ------------------------------------------------------------------------
  // Thresholds
  // ------------------------------------------------------------------------
  // Each compare is made against the threshold less the fail count, so it
  // runs beside the add instead of behind it.
  logic swd_reached;
  logic csl_reached;
  logic stripe_reached;
  logic any_reached;

  assign swd_reached    = swd_count >= swd_limit;
  assign csl_reached    = csl_count >= csl_limit;
  assign stripe_reached = (own_count >= adjacent_limit) & (other_count > adjacent_hold);
  assign any_reached    = swd_reached | csl_reached | stripe_reached;

  // ------------------------------------------------------------------------
  // New counts
  // ------------------------------------------------------------------------
  logic [7:0] swd_sum;
  logic [7:0] csl_sum;
  logic [7:0] own_sum;
  logic       own_saturated;
  logic [7:0] swd_new;
  logic [7:0] csl_new;
  logic [7:0] own_new;
  logic [7:0] other_new;

  assign swd_sum       = swd_count + {5'd0, count};
  assign csl_sum       = csl_count + {5'd0, count};
  assign own_saturated = own_count >= (8'd255 - {5'd0, count});
  assign own_sum       = own_saturated ? 8'd254 : own_count + {5'd0, count};

  assign swd_new   = swd_reached    ? (unit_room ? 8'hFF : swd_hold)      : swd_sum;
  assign csl_new   = csl_reached    ? (unit_room ? 8'hFF : csl_hold)      : csl_sum;
  assign own_new   = stripe_reached ? (unit_room ? 8'hFF : adjacent_hold) : own_sum;
  assign other_new = (stripe_reached & unit_room) ? 8'hFF : other_count;

  // ------------------------------------------------------------------------
  // New words
  // ------------------------------------------------------------------------
  assign swd_next    = place(swd_word, swd_select, swd_new);
  assign csl_next    = place(csl_word, csl_select, csl_new);
  assign stripe_next = place(place(stripe_word, own_select, own_new), other_select, other_new);

  // ------------------------------------------------------------------------
  // Decision
  // ------------------------------------------------------------------------
  logic folding;

  assign filtered      = mapped & under_fold;
  assign write_request = mapped & ~under_fold;
  assign folding       = mapped & ~under_fold & any_reached & unit_room;
  assign fold          = {stripe_reached, csl_reached, swd_reached} & {3{folding}};
  assign residual      = (filtered | folding) ? 4'd0 : mask;

endmodule
