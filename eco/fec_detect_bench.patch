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
index 63a5deb..07d019b 100644
--- a/tb/jrx_tb_pkg.sv
+++ b/tb/jrx_tb_pkg.sv
@@ -20,6 +20,7 @@ package jrx_tb_pkg;
   localparam logic [11:0] COUNT_CLEAR_ADDR    = 12'h060;
   localparam logic [31:0] ID_VALUE            = 32'h4A52_5843;
 
+  localparam int CTRL_FEC_DETECT  = 4;
   localparam int CTRL_FEC_MODE    = 8;
   localparam int CTRL_SYSREF_EDGE = 12;
   localparam int STATUS_ALIGNED   = 16;
@@ -377,10 +378,10 @@ package jrx_tb_pkg;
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
@@ -553,8 +554,9 @@ package jrx_tb_pkg;
 
       if (check_data) begin
         logic [95:0] want = ref_model::bus_word(int'(emb_read), emb_cycle);
+        logic [5:0] exact = predicted_flips(emb_read, emb_cycle, want);
         for (int k = 0; k < 6; k++)
-          if (data[16 * k +: 16] !== want[16 * k +: 16] && !sample_spoilt(emb_read, 3 * emb_cycle + k / 2, k[0])) begin
+          if (data[16 * k +: 16] !== want[16 * k +: 16] && (exact[k] || !sample_spoilt(emb_read, 3 * emb_cycle + k / 2, k[0]))) begin
             fail($sformatf("sample %s(%0d) of extended multiblock %0d (lane %0d word %0d): got 0x%04h, expected 0x%04h",
                            k[0] ? "Q" : "I", 3 * emb_cycle + k / 2, emb_read,
                            ref_model::sample_lane(3 * emb_cycle + k / 2, k[0]), (3 * emb_cycle + k / 2) / 8,
@@ -765,7 +767,7 @@ package jrx_tb_pkg;
       known = 1;
       case (addr)
         ID_ADDR:          return ID_VALUE;
-        CTRL_ADDR:        return ctrl & 32'h0000_110F;
+        CTRL_ADDR:        return ctrl & 32'h0000_111F;
         RELEASE_ADDR:     return offset & 32'h0000_01FF;
         RESYNC_ADDR:      return '0;
         COUNT_CLEAR_ADDR: return '0;
@@ -786,7 +788,7 @@ package jrx_tb_pkg;
     function void model_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
       if (addr == CTRL_ADDR) begin
         logic [3:0] enabled_before = ctrl[3:0];
-        ctrl = merge(ctrl, data, strb) & 32'h0000_110F;
+        ctrl = merge(ctrl, data, strb) & 32'h0000_111F;
         lanes_disabled(enabled_before & ~ctrl[3:0], write_cycle);
         for (int lane = 0; lane < LANES; lane++)
           if (ctrl[lane])
@@ -2317,7 +2319,288 @@ package jrx_tb_pkg;
       end
     endtask
 
+    // Detect-only mode
+
+    // Descrambled flips that a test predicts for a lane's word, and the samples checked against them
+    logic [63:0] sample_flip [longint];
+    int          exact_seen = 0;
+    int          flips_seen = 0;
+
+    // Apply the predicted flips to the samples of cycle c, and mark those samples for an exact check
+    function logic [5:0] predicted_flips(longint emb, int c, inout logic [95:0] want);
+      logic [5:0] exact = '0;
+      if (sample_flip.num() == 0)
+        return exact;
+      for (int k = 0; k < 6; k++) begin
+        int index = 3 * c + k / 2;
+        longint key = lane_key(ref_model::sample_lane(index, k[0]), EMB_BLOCKS * emb + ref_model::sample_word(index));
+        if (sample_flip.exists(key)) begin
+          logic [15:0] flip = sample_flip[key][63 - 16 * ((index % 8) / 2) -: 16];
+          want[16 * k +: 16] ^= flip;
+          exact[k] = 1'b1;
+          exact_seen++;
+          if (flip != '0)
+            flips_seen++;
+        end
+      end
+      return exact;
+    endfunction
+
+    // Inject a correctable burst inside the payload and predict the lane's words bit for bit,
+    // word j in the mode that detect[j] gives its read, up to word 0 of the next multiblock
+    function void inject_exact(int lane, longint mb, int q0, logic [8:0] pattern, logic [MB_BLOCKS - 1:0] detect);
+      mb_payload_t line_errors = '{default: '0};
+      logic [63:0] data_errors [MB_BLOCKS + 1];
+      int found_q0;
+      logic [8:0] found_pattern;
+      fec_result_e result;
+
+      if (q0 < 0 || q0 + BURST_SPAN > PAYLOAD_BITS)
+        fail($sformatf("bench planned a burst at %0d outside the payload", q0));
+      inject_burst(lane, mb, q0, pattern);
+      ref_model::apply_burst(line_errors, q0, pattern);
+      result = ref_model::fec_read(line_errors, ref_model::burst_syndrome(q0, pattern), detect, found_q0, found_pattern);
+      if (result != FEC_CORRECTED || found_q0 != q0 || found_pattern != pattern)
+        fail($sformatf("model does not locate the burst at %0d, pattern 0x%03h", q0, pattern));
+      ref_model::spread_errors(line_errors, data_errors);
+      for (int j = 0; j <= MB_BLOCKS; j++) begin
+        longint key = lane_key(lane, MB_BLOCKS * mb + j);
+        if (sample_flip.exists(key))
+          sample_flip[key] ^= data_errors[j];
+        else
+          sample_flip[key] = data_errors[j];
+      end
+    endfunction
+
+    // Every predicted word has been read: each of its samples checked exactly, with its flips
+    function void check_exact(string what);
+      int words = sample_flip.num();
+      int flipped = 0;
+      foreach (sample_flip[key])
+        for (int slot = 0; slot < 4; slot++)
+          if (sample_flip[key][16 * slot +: 16] != '0)
+            flipped++;
+      expect_value($sformatf("%s: samples checked exactly", what), exact_seen, 4 * words);
+      expect_value($sformatf("%s: samples checked with a burst left in them", what), flips_seen, flipped);
+      note($sformatf("%s: %0d words predicted exactly, %0d samples with a burst left in them", what, words, flipped));
+    endfunction
+
+    // Core cycle in which the read address of block m of a lane is registered. Word 0 of an
+    // extended multiblock is read 4 cycles before its first sample leaves, and words 3g, 3g + 1
+    // and 3g + 2 follow in cycles 8g, 8g + 2 (8g + 3 on lanes 1 and 3) and 8g + 5.
+    function longint read_cycle(int lane, longint m);
+      int word = int'(m % EMB_BLOCKS);
+      int slot = word % 3;
+      int step = (slot == 0) ? 0 : (slot == 2) ? 5 : (lane % 2 == 1) ? 3 : 2;
+      return longint'(EMB_CYCLES) * (m / EMB_BLOCKS - M0 / EMB_BLOCKS) + latency_tx - 4 + 8 * (word / 3) + step;
+    endfunction
+
+    task set_fec_detect(bit detect);
+      logic [31:0] value = ctrl;
+      value[CTRL_FEC_DETECT] = detect;
+      write_model(CTRL_ADDR, value);
+    endtask
+
+    // Start from a released link in FEC mode, the one the test before left if there is one
+    task released_in_fec();
+      if (!was_valid)
+        bring_up(1'b1);
+      else if (!fec_mode)
+        rebring(skew, 1'b1);
+    endtask
+
+    // The same bursts with FEC_DETECT at 1, then at 0
+    task test_fec_detect();
+      int crc0 [4];
+      int fixed0 [4];
+      int failed0 [4];
+      int crc_planned [4];
+      int fixed_planned [4];
+      int failed_planned [4];
+      int place [8][4];
+      logic [8:0] shape [8][4];
+      logic [31:0] status;
+      int previous;
+      longint mb;
+
+      released_in_fec();
+      previous = drops;
+
+      // Draw the bursts once: word starts, word and multiblock edges, and random places
+      for (int lane = 0; lane < LANES; lane++) begin
+        place[0][lane] = 64 * lane;
+        shape[0][lane] = 9'h1FF;
+        place[1][lane] = 64 * (5 + lane) + 60;
+        shape[1][lane] = 9'h119;
+        place[2][lane] = PAYLOAD_BITS - BURST_SPAN;
+        shape[2][lane] = 9'h181;
+        place[3][lane] = 64 * 12 + 20 + lane;
+        shape[3][lane] = 9'h0A5;
+        place[4][lane] = 64 * (17 + lane) + 63;
+        shape[4][lane] = 9'h003;
+        for (int x = 5; x < 8; x++) begin
+          place[x][lane] = $urandom_range(PAYLOAD_BITS - BURST_SPAN);
+          shape[x][lane] = 9'($urandom) | 9'h001;
+        end
+      end
+
+      for (int detect = 1; detect >= 0; detect--) begin
+        note(detect ? "FEC_DETECT set, bursts left in the samples" : "FEC_DETECT cleared, the same bursts corrected");
+        set_fec_detect(detect[0]);
+        check_model(CTRL_ADDR);
+        read_counters(crc0, fixed0, failed0);
+        crc_planned = expect_crc;
+        fixed_planned = expect_fixed;
+        failed_planned = expect_failed;
+
+        // Predict every word of the burst multiblocks exactly
+        mb = next_mb();
+        for (int x = 0; x < 8; x++)
+          for (int lane = 0; lane < LANES; lane++)
+            inject_exact(lane, mb + x, place[x][lane], shape[x][lane], {MB_BLOCKS{detect[0]}});
+
+        // Count a burst in the parity and an uncorrectable multiblock, whose samples are skipped.
+        // The latter keeps a multiblock away from the predicted words, which it would spoil.
+        inject_burst(0, mb + 8, PAYLOAD_BITS + 5, 9'h0F3);
+        inject_uncorrectable(1, mb + 9);
+        wait_settled(mb + 10);
+        check_counters(detect ? "bursts with FEC_DETECT at 1" : "bursts with FEC_DETECT at 0",
+                       crc0, fixed0, failed0, crc_planned, fixed_planned, failed_planned);
+        check_exact(detect ? "FEC_DETECT at 1" : "FEC_DETECT at 0");
+      end
+      if (flips_seen == 0)
+        fail("no sample carried a burst with FEC_DETECT at 1");
+      read_status(status);
+      expect_value("STATUS after bursts in both modes", status & 32'h0007_0FFF, 32'h0007_0FFF);
+      expect_value("release drops in both modes", drops - previous, 0);
+    endtask
+
+    // Toggle FEC_DETECT while released, each write placed at a planned core cycle near the read of
+    // a multiblock with a burst on every lane
+    task test_fec_detect_change();
+      int crc0 [4];
+      int fixed0 [4];
+      int failed0 [4];
+      int crc_planned [4];
+      int fixed_planned [4];
+      int failed_planned [4];
+      int crc [4];
+      int fixed [4];
+      int failed [4];
+      int counted [4];
+      logic [31:0] status;
+      logic [MB_BLOCKS - 1:0] detect;
+      int previous;
+      int latency;
+      int boundary;
+      bit old_mode;
+      bit new_mode;
+      longint start;
+      longint mb;
+      longint group_start;
+      longint write_at;
+      longint first_new [4];
+
+      released_in_fec();
+      previous = drops;
+
+      // Clear FEC_DETECT, timing the write from the cfg_clk edge before it to the edge at which
+      // s_axi_bvalid rises
+      cfg_step();
+      start = cycle;
+      set_fec_detect(1'b0);
+      latency = int'(write_cycle - start);
+      note($sformatf("CTRL write acts %0d cycles after the cfg_clk edge it starts at", latency));
+      read_counters(crc0, fixed0, failed0);
+      crc_planned = expect_crc;
+      fixed_planned = expect_fixed;
+      failed_planned = expect_failed;
+
+      // Step the write through the group of three reads, in both directions
+      for (int trial = 0; trial < 8; trial++) begin
+        old_mode = ctrl[CTRL_FEC_DETECT];
+        new_mode = !old_mode;
+        mb = next_mb() + 1;
+        group_start = MB_BLOCKS * mb + 8 + 2 * trial;
+        group_start -= group_start % EMB_BLOCKS % 3;
+        write_at = read_cycle(0, group_start) + 2 * ((trial / 2) % 4);
+        write_at += write_at % 2;
+
+        // A word whose read address is registered in the write's cycle or later reaches the SRAM at
+        // the first core_clk edge after the write edge or later, so it takes the new mode
+        for (int lane = 0; lane < LANES; lane++) begin
+          first_new[lane] = group_start - 4;
+          while (read_cycle(lane, first_new[lane]) < write_at)
+            first_new[lane]++;
+          boundary = int'(first_new[lane] - MB_BLOCKS * mb);
+          if (boundary < 1 || boundary > MB_BLOCKS - 1)
+            fail($sformatf("bench placed the mode change at word %0d of a multiblock", boundary));
+          for (int j = 0; j < MB_BLOCKS; j++)
+            detect[j] = (j < boundary) ? old_mode : new_mode;
+
+          // Give each lane a burst across the boundary, or in the last old or first new word. A burst
+          // across it is corrected in the word read with FEC_DETECT at 0 and left in the other.
+          case ((lane + trial) % 4)
+            0:       inject_exact(lane, mb, 64 * (boundary - 1) + 60, 9'h119, detect);
+            1:       inject_exact(lane, mb, 64 * (boundary - 1) + 56, 9'h1C1, detect);
+            2:       inject_exact(lane, mb, 64 * (boundary - 1) + 20, 9'h155, detect);
+            default: inject_exact(lane, mb, 64 * boundary + 30, 9'h1AB, detect);
+          endcase
+        end
+        counted = expect_fixed;
+
+        // Add a burst three multiblocks on, wholly in the new mode. It is located only after the
+        // counter reads below, which must already hold the bursts of this multiblock.
+        for (int lane = 0; lane < LANES; lane++)
+          inject_exact(lane, mb + 3, $urandom_range(PAYLOAD_BITS - BURST_SPAN), 9'($urandom) | 9'h101, {MB_BLOCKS{new_mode}});
+        note($sformatf("FEC_DETECT %0d to %0d in cycle %0d, %0d after the first read of a group, first word in the new mode %0d %0d %0d %0d of multiblock %0d",
+                       old_mode, new_mode, write_at, write_at - read_cycle(0, group_start),
+                       first_new[0] - MB_BLOCKS * mb, first_new[1] - MB_BLOCKS * mb,
+                       first_new[2] - MB_BLOCKS * mb, first_new[3] - MB_BLOCKS * mb, mb));
+
+        // Start the write so that s_axi_bvalid rises in the planned cycle
+        if (write_at - latency <= cycle)
+          fail($sformatf("bench planned the CTRL write in cycle %0d too late", write_at));
+        while (cycle < write_at - latency)
+          cfg_step();
+        set_fec_detect(new_mode);
+        if (write_cycle != write_at)
+          fail($sformatf("CTRL write acted in cycle %0d, planned for %0d", write_cycle, write_at));
+
+        // Check that the counters went on counting through the change
+        read_counters(crc, fixed, failed);
+        for (int lane = 0; lane < LANES; lane++) begin
+          expect_value($sformatf("FEC_CORRECTED%0d after FEC_DETECT %0d to %0d", lane, old_mode, new_mode),
+                       fixed[lane] - fixed0[lane], counted[lane] - fixed_planned[lane]);
+          expect_value($sformatf("FEC_FAILED%0d after FEC_DETECT %0d to %0d", lane, old_mode, new_mode),
+                       failed[lane] - failed0[lane], 0);
+          expect_value($sformatf("CRC_ERRORS%0d after FEC_DETECT %0d to %0d", lane, old_mode, new_mode),
+                       crc[lane] - crc0[lane], 0);
+        end
+      end
+
+      wait_settled(mb + 4);
+      check_counters("bursts across FEC_DETECT changes", crc0, fixed0, failed0, crc_planned, fixed_planned, failed_planned);
+      check_exact("FEC_DETECT changed while released");
+      check_model(CTRL_ADDR);
+      read_status(status);
+      expect_value("STATUS after FEC_DETECT changes", status & 32'h0007_0FFF, 32'h0007_0FFF);
+      expect_value("release drops after FEC_DETECT changes", drops - previous, 0);
+    endtask
+
+    // Run a second test on the link that the first one left
+    task run_next(string name);
+      test = name;
+      note("next test, on the same link");
+      case (name)
+        "fec_detect":        test_fec_detect();
+        "fec_detect_change": test_fec_detect_change();
+        default:             fail($sformatf("no test named %s to follow", name));
+      endcase
+    endtask
+
     task run();
+      string next;
       reset_all();
       case (test)
         "workload":   test_workload();
@@ -2332,8 +2615,12 @@ package jrx_tb_pkg;
         "sysref":     test_sysref();
         "regs":       test_regs();
         "random":     test_random();
+        "fec_detect":        test_fec_detect();
+        "fec_detect_change": test_fec_detect_change();
         default:      fail($sformatf("no test named %s", test));
       endcase
+      if ($value$plusargs("then=%s", next))
+        run_next(next);
       core_wait(200);
       finish();
     endtask
