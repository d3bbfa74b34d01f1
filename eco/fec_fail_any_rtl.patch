diff --git a/rtl/jrx_axi_regs.sv b/rtl/jrx_axi_regs.sv
index 263d206..5bb72d8 100644
--- a/rtl/jrx_axi_regs.sv
+++ b/rtl/jrx_axi_regs.sv
@@ -29,7 +29,7 @@ module jrx_axi_regs (
   output logic [8:0]        offset,
   output logic              resync_request,
   output logic              count_clear_request,
-  output logic [5:0]        flag_clear_request,
+  output logic [6:0]        flag_clear_request,
 
   input  logic [3:0]        lane_up,
   input  logic [3:0]        block_lock,
@@ -40,6 +40,7 @@ module jrx_axi_regs (
   input  logic              sysref_phase_flag,
   input  logic              window_flag,
   input  logic [3:0]        lane_drop_flag,
+  input  logic              fec_fail_flag,
   input  logic [8:0]        boundary,
   input  logic [3:0][8:0]   arrival,
   input  logic [3:0]        arrival_seen,
@@ -148,11 +149,11 @@ module jrx_axi_regs (
     if (!rst_n) begin
       resync_request      <= 1'b0;
       count_clear_request <= 1'b0;
-      flag_clear_request  <= 6'd0;
+      flag_clear_request  <= 7'd0;
     end else begin
       resync_request      <= write_fire & (write_address == RESYNC_ADDRESS[11:2]) & write_strobe[0] & write_data[0];
       count_clear_request <= write_fire & (write_address == CLEAR_ADDRESS[11:2]) & write_strobe[0] & write_data[0];
-      flag_clear_request  <= {6{write_fire & (write_address == FLAGS_ADDRESS[11:2]) & write_strobe[0]}} & {write_data[7:4], write_data[1:0]};
+      flag_clear_request  <= {7{write_fire & (write_address == FLAGS_ADDRESS[11:2]) & write_strobe[0]}} & {write_data[2], write_data[7:4], write_data[1:0]};
     end
   end
 
@@ -169,7 +170,7 @@ module jrx_axi_regs (
       12'h004: read_value = {19'd0, sysref_edge, 3'd0, fec_mode, 3'd0, fec_detect, lane_enable};
       12'h008: read_value = {23'd0, offset};
       12'h010: read_value = {13'd0, released, armed, aligned, 4'd0, mb_lock, block_lock, lane_up};
-      12'h014: read_value = {24'd0, lane_drop_flag, 2'd0, window_flag, sysref_phase_flag};
+      12'h014: read_value = {24'd0, lane_drop_flag, 1'd0, fec_fail_flag, window_flag, sysref_phase_flag};
       12'h018: read_value = {23'd0, boundary};
       12'h020: read_value = {arrival_seen[0], 22'd0, arrival[0]};
       12'h024: read_value = {arrival_seen[1], 22'd0, arrival[1]};
diff --git a/rtl/jrx_lane_monitor.sv b/rtl/jrx_lane_monitor.sv
index c01eadc..62d3979 100644
--- a/rtl/jrx_lane_monitor.sv
+++ b/rtl/jrx_lane_monitor.sv
@@ -20,7 +20,8 @@ module jrx_lane_monitor (
   output logic        arrival_seen,
   output logic [15:0] crc_errors,
   output logic [15:0] fec_corrected,
-  output logic [15:0] fec_failed
+  output logic [15:0] fec_failed,
+  output logic        fec_failed_increment
 );
 
   localparam logic [3:0] STALLED = 4'd9;
