diff --git a/model/jrx_ref_pkg.sv b/model/jrx_ref_pkg.sv
index 8b1f723..4acf6ce 100644
--- a/model/jrx_ref_pkg.sv
+++ b/model/jrx_ref_pkg.sv
@@ -252,6 +252,40 @@ package jrx_ref_pkg;
       return result;
     endfunction
 
+    // Detect-only mode
+
+    // Flip the bits of a burst that fall in payload word j, as a read side does for the word it reads
+    static function logic [63:0] correct_word(logic [63:0] word, int j, int q0, logic [8:0] pattern);
+      for (int i = 0; i < BURST_SPAN; i++) begin
+        int q = q0 + i;
+        if (pattern[i] && q / 64 == j)
+          word[63 - q % 64] ^= 1'b1;
+      end
+      return word;
+    endfunction
+
+    // Trap the burst of a syndrome and correct every word whose detect bit is 0. A word read
+    // with FEC_DETECT at 1 keeps its received bits, and the verdict is the same in both modes.
+    static function fec_result_e fec_read(inout mb_payload_t payload, input logic [25:0] syndrome,
+                                          input logic [MB_BLOCKS - 1:0] detect,
+                                          output int q0, output logic [8:0] pattern);
+      fec_result_e result = fec_trap(syndrome, q0, pattern);
+      if (result == FEC_CORRECTED)
+        for (int j = 0; j < MB_BLOCKS; j++)
+          if (!detect[j])
+            payload[j] = correct_word(payload[j], j, q0, pattern);
+      return result;
+    endfunction
+
+    // Descrambled bits that wrong line bits spoil, over the multiblock and the next word. Each
+    // wrong line bit shows at its own place and 39 and 58 bits later.
+    static function void spread_errors(input mb_payload_t line_errors, output logic [63:0] data_errors [MB_BLOCKS + 1]);
+      logic [57:0] history = '0;
+      for (int j = 0; j < MB_BLOCKS; j++)
+        data_errors[j] = descramble(history, line_errors[j]);
+      data_errors[MB_BLOCKS] = descramble(history, 64'd0);
+    endfunction
+
     // Sync-header stream
 
     // Sync header 01 carries a 0 and 10 a 1, first bit on the line in [1]
diff --git a/tb/jrx_ref_selftest.sv b/tb/jrx_ref_selftest.sv
index de60286..1f44eba 100644
--- a/tb/jrx_ref_selftest.sv
+++ b/tb/jrx_ref_selftest.sv
@@ -349,6 +349,78 @@ module jrx_ref_selftest;
     end
   endtask
 
+  // Detect-only reads and the spread of wrong line bits
+  task automatic check_detect(int trials);
+    $display("selftest: %0d bursts read with FEC_DETECT at 1, at 0 and changing word by word", trials);
+    for (int trial = 0; trial < trials; trial++) begin
+      mb_payload_t sent;
+      mb_payload_t received;
+      mb_payload_t kept;
+      mb_payload_t fixed;
+      mb_payload_t mixed;
+      logic [MB_BLOCKS - 1:0] detect;
+      logic [25:0] syndrome;
+      logic [25:0] noise;
+      int q0;
+      logic [8:0] pattern;
+      int found_q0;
+      logic [8:0] found_pattern;
+      fec_result_e result;
+
+      foreach (sent[j])
+        sent[j] = random_word();
+      q0 = $urandom_range(CODE_BITS - 1);
+      pattern = random_pattern(q0);
+      detect = $urandom;
+      received = sent;
+      ref_model::apply_burst(received, q0, pattern);
+      syndrome = ref_model::burst_syndrome(q0, pattern);
+
+      // Same verdict and burst in both modes, bits flipped only at 0
+      kept = received;
+      result = ref_model::fec_read(kept, syndrome, '1, found_q0, found_pattern);
+      expect_equal("verdict with FEC_DETECT at 1", result, FEC_CORRECTED);
+      expect_equal("position with FEC_DETECT at 1", found_q0, q0);
+      expect_equal("pattern with FEC_DETECT at 1", found_pattern, pattern);
+      fixed = received;
+      result = ref_model::fec_read(fixed, syndrome, '0, found_q0, found_pattern);
+      expect_equal("verdict with FEC_DETECT at 0", result, FEC_CORRECTED);
+      mixed = received;
+      result = ref_model::fec_read(mixed, syndrome, detect, found_q0, found_pattern);
+      for (int j = 0; j < MB_BLOCKS; j++) begin
+        expect_equal($sformatf("word %0d kept with FEC_DETECT at 1", j), kept[j], received[j]);
+        expect_equal($sformatf("word %0d corrected with FEC_DETECT at 0", j), fixed[j], sent[j]);
+        expect_equal($sformatf("word %0d with FEC_DETECT changing", j), mixed[j], detect[j] ? received[j] : sent[j]);
+      end
+
+      // Any syndrome: the mode never changes the verdict
+      noise = 26'($urandom);
+      kept = sent;
+      fixed = sent;
+      expect_equal("verdict of a random syndrome in both modes",
+                   ref_model::fec_read(kept, noise, '1, found_q0, found_pattern),
+                   ref_model::fec_read(fixed, noise, '0, found_q0, found_pattern));
+    end
+
+    // One wrong line bit shows in the descrambled bits at its place and 39 and 58 later
+    for (int trial = 0; trial < 64; trial++) begin
+      mb_payload_t line = '{default: '0};
+      logic [63:0] data [MB_BLOCKS + 1];
+      logic [63:0] want [MB_BLOCKS + 1];
+      int n = (trial < 4) ? PAYLOAD_BITS - 1 - trial : $urandom_range(PAYLOAD_BITS - 1);
+      line[n / 64][63 - n % 64] = 1'b1;
+      foreach (want[j])
+        want[j] = '0;
+      foreach (want[j])
+        for (int b = 0; b < 64; b++)
+          if (64 * j + 63 - b == n || 64 * j + 63 - b == n + SCRAMBLER_TAP || 64 * j + 63 - b == n + SCRAMBLER_DEPTH)
+            want[j][b] = 1'b1;
+      ref_model::spread_errors(line, data);
+      for (int j = 0; j <= MB_BLOCKS; j++)
+        expect_equal($sformatf("spread of line bit %0d, word %0d", n, j), data[j], want[j]);
+    end
+  endtask
+
   initial begin
     check_crc();
     check_fec_known();
@@ -358,6 +430,7 @@ module jrx_ref_selftest;
     check_mapping();
     check_lane(1'b1);
     check_lane(1'b0);
+    check_detect(200);
     $display("selftest: %0d checks, %0d failures", checks, failures);
     if (failures == 0)
       $display("BENCH PASS");
diff --git a/tb/jrx_tb_pkg.sv b/tb/jrx_tb_pkg.sv
index a55f2b7..50066f2 100644
--- a/tb/jrx_tb_pkg.sv
+++ b/tb/jrx_tb_pkg.sv
@@ -20,6 +20,7 @@ package jrx_tb_pkg;
   localparam logic [11:0] COUNT_CLEAR_ADDR    = 12'h060;
   localparam logic [31:0] ID_VALUE            = 32'h4A52_5843;
 
+  localparam int CTRL_FEC_DETECT  = 4;
   localparam int CTRL_FEC_MODE    = 8;
   localparam int CTRL_SYSREF_EDGE = 12;
   localparam int STATUS_ALIGNED   = 16;
@@ -356,10 +357,10 @@ package jrx_tb_pkg;
       syndrome ^= ref_model::fec_parity(errors);
       residual = errors;
       if (fec_mode) begin
-        result = ref_model::fec_trap(syndrome, q0, pattern);
+        // Take FEC_DETECT as written when the multiblock is planned
+        result = ref_model::fec_read(residual, syndrome, {MB_BLOCKS{ctrl[CTRL_FEC_DETECT]}}, q0, pattern);
         if (result == FEC_CORRECTED) begin
           expect_fixed[lane]++;
-          ref_model::apply_burst(residual, q0, pattern);
         end else if (result == FEC_FAILED) begin
           expect_failed[lane]++;
         end
@@ -679,7 +680,7 @@ package jrx_tb_pkg;
       known = 1;
       case (addr)
         ID_ADDR:          return ID_VALUE;
-        CTRL_ADDR:        return ctrl & 32'h0000_110F;
+        CTRL_ADDR:        return ctrl & 32'h0000_111F;
         RELEASE_ADDR:     return offset & 32'h0000_01FF;
         RESYNC_ADDR:      return '0;
         COUNT_CLEAR_ADDR: return '0;
@@ -699,7 +700,7 @@ package jrx_tb_pkg;
 
     function void model_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
       if (addr == CTRL_ADDR)
-        ctrl = merge(ctrl, data, strb) & 32'h0000_110F;
+        ctrl = merge(ctrl, data, strb) & 32'h0000_111F;
       if (addr == RELEASE_ADDR)
         offset = merge(offset, data, strb) & 32'h0000_01FF;
     endfunction
