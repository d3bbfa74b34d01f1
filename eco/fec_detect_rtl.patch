diff --git a/rtl/jrx_axi_regs.sv b/rtl/jrx_axi_regs.sv
index a1f8458..263d206 100644
--- a/rtl/jrx_axi_regs.sv
+++ b/rtl/jrx_axi_regs.sv
@@ -24,6 +24,7 @@ module jrx_axi_regs (
 
   output logic [3:0]        lane_enable,
   output logic              fec_mode,
+  output logic              fec_detect,
   output logic              sysref_edge,
   output logic [8:0]        offset,
   output logic              resync_request,
@@ -120,12 +121,14 @@ module jrx_axi_regs (
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       lane_enable <= 4'd0;
+      fec_detect  <= 1'b0;
       fec_mode    <= 1'b0;
       sysref_edge <= 1'b0;
       offset      <= 9'd0;
     end else if (write_fire) begin
       if (write_address == CTRL_ADDRESS[11:2] && write_strobe[0]) begin
         lane_enable <= write_data[3:0];
+        fec_detect  <= write_data[4];
       end
       if (write_address == CTRL_ADDRESS[11:2] && write_strobe[1]) begin
         fec_mode    <= write_data[8];
@@ -163,7 +166,7 @@ module jrx_axi_regs (
     read_value = 32'd0;
     case (read_address)
       12'h000: read_value = ID_VALUE;
-      12'h004: read_value = {19'd0, sysref_edge, 3'd0, fec_mode, 4'd0, lane_enable};
+      12'h004: read_value = {19'd0, sysref_edge, 3'd0, fec_mode, 3'd0, fec_detect, lane_enable};
       12'h008: read_value = {23'd0, offset};
       12'h010: read_value = {13'd0, released, armed, aligned, 4'd0, mb_lock, block_lock, lane_up};
       12'h014: read_value = {24'd0, lane_drop_flag, 2'd0, window_flag, sysref_phase_flag};
diff --git a/rtl/jrx_read_side.sv b/rtl/jrx_read_side.sv
index d2ad24a..a688894 100644
--- a/rtl/jrx_read_side.sv
+++ b/rtl/jrx_read_side.sv
@@ -7,6 +7,7 @@ module jrx_read_side #(
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic        released,
+  input  logic        fec_detect,
   input  logic [1:0]  corr_valid,
   input  logic [9:0]  corr_word,
   input  logic [11:0] corr_bit,
@@ -103,10 +104,11 @@ module jrx_read_side #(
   );
 
   // Pick the record of the half being read
+  // In detect-only mode no record is taken, so no bit is flipped.
   // The record fields cross without synchronizers because the lane holds
   // them while the synchronized flag of their half is 1.
   assign half          = ram_address[5];
-  assign record_held   = record_valid[half];
+  assign record_held   = record_valid[half] & ~fec_detect;
   assign burst_word    = half ? corr_word[9:5] : corr_word[4:0];
   assign burst_bit     = half ? corr_bit[11:6] : corr_bit[5:0];
   assign burst_pattern = half ? corr_pattern[17:9] : corr_pattern[8:0];
diff --git a/rtl/jrx_top.sv b/rtl/jrx_top.sv
index 70143e5..473b9a5 100644
--- a/rtl/jrx_top.sv
+++ b/rtl/jrx_top.sv
@@ -82,6 +82,7 @@ module jrx_top (
 
   logic [3:0]       lane_enable;
   logic             fec_mode;
+  logic             fec_detect;
   logic             sysref_edge_select;
   logic [8:0]       offset;
   logic             resync_request;
@@ -162,6 +163,7 @@ module jrx_top (
     .rst_n        (core_reset_n),
     .scan_en      (scan_en),
     .released     (released),
+    .fec_detect   (fec_detect),
     .corr_valid   (corr_valid[0]),
     .corr_word    (corr_word[0]),
     .corr_bit     (corr_bit[0]),
@@ -242,6 +244,7 @@ module jrx_top (
     .rst_n        (core_reset_n),
     .scan_en      (scan_en),
     .released     (released),
+    .fec_detect   (fec_detect),
     .corr_valid   (corr_valid[1]),
     .corr_word    (corr_word[1]),
     .corr_bit     (corr_bit[1]),
@@ -322,6 +325,7 @@ module jrx_top (
     .rst_n        (core_reset_n),
     .scan_en      (scan_en),
     .released     (released),
+    .fec_detect   (fec_detect),
     .corr_valid   (corr_valid[2]),
     .corr_word    (corr_word[2]),
     .corr_bit     (corr_bit[2]),
@@ -402,6 +406,7 @@ module jrx_top (
     .rst_n        (core_reset_n),
     .scan_en      (scan_en),
     .released     (released),
+    .fec_detect   (fec_detect),
     .corr_valid   (corr_valid[3]),
     .corr_word    (corr_word[3]),
     .corr_bit     (corr_bit[3]),
@@ -504,6 +509,7 @@ module jrx_top (
     .s_axi_rready        (s_axi_rready),
     .lane_enable         (lane_enable),
     .fec_mode            (fec_mode),
+    .fec_detect          (fec_detect),
     .sysref_edge         (sysref_edge_select),
     .offset              (offset),
     .resync_request      (resync_request),