@@ -154,4 +155,7 @@ module jrx_lane_monitor (
     end
   end
 
+  // Report each count of FEC_FAILED
+  assign fec_failed_increment = rst_n & ~count_clear & events_late[0] & lock_held & (fec_failed != 16'hFFFF);
+
 endmodule
diff --git a/rtl/jrx_link_control.sv b/rtl/jrx_link_control.sv
index 4962bf9..fa59a1b 100644
--- a/rtl/jrx_link_control.sv
+++ b/rtl/jrx_link_control.sv
@@ -3,15 +3,17 @@
 module jrx_link_control (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             cfg_rst_n,
   input  logic             sysref_edge,
   input  logic [3:0]       cfg_lane_enable,
   input  logic             cfg_fec_mode,
   input  logic [8:0]       cfg_offset,
   input  logic             resync_request,
   input  logic             count_clear_request,
-  input  logic [5:0]       flag_clear_request,
+  input  logic [6:0]       flag_clear_request,
   input  logic [3:0]       lane_up,
   input  logic [3:0][8:0]  arrival,
+  input  logic [3:0]       fec_failed_increment,
   output logic [8:0]       boundary,
   output logic             align,
   output logic             aligned,
@@ -20,12 +22,13 @@ module jrx_link_control (
   output logic             count_clear,
   output logic             sysref_phase_flag,
   output logic             window_flag,
-  output logic [3:0]       lane_drop_flag
+  output logic [3:0]       lane_drop_flag,
+  output logic             fec_fail_flag
 );
 
   logic            action_seen;
   logic            resync;
-  logic [5:0]      flag_clear;
+  logic [6:0]      flag_clear;
   logic            lanes_ok;
   logic            at_offset;
   logic            release_hold;
@@ -51,7 +54,7 @@ module jrx_link_control (
 
   assign resync      = resync_request & ~action_seen;
   assign count_clear = count_clear_request & ~action_seen;
-  assign flag_clear  = flag_clear_request & {6{~action_seen}};
+  assign flag_clear  = flag_clear_request & {7{~action_seen}};
 
   // Arm and release
   assign lanes_ok     = (&cfg_lane_enable) & (&lane_up);
@@ -122,4 +125,16 @@ module jrx_link_control (
     end
   end
 
+  // Keep FEC_FAIL_ANY through a core reset
+  // Only the cfg reset clears it, because a core reset clears the counters
+  // whose failures it records. The cfg reset comes from its cfg_clk
+  // synchronizer, whose edges are core_clk edges.
+  always_ff @(posedge clk) begin
+    if (!cfg_rst_n) begin
+      fec_fail_flag <= 1'b0;
+    end else begin
+      fec_fail_flag <= (|fec_failed_increment) | (fec_fail_flag & ~flag_clear[6]);
+    end
+  end
+
 endmodule
diff --git a/rtl/jrx_top.sv b/rtl/jrx_top.sv
index d77ce61..ded2631 100644
--- a/rtl/jrx_top.sv
+++ b/rtl/jrx_top.sv
@@ -79,6 +79,7 @@ module jrx_top (
   logic [3:0][15:0] crc_errors;
   logic [3:0][15:0] fec_corrected;
   logic [3:0][15:0] fec_failed;
+  logic [3:0]       fec_failed_increment;
 
   logic [3:0]       lane_enable;
   logic             fec_mode;
@@ -87,7 +88,7 @@ module jrx_top (
   logic [8:0]       offset;
   logic             resync_request;
   logic             count_clear_request;
-  logic [5:0]       flag_clear_request;
+  logic [6:0]       flag_clear_request;
 
   logic             sysref_edge;
   logic [8:0]       boundary;
@@ -99,6 +100,7 @@ module jrx_top (
   logic             sysref_phase_flag;
   logic             window_flag;
   logic [3:0]       lane_drop_flag;
+  logic             fec_fail_flag;
 
   // Synchronize the resets
   jrx_reset_sync u_core_reset (
@@ -197,7 +199,8 @@ module jrx_top (
     .arrival_seen          (arrival_seen[0]),
     .crc_errors            (crc_errors[0]),
     .fec_corrected         (fec_corrected[0]),
-    .fec_failed            (fec_failed[0])
+    .fec_failed            (fec_failed[0]),
+    .fec_failed_increment  (fec_failed_increment[0])
   );
 
   // Lane 1 column
@@ -279,7 +282,8 @@ module jrx_top (
     .arrival_seen          (arrival_seen[1]),
     .crc_errors            (crc_errors[1]),
     .fec_corrected         (fec_corrected[1]),
-    .fec_failed            (fec_failed[1])
+    .fec_failed            (fec_failed[1]),
+    .fec_failed_increment  (fec_failed_increment[1])
   );
 
   // Lane 2 column
@@ -361,7 +365,8 @@ module jrx_top (
     .arrival_seen          (arrival_seen[2]),
     .crc_errors            (crc_errors[2]),
     .fec_corrected         (fec_corrected[2]),
-    .fec_failed            (fec_failed[2])
+    .fec_failed            (fec_failed[2]),
+    .fec_failed_increment  (fec_failed_increment[2])
   );
 
   // Lane 3 column
@@ -443,7 +448,8 @@ module jrx_top (
     .arrival_seen          (arrival_seen[3]),
     .crc_errors            (crc_errors[3]),
     .fec_corrected         (fec_corrected[3]),
-    .fec_failed            (fec_failed[3])
+    .fec_failed            (fec_failed[3]),
+    .fec_failed_increment  (fec_failed_increment[3])
   );
 
   // East column
@@ -460,6 +466,7 @@ module jrx_top (
   jrx_link_control u_control (
     .clk                 (core_clk),
     .rst_n               (core_reset_n),
+    .cfg_rst_n           (cfg_reset_n),
     .sysref_edge         (sysref_edge),
     .cfg_lane_enable     (lane_enable),
     .cfg_fec_mode        (fec_mode),
@@ -469,6 +476,7 @@ module jrx_top (
     .flag_clear_request  (flag_clear_request),
     .lane_up             (lane_up),
     .arrival             (arrival),
+    .fec_failed_increment (fec_failed_increment),
     .boundary            (boundary),
     .align               (align),
     .aligned             (aligned),
@@ -477,7 +485,8 @@ module jrx_top (
     .count_clear         (count_clear),
     .sysref_phase_flag   (sysref_phase_flag),
     .window_flag         (window_flag),
-    .lane_drop_flag      (lane_drop_flag)
+    .lane_drop_flag      (lane_drop_flag),
+    .fec_fail_flag       (fec_fail_flag)
   );
 
   jrx_demapper u_demapper (
@@ -528,6 +537,7 @@ module jrx_top (
     .sysref_phase_flag   (sysref_phase_flag),
     .window_flag         (window_flag),
     .lane_drop_flag      (lane_drop_flag),
+    .fec_fail_flag       (fec_fail_flag),
     .boundary            (boundary),
     .arrival             (arrival),
     .arrival_seen        (arrival_seen),
