diff --git a/rtl/jrx_sh_decode.sv b/rtl/jrx_sh_decode.sv
index 283b6e1..bde30b4 100644
--- a/rtl/jrx_sh_decode.sv
+++ b/rtl/jrx_sh_decode.sv
@@ -26,7 +26,7 @@ module jrx_sh_decode (
   logic [1:0] hits;
   logic [1:0] misses;
   logic       candidate;
-  logic       disagree;
+  logic [1:0] disagree;
 
   // Look back over stream bits 26 to 30
   assign pilot = (history[3:0] == 4'b0000) && stream_bit;
@@ -92,21 +92,21 @@ module jrx_sh_decode (
       multiblock  <= '0;
       candidate   <= 1'b0;
       emb_aligned <= 1'b0;
-      disagree    <= 1'b0;
+      disagree    <= '0;
     end else if (!mb_aligned) begin
       candidate   <= 1'b0;
       emb_aligned <= 1'b0;
-      disagree    <= 1'b0;
+      disagree    <= '0;
     end else if (multiblock_end) begin
       multiblock <= emb_last ? 3'd0 : multiblock + 3'd1;
       if (emb_aligned) begin
         if (eoemb == emb_last) begin
-          disagree <= 1'b0;
-        end else if (disagree) begin
+          disagree <= '0;
+        end else if (disagree == 2'd2) begin
           emb_aligned <= 1'b0;
-          disagree    <= 1'b0;
+          disagree    <= '0;
         end else begin
-          disagree <= 1'b1;
+          disagree <= disagree + 2'd1;
         end
       end else if (eoemb) begin
         multiblock <= 3'd0;
