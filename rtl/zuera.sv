// ===========================================================================
// zuera.sv  Chip top with the 64-pad ring
// ===========================================================================

// lane count of the build, 4 unless the level's design file sets it
`ifndef ZUERA_LANES
`define ZUERA_LANES 4
`endif

module zuera #(
  parameter int LANES = `ZUERA_LANES
) (
  input  logic        lnk_in_clk,
  input  logic        lnk_in_valid,
  input  logic        lnk_in_sop,
  input  logic [15:0] lnk_in_data,
  output logic        lnk_out_clk,
  output logic        lnk_out_valid,
  output logic        lnk_out_sop,
  output logic [7:0]  lnk_out_data,
  input  logic        core_clk,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en
);

  // pad to core
  logic        pad_lnk_in_clk;
  logic        pad_lnk_in_valid;
  logic        pad_lnk_in_sop;
  logic [15:0] pad_lnk_in_data;
  logic        pad_core_clk;
  logic [3:0]  pad_scan_in;
  logic        pad_spi_sclk;
  logic        pad_spi_cs_n;
  logic        pad_spi_mosi;
  logic        pad_rst_n;
  logic        pad_test_mode;
  logic        pad_scan_en;

  // core to pad
  logic        core_lnk_out_clk;
  logic        core_lnk_out_valid;
  logic        core_lnk_out_sop;
  logic [7:0]  core_lnk_out_data;
  logic        core_spi_miso;
  logic [3:0]  gated_scan_out;

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------

  // The core's own scan outputs stay open. Scan stitching joins each chain
  // end to the gate in its scan tail instead.
  zuera_core #(
    .LANES (LANES)
  ) u_core (
    .core_clk      (pad_core_clk),
    .lnk_in_clk    (pad_lnk_in_clk),
    .spi_sclk      (pad_spi_sclk),
    .rst_n         (pad_rst_n),
    .test_mode     (pad_test_mode),
    .scan_en       (pad_scan_en),
    .scan_in       (pad_scan_in),
    .scan_out      (),
    .lnk_in_valid  (pad_lnk_in_valid),
    .lnk_in_sop    (pad_lnk_in_sop),
    .lnk_in_data   (pad_lnk_in_data),
    .lnk_out_clk   (core_lnk_out_clk),
    .lnk_out_valid (core_lnk_out_valid),
    .lnk_out_sop   (core_lnk_out_sop),
    .lnk_out_data  (core_lnk_out_data),
    .spi_cs_n      (pad_spi_cs_n),
    .spi_mosi      (pad_spi_mosi),
    .spi_miso      (core_spi_miso)
  );

  // scan outputs, low outside test mode
  (* keep *)
  scan_tail u_scan_tail_0 (
    .test_mode (pad_test_mode),
    .scan_out  (gated_scan_out[0])
  );

  (* keep *)
  scan_tail u_scan_tail_1 (
    .test_mode (pad_test_mode),
    .scan_out  (gated_scan_out[1])
  );

  (* keep *)
  scan_tail u_scan_tail_2 (
    .test_mode (pad_test_mode),
    .scan_out  (gated_scan_out[2])
  );

  (* keep *)
  scan_tail u_scan_tail_3 (
    .test_mode (pad_test_mode),
    .scan_out  (gated_scan_out[3])
  );

  // ---------------------------------------------------------------------------
  // Pad ring
  // ---------------------------------------------------------------------------

  // Each side is listed in placement order, west and east from south to
  // north, north and south from west to east. The side is the letter after
  // u_pad_ in every instance name.

  // west side, south to north
  pad_in u_pad_w_lnk_in_data_0 (
    .pad (lnk_in_data[0]),
    .p2c (pad_lnk_in_data[0])
  );

  pad_in u_pad_w_lnk_in_data_1 (
    .pad (lnk_in_data[1]),
    .p2c (pad_lnk_in_data[1])
  );

  pad_in u_pad_w_lnk_in_data_2 (
    .pad (lnk_in_data[2]),
    .p2c (pad_lnk_in_data[2])
  );

  pad_in u_pad_w_lnk_in_data_3 (
    .pad (lnk_in_data[3]),
    .p2c (pad_lnk_in_data[3])
  );

  pad_in u_pad_w_lnk_in_data_4 (
    .pad (lnk_in_data[4]),
    .p2c (pad_lnk_in_data[4])
  );

  pad_in u_pad_w_lnk_in_data_5 (
    .pad (lnk_in_data[5]),
    .p2c (pad_lnk_in_data[5])
  );

  pad_in u_pad_w_lnk_in_data_6 (
    .pad (lnk_in_data[6]),
    .p2c (pad_lnk_in_data[6])
  );

  pad_in u_pad_w_lnk_in_data_7 (
    .pad (lnk_in_data[7]),
    .p2c (pad_lnk_in_data[7])
  );

  pad_in u_pad_w_lnk_in_sop (
    .pad (lnk_in_sop),
    .p2c (pad_lnk_in_sop)
  );

  (* keep *)
  pad_supply_iovdd u_pad_w_iovdd_0 ();

  pad_in u_pad_w_lnk_in_clk (
    .pad (lnk_in_clk),
    .p2c (pad_lnk_in_clk)
  );

  (* keep *)
  pad_supply_iovss u_pad_w_iovss_0 ();

  pad_in u_pad_w_lnk_in_valid (
    .pad (lnk_in_valid),
    .p2c (pad_lnk_in_valid)
  );

  pad_in u_pad_w_lnk_in_data_8 (
    .pad (lnk_in_data[8]),
    .p2c (pad_lnk_in_data[8])
  );

  pad_in u_pad_w_lnk_in_data_9 (
    .pad (lnk_in_data[9]),
    .p2c (pad_lnk_in_data[9])
  );

  pad_in u_pad_w_lnk_in_data_10 (
    .pad (lnk_in_data[10]),
    .p2c (pad_lnk_in_data[10])
  );

  pad_in u_pad_w_lnk_in_data_11 (
    .pad (lnk_in_data[11]),
    .p2c (pad_lnk_in_data[11])
  );

  pad_in u_pad_w_lnk_in_data_12 (
    .pad (lnk_in_data[12]),
    .p2c (pad_lnk_in_data[12])
  );

  pad_in u_pad_w_lnk_in_data_13 (
    .pad (lnk_in_data[13]),
    .p2c (pad_lnk_in_data[13])
  );

  pad_in u_pad_w_lnk_in_data_14 (
    .pad (lnk_in_data[14]),
    .p2c (pad_lnk_in_data[14])
  );

  pad_in u_pad_w_lnk_in_data_15 (
    .pad (lnk_in_data[15]),
    .p2c (pad_lnk_in_data[15])
  );

  // east side, south to north
  (* keep *)
  pad_supply_vdd u_pad_e_vdd_0 ();

  (* keep *)
  pad_supply_vss u_pad_e_vss_0 ();

  pad_out u_pad_e_lnk_out_data_0 (
    .c2p (core_lnk_out_data[0]),
    .pad (lnk_out_data[0])
  );

  pad_out u_pad_e_lnk_out_data_1 (
    .c2p (core_lnk_out_data[1]),
    .pad (lnk_out_data[1])
  );

  pad_out u_pad_e_lnk_out_data_2 (
    .c2p (core_lnk_out_data[2]),
    .pad (lnk_out_data[2])
  );

  pad_out u_pad_e_lnk_out_data_3 (
    .c2p (core_lnk_out_data[3]),
    .pad (lnk_out_data[3])
  );

  (* keep *)
  pad_supply_iovdd u_pad_e_iovdd_0 ();

  pad_out u_pad_e_lnk_out_sop (
    .c2p (core_lnk_out_sop),
    .pad (lnk_out_sop)
  );

  pad_out u_pad_e_lnk_out_clk (
    .c2p (core_lnk_out_clk),
    .pad (lnk_out_clk)
  );

  pad_out u_pad_e_lnk_out_valid (
    .c2p (core_lnk_out_valid),
    .pad (lnk_out_valid)
  );

  (* keep *)
  pad_supply_iovss u_pad_e_iovss_0 ();

  pad_out u_pad_e_lnk_out_data_4 (
    .c2p (core_lnk_out_data[4]),
    .pad (lnk_out_data[4])
  );

  pad_out u_pad_e_lnk_out_data_5 (
    .c2p (core_lnk_out_data[5]),
    .pad (lnk_out_data[5])
  );

  pad_out u_pad_e_lnk_out_data_6 (
    .c2p (core_lnk_out_data[6]),
    .pad (lnk_out_data[6])
  );

  pad_out u_pad_e_lnk_out_data_7 (
    .c2p (core_lnk_out_data[7]),
    .pad (lnk_out_data[7])
  );

  (* keep *)
  pad_supply_vdd u_pad_e_vdd_1 ();

  (* keep *)
  pad_supply_vss u_pad_e_vss_1 ();

  // north side, west to east
  pad_in u_pad_n_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (pad_scan_in[0])
  );

  pad_in u_pad_n_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (pad_scan_in[1])
  );

  pad_out u_pad_n_scan_out_0 (
    .c2p (gated_scan_out[0]),
    .pad (scan_out[0])
  );

  pad_out u_pad_n_scan_out_1 (
    .c2p (gated_scan_out[1]),
    .pad (scan_out[1])
  );

  (* keep *)
  pad_supply_iovdd u_pad_n_iovdd_0 ();

  (* keep *)
  pad_supply_vdd u_pad_n_vdd_0 ();

  pad_in u_pad_n_core_clk (
    .pad (core_clk),
    .p2c (pad_core_clk)
  );

  (* keep *)
  pad_supply_vss u_pad_n_vss_0 ();

  (* keep *)
  pad_supply_iovss u_pad_n_iovss_0 ();

  pad_out u_pad_n_scan_out_2 (
    .c2p (gated_scan_out[2]),
    .pad (scan_out[2])
  );

  pad_out u_pad_n_scan_out_3 (
    .c2p (gated_scan_out[3]),
    .pad (scan_out[3])
  );

  pad_in u_pad_n_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (pad_scan_in[2])
  );

  pad_in u_pad_n_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (pad_scan_in[3])
  );

  // south side, west to east
  (* keep *)
  pad_supply_vdd u_pad_s_vdd_0 ();

  (* keep *)
  pad_supply_vss u_pad_s_vss_0 ();

  pad_in u_pad_s_spi_sclk (
    .pad (spi_sclk),
    .p2c (pad_spi_sclk)
  );

  pad_in u_pad_s_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (pad_spi_cs_n)
  );

  pad_in u_pad_s_spi_mosi (
    .pad (spi_mosi),
    .p2c (pad_spi_mosi)
  );

  pad_out u_pad_s_spi_miso (
    .c2p (core_spi_miso),
    .pad (spi_miso)
  );

  (* keep *)
  pad_supply_iovdd u_pad_s_iovdd_0 ();

  (* keep *)
  pad_supply_iovss u_pad_s_iovss_0 ();

  pad_in u_pad_s_rst_n (
    .pad (rst_n),
    .p2c (pad_rst_n)
  );

  pad_in u_pad_s_test_mode (
    .pad (test_mode),
    .p2c (pad_test_mode)
  );

  pad_in u_pad_s_scan_en (
    .pad (scan_en),
    .p2c (pad_scan_en)
  );

  (* keep *)
  pad_supply_vdd u_pad_s_vdd_1 ();

  (* keep *)
  pad_supply_vss u_pad_s_vss_1 ();

endmodule
