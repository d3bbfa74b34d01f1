diff --git a/model/jrx_ref_pkg.sv b/model/jrx_ref_pkg.sv
index 4acf6ce..89c2803 100644
--- a/model/jrx_ref_pkg.sv
+++ b/model/jrx_ref_pkg.sv
@@ -7,6 +7,7 @@ package jrx_ref_pkg;
   localparam int MB_BLOCKS       = 32;
   localparam int EMB_MBS         = 6;
   localparam int EMB_BLOCKS      = 192;
+  localparam int EMB_LOSS_MBS    = 3;
   localparam int EMB_CYCLES      = 512;
   localparam int PAYLOAD_BITS    = 2048;
   localparam int PARITY_BITS     = 26;
diff --git a/tb/jrx_tb_pkg.sv b/tb/jrx_tb_pkg.sv
index 07d019b..e02418a 100644
--- a/tb/jrx_tb_pkg.sv
+++ b/tb/jrx_tb_pkg.sv
@@ -1487,21 +1487,22 @@ package jrx_tb_pkg;
       wait_release(9000);
       check_released_flags(first_latency, 32'h10);
 
-      // Invert EoEMB in 1, then 2 multiblocks in a row
-      note("EoEMB wrong in 1 multiblock on every lane");
+      // Invert EoEMB in one multiblock fewer than lose extended alignment, then in as many
+      note($sformatf("EoEMB wrong in %0d multiblocks in a row on every lane", EMB_LOSS_MBS - 1));
       previous = drops;
       mb = EMB_MBS * (next_mb() / EMB_MBS + 1);
       for (int lane = 0; lane < LANES; lane++)
-        inject(lane, mb + EMB_MBS - 2 + lane % 2, '{PAYLOAD_BITS + 26});
+        for (int x = 0; x < EMB_LOSS_MBS - 1; x++)
+          inject(lane, mb + EMB_MBS - EMB_LOSS_MBS + lane % 2 + x, '{PAYLOAD_BITS + 26});
       wait_settled(mb + EMB_MBS + 2);
-      expect_value("release drops after one wrong EoEMB", drops - previous, 0);
-      note("EoEMB wrong in 2 multiblocks on lane 3");
+      expect_value("release drops after EoEMB wrong in too few multiblocks", drops - previous, 0);
+      note($sformatf("EoEMB wrong in %0d multiblocks in a row on lane 3", EMB_LOSS_MBS));
       drop_allowed = 1;
       mb = EMB_MBS * (next_mb() / EMB_MBS + 1);
-      inject(3, mb + EMB_MBS - 2, '{PAYLOAD_BITS + 26});
-      inject(3, mb + EMB_MBS - 1, '{PAYLOAD_BITS + 26});
+      for (int x = 0; x < EMB_LOSS_MBS; x++)
+        inject(3, mb + EMB_MBS - EMB_LOSS_MBS + x, '{PAYLOAD_BITS + 26});
       wait_drop(1000);
-      expect_reg("LANE_DROP after two wrong EoEMB", FLAGS_ADDR, 32'h80);
+      expect_reg("LANE_DROP after wrong EoEMB", FLAGS_ADDR, 32'h80);
       wait_release(9000);
       check_released_flags(first_latency, 32'h80);
 
@@ -2588,6 +2589,118 @@ package jrx_tb_pkg;
       expect_value("release drops after FEC_DETECT changes", drops - previous, 0);
     endtask
 
+    // Extended multiblock alignment
+
+    // Core cycle in which block m of a lane stands on its pins
+    function longint block_cycle(int lane, longint m);
+      return longint'($floor((lane_phase[lane] + real'(m - M0 + skew[lane]) * lane_period) / period - 0.5));
+    endfunction
+
+    // Invert the EoEMB bit that multiblock mb of a lane carries in block 26
+    function void flip_eoemb(int lane, longint mb);
+      if (MB_BLOCKS * mb + 26 <= tx_last_m[lane] + 1)
+        fail($sformatf("bench planned EoEMB of multiblock %0d on lane %0d too late", mb, lane));
+      add_flip(lane_key(lane, MB_BLOCKS * mb + 26), {2'b11, 64'd0});
+    endfunction
+
+    function void disagree(int lane, longint mb, int offsets [$]);
+      foreach (offsets[k])
+        flip_eoemb(lane, mb + offsets[k]);
+    endfunction
+
+    // Read STATUS until cycle last. For each lane, give the accepting edge of the first read with
+    // MB_LOCK at 0 (-1 for none) and of the read before it.
+    task watch_mb_lock(longint last, output longint lost [4], output longint held [4], output int reads);
+      logic [31:0] status;
+      longint c;
+      reads = 0;
+      lost = '{-1, -1, -1, -1};
+      held = '{-1, -1, -1, -1};
+      while (cycle < last) begin
+        c = cycle + 4 + cycle % 2;
+        read_accepted_at(STATUS_ADDR, (real'(c) + 0.5) * period, status);
+        reads++;
+        for (int lane = 0; lane < LANES; lane++)
+          if (lost[lane] < 0) begin
+            if (status[8 + lane])
+              held[lane] = c;
+            else
+              lost[lane] = c;
+          end
+      end
+    endtask
+
+    task test_emb_loss3();
+      longint mb;
+      longint last;
+      longint lost [4];
+      longint held [4];
+      longint third [4];
+      int reads;
+      int previous;
+      int reference_latency;
+
+      if (!was_valid)
+        bring_up(1'b1);
+      reference_latency = latency_tx;
+      previous = drops;
+
+      // Runs of two wrong multiblocks keep alignment, alone or around an agreeing one. Lane 0 has
+      // two false 1s and then three runs past the boundary, lane 1 the last 1 missing and a false 1
+      // after it, lane 2 two runs around an agreeing 0, lane 3 two runs around an agreeing 1.
+      note("EoEMB wrong in runs of two multiblocks on every lane");
+      mb = EMB_MBS * (next_mb() / EMB_MBS + 1);
+      disagree(0, mb, '{3, 4, 7, 8, 10, 11, 13, 14});
+      disagree(1, mb, '{5, 6});
+      disagree(2, mb, '{1, 2, 4, 5});
+      disagree(3, mb, '{3, 4, 6, 7});
+      last = block_cycle(0, MB_BLOCKS * (mb + 3 * EMB_MBS));
+      watch_mb_lock(last, lost, held, reads);
+      for (int lane = 0; lane < LANES; lane++)
+        if (lost[lane] >= 0)
+          fail($sformatf("MB_LOCK of lane %0d read 0 in cycle %0d after runs of two multiblocks with EoEMB wrong",
+                         lane, lost[lane]));
+      note($sformatf("MB_LOCK held on every lane over %0d reads of STATUS", reads));
+      expect_value("release drops after runs of two multiblocks with EoEMB wrong", drops - previous, 0);
+      expect_reg("FLAGS after runs of two multiblocks with EoEMB wrong", FLAGS_ADDR, 0);
+
+      // Three in a row lose it at the third. Lane 0 has three in a row, lane 1 three after two and an
+      // agreeing 0, lane 2 three across the boundary, lane 3 three after two and an agreeing 1.
+      // Each lane loses alignment in a multiblock of its own, lane 0 first.
+      note("EoEMB wrong in three multiblocks in a row on every lane");
+      drop_allowed = 1;
+      mb = EMB_MBS * (next_mb() / EMB_MBS + 1);
+      disagree(0, mb, '{2, 3, 4});
+      disagree(1, mb, '{0, 1, 3, 4, 5});
+      disagree(2, mb, '{4, 5, 6});
+      disagree(3, mb, '{4, 5, 7, 8, 9});
+      third = '{mb + 4, mb + 5, mb + 6, mb + 9};
+      last = block_cycle(3, MB_BLOCKS * (third[3] + 2));
+      watch_mb_lock(last, lost, held, reads);
+
+      // MB_LOCK still reads 1 once the third wrong EoEMB is on the pins, and 0 before the next
+      // multiblock's EoEMB is
+      for (int lane = 0; lane < LANES; lane++) begin
+        longint early = block_cycle(lane, MB_BLOCKS * third[lane] + 26);
+        longint late = block_cycle(lane, MB_BLOCKS * (third[lane] + 1) + 26);
+        if (lost[lane] < 0) begin
+          fail($sformatf("MB_LOCK of lane %0d held after EoEMB was wrong in three multiblocks in a row", lane));
+        end else begin
+          note($sformatf("lane %0d: MB_LOCK reads 0 from cycle %0d, %0d after EoEMB of multiblock %0d reached the pins",
+                         lane, lost[lane], lost[lane] - early, third[lane]));
+          if (held[lane] < early)
+            fail($sformatf("lane %0d: MB_LOCK read 0 in cycle %0d, before the third wrong EoEMB reached the pins in cycle %0d",
+                           lane, lost[lane], early));
+          if (lost[lane] > late)
+            fail($sformatf("lane %0d: MB_LOCK read 1 until cycle %0d, after the next EoEMB reached the pins in cycle %0d",
+                           lane, held[lane], late));
+        end
+      end
+      expect_reg("LANE_DROP after three wrong EoEMB", FLAGS_ADDR, 32'h10);
+      wait_release(9000);
+      check_released_flags(reference_latency, 32'h10);
+    endtask
+
     // Run a second test on the link that the first one left
     task run_next(string name);
       test = name;
@@ -2595,6 +2708,7 @@ package jrx_tb_pkg;
       case (name)
         "fec_detect":        test_fec_detect();
         "fec_detect_change": test_fec_detect_change();
+        "emb_loss3":         test_emb_loss3();
         default:             fail($sformatf("no test named %s to follow", name));
       endcase
     endtask
@@ -2617,6 +2731,7 @@ package jrx_tb_pkg;
         "random":     test_random();
         "fec_detect":        test_fec_detect();
         "fec_detect_change": test_fec_detect_change();
+        "emb_loss3":         test_emb_loss3();
         default:      fail($sformatf("no test named %s", test));
       endcase
       if ($value$plusargs("then=%s", next))
