// ===========================================================================
// mapper.sv  Fail address to SWD, CSL and stripe indices
// ===========================================================================

module mapper #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [23:0] thresh,
  input  logic [23:0] geom,

  input  logic        in_valid,
  input  logic [1:0]  in_nibble,
  input  logic [3:0]  in_mask,
  input  logic [3:0]  in_bank,
  input  logic [17:0] in_row,
  input  logic [9:0]  in_col,

  output logic        mapped,
  output logic [9:0]  swd,
  output logic [9:0]  csl,
  output logic [6:0]  stripe,
  output logic        side,
  output logic [2:0]  count,
  output logic [1:0]  nibble,
  output logic [3:0]  mask,
  output logic [3:0]  bank,
  output logic [7:0]  swd_threshold,
  output logic [7:0]  csl_threshold,
  output logic [7:0]  adjacent_threshold
);

  localparam int SWD_LIMIT    = (LANES == 2) ? 512 : 1024;
  localparam int CSL_LIMIT    = (LANES == 2) ? 384 : 768;
  localparam int STRIPE_BITS  = (LANES == 2) ? 6 : 7;

  // ------------------------------------------------------------------------
  // Geometry fields
  // ------------------------------------------------------------------------
  logic [3:0] swd_row_shift;
  logic [3:0] swd_bank_pos;
  logic [3:0] mat_shift;
  logic [3:0] stripe_bank_pos;
  logic [3:0] csl_col_shift;
  logic [3:0] csl_bank_pos;

  assign swd_row_shift   = geom[3:0];
  assign swd_bank_pos    = geom[7:4];
  assign mat_shift       = geom[11:8];
  assign stripe_bank_pos = geom[15:12];
  assign csl_col_shift   = geom[19:16];
  assign csl_bank_pos    = geom[23:20];

  // ------------------------------------------------------------------------
  // SWD and CSL
  // ------------------------------------------------------------------------
  logic [18:0] bank_wide;
  logic [18:0] swd_wide;
  logic [18:0] csl_wide;
  logic        swd_in_range;
  logic        csl_in_range;

  assign bank_wide    = {15'd0, in_bank};
  assign swd_wide     = (bank_wide << swd_bank_pos)
                      | ({1'b0, in_row >> swd_row_shift} & ~(19'h7FFFF << swd_bank_pos));
  assign csl_wide     = (bank_wide << csl_bank_pos)
                      | ({9'd0, in_col >> csl_col_shift} & ~(19'h7FFFF << csl_bank_pos));
  assign swd_in_range = swd_wide < 19'(SWD_LIMIT);
  assign csl_in_range = csl_wide < 19'(CSL_LIMIT);

  // ------------------------------------------------------------------------
  // Stripe
  // ------------------------------------------------------------------------
  // The range check of mat + c[0] is written without the sum, because the
  // carry chain behind the mat shift is the longest path of the cycle. The
  // masked sum stays in range when its upper bits stay clear, or when the
  // carry runs out of the mask.
  logic [18:0] mat;
  logic [18:0] stripe_keep;
  logic [18:0] stripe_upper;
  logic [18:0] stripe_bank;
  logic [6:0]  mat_side;
  logic        mat_upper_clear;
  logic        mat_lower_full;
  logic        mat_kept_full;
  logic        stripe_in_range;
  logic [6:0]  stripe_index;

  assign mat             = {1'b0, in_row >> mat_shift};
  assign stripe_keep     = ~(19'h7FFFF << stripe_bank_pos);
  assign stripe_upper    = stripe_keep & (19'h7FFFF << STRIPE_BITS);
  assign stripe_bank     = bank_wide << stripe_bank_pos;
  assign mat_upper_clear = ~|(mat & stripe_upper);
  assign mat_lower_full  = &mat[STRIPE_BITS-1:0];
  assign mat_kept_full   = &(mat | ~stripe_keep);
  assign stripe_in_range = ~|stripe_bank[18:STRIPE_BITS]
                         & ((mat_upper_clear & ~(in_col[0] & mat_lower_full)) | (in_col[0] & mat_kept_full));

  assign mat_side        = mat[6:0] + {6'd0, in_col[0]};
  assign stripe_index    = stripe_bank[6:0] | (mat_side & stripe_keep[6:0]);

  // ------------------------------------------------------------------------
  // Fail count and thresholds
  // ------------------------------------------------------------------------
  logic [2:0] fail_count;

  assign fail_count = {2'd0, in_mask[0]} + {2'd0, in_mask[1]} + {2'd0, in_mask[2]} + {2'd0, in_mask[3]};

  function automatic logic [7:0] effective_threshold(input logic [7:0] value);
    if (value == 8'd0)
      return 8'd1;
    else if (value == 8'd255)
      return 8'd254;
    else
      return value;
  endfunction

  // ------------------------------------------------------------------------
  // Result register
  // ------------------------------------------------------------------------
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      mapped             <= 1'b0;
      swd                <= '0;
      csl                <= '0;
      stripe             <= '0;
      side               <= 1'b0;
      count              <= '0;
      nibble             <= '0;
      mask               <= '0;
      bank               <= '0;
      swd_threshold      <= '0;
      csl_threshold      <= '0;
      adjacent_threshold <= '0;
    end else begin
      mapped             <= swd_in_range & csl_in_range & stripe_in_range;
      swd                <= swd_wide[9:0];
      csl                <= csl_wide[9:0];
      stripe             <= stripe_index;
      side               <= in_col[0];
      count              <= fail_count;
      nibble             <= in_nibble;
      mask               <= in_mask;
      bank               <= in_bank;
      swd_threshold      <= effective_threshold(thresh[7:0]);
      csl_threshold      <= effective_threshold(thresh[15:8]);
      adjacent_threshold <= effective_threshold(thresh[23:16]);
    end
  end

endmodule
