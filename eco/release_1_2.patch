Release 1.2: CTRL.OUT_CLK_STOP stops the forwarded output clock between entries

The forwarded output clock takes almost all of the I/O supply on the site
board although the output link sends few entries. This patch adds the
control bit CTRL.OUT_CLK_STOP (reset 0) and the unit out_clock_stop, which
gates the copy of the link clock to the lnk_out_clk pad and holds the
transmitter's start until the gate has passed two edges (Zuera-RA
specification, section 11). With the bit clear the ports behave exactly as
in release 1.1. The release 1.1 RTL stays unchanged, so that release
rebuilds to the same layout; the build applies this patch to a copy of the
RTL (patch -p1 from the copy's root).

diff -ruN a/rtl/out_clock_stop.sv b/rtl/out_clock_stop.sv
--- a/rtl/out_clock_stop.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/out_clock_stop.sv	2026-12-21 07:08:05.356534467 +0000
@@ -0,0 +1,75 @@
+// ===========================================================================
+// out_clock_stop.sv  Forwarded output clock gate, stopped between entries
+// ===========================================================================
+
+module out_clock_stop (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic scan_en,
+  input  logic stop_request,
+  input  logic entry_waiting,
+  input  logic beat_valid,
+  output logic start_ready,
+  output logic out_clk
+);
+
+  localparam logic [1:0] POSTAMBLE_LAST = 2'd3;
+
+  logic       stop;
+  logic       busy;
+  logic       hold_on;
+  logic [1:0] idle_count;
+  logic       clock_on;
+  logic       state_clk;
+
+  bit_sync #(
+    .RESET_VALUE (1'b0)
+  ) u_stop_sync (
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .async_in (stop_request),
+    .sync_out (stop)
+  );
+
+  // With the bit clear the state below settles at start_ready and clock_on
+  // 1 and idle_count 0, and its next value equals the present one, so its
+  // clock is gated off there (start_ready 1 implies clock_on 1). The gate
+  // stays open in reset, so that the two registers without a reset take
+  // known values at power-up, in simulation too.
+  clock_gate u_state_gate (
+    .clk         (clk),
+    .enable      (~rst_n | stop | ~start_ready | (idle_count != 2'd0)),
+    .test_enable (scan_en),
+    .gated_clk   (state_clk)
+  );
+
+  // an entry waits or a beat is on the pins
+  assign busy    = entry_waiting | beat_valid;
+  assign hold_on = ~stop | busy | (idle_count != POSTAMBLE_LAST);
+
+  // postamble count
+  always_ff @(posedge state_clk or negedge rst_n) begin
+    if (!rst_n)
+      idle_count <= 2'd0;
+    else if (~stop | busy)
+      idle_count <= 2'd0;
+    else if (idle_count != POSTAMBLE_LAST)
+      idle_count <= idle_count + 2'd1;
+  end
+
+  // No asynchronous set here: a reset landing at the gate latch's closing
+  // edge would cut the pad's pulse short. The reset clears idle_count, so
+  // both registers load 1 on the next edge and the clock runs in reset.
+  always_ff @(posedge state_clk) begin
+    clock_on    <= hold_on;
+    start_ready <= hold_on & clock_on;
+  end
+
+  clock_gate u_out_gate (
+    .clk         (clk),
+    .enable      (clock_on),
+    .test_enable (scan_en),
+    .gated_clk   (out_clk)
+  );
+
+endmodule
diff -ruN a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv	2026-12-21 05:32:03.346162229 +0000
+++ b/rtl/regs.sv	2026-12-21 05:32:10.812857027 +0000
@@ -17,6 +17,7 @@
   output logic [31:0] ack_rdata,
   output logic        ctrl_core_rst,
   output logic        ctrl_link_rst,
+  output logic        ctrl_out_clk_stop,
   output logic [3:0]  lane_en,
   output logic [23:0] thresh,
   output logic [23:0] geom,
@@ -205,11 +206,13 @@
 
   always_ff @(posedge config_clk or negedge por_rst_n) begin
     if (!por_rst_n) begin
-      ctrl_core_rst <= 1'b0;
-      ctrl_link_rst <= 1'b0;
+      ctrl_core_rst     <= 1'b0;
+      ctrl_link_rst     <= 1'b0;
+      ctrl_out_clk_stop <= 1'b0;
     end else if (req_addr == ADDRESS_CTRL) begin
-      ctrl_core_rst <= req_wdata[0];
-      ctrl_link_rst <= req_wdata[1];
+      ctrl_core_rst     <= req_wdata[0];
+      ctrl_link_rst     <= req_wdata[1];
+      ctrl_out_clk_stop <= req_wdata[2];
     end
   end
 
@@ -478,7 +481,7 @@
   always_comb begin
     case (req_addr)
       ADDRESS_ID:               read_value = ID_VALUE;
-      ADDRESS_CTRL:             read_value = {30'd0, ctrl_link_rst, ctrl_core_rst};
+      ADDRESS_CTRL:             read_value = {29'd0, ctrl_out_clk_stop, ctrl_link_rst, ctrl_core_rst};
       ADDRESS_LANE_EN:          read_value = {28'd0, lane_en};
       ADDRESS_STATUS:           read_value = status;
       ADDRESS_BIST_RESULT:      read_value = {14'd0, bist_result};
diff -ruN a/rtl/zuera_core.sv b/rtl/zuera_core.sv
--- a/rtl/zuera_core.sv	2026-12-21 05:32:03.346510492 +0000
+++ b/rtl/zuera_core.sv	2026-12-21 05:39:19.298245351 +0000
@@ -51,7 +51,6 @@
     .clk         (spi_clk)
   );
 
-  assign lnk_out_clk = lnk_clk;
 
   // ---------------------------------------------------------------------------
   // Resets
@@ -59,6 +58,7 @@
 
   logic ctrl_core_rst;
   logic ctrl_link_rst;
+  logic ctrl_out_clk_stop;
   logic por_rst_n;
   logic core_rst_n;
   logic link_rst_n;
@@ -227,6 +227,7 @@
     .ack_rdata             (ack_rdata),
     .ctrl_core_rst         (ctrl_core_rst),
     .ctrl_link_rst         (ctrl_link_rst),
+    .ctrl_out_clk_stop     (ctrl_out_clk_stop),
     .lane_en               (lane_en),
     .thresh                (thresh),
     .geom                  (geom),
@@ -541,11 +542,25 @@
     .rd_data     (tx_data)
   );
 
+  // forwarded clock, stopped between entries when CTRL.OUT_CLK_STOP is set
+  logic tx_start_ready;
+
+  out_clock_stop u_out_clock_stop (
+    .clk           (lnk_clk),
+    .rst_n         (link_rst_n),
+    .scan_en       (scan_en),
+    .stop_request  (ctrl_out_clk_stop),
+    .entry_waiting (tx_valid),
+    .beat_valid    (lnk_out_valid),
+    .start_ready   (tx_start_ready),
+    .out_clk       (lnk_out_clk)
+  );
+
   link_tx u_link_tx (
     .clk        (lnk_clk),
     .rst_n      (link_rst_n),
     .scan_en    (scan_en),
-    .fifo_valid (tx_valid),
+    .fifo_valid (tx_valid & tx_start_ready),
     .fifo_pop   (tx_pop),
     .fifo_data  (tx_data),
     .out_valid  (lnk_out_valid),
