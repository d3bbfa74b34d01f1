diff --git a/tb/jrx_tb_pkg.sv b/tb/jrx_tb_pkg.sv
index 07d019b..0d2e537 100644
--- a/tb/jrx_tb_pkg.sv
+++ b/tb/jrx_tb_pkg.sv
@@ -29,7 +29,8 @@ package jrx_tb_pkg;
 
   localparam logic [31:0] FLAG_SYSREF_PHASE = 32'h01;
   localparam logic [31:0] FLAG_WINDOW       = 32'h02;
-  localparam logic [31:0] FLAG_ALL          = 32'hF3;
+  localparam logic [31:0] FLAG_FEC_FAIL_ANY = 32'h04;
+  localparam logic [31:0] FLAG_ALL          = 32'hF7;
 
   // Windows of OFFSET - ARRIVAL, and the largest skew in blocks that leaves a common offset
   localparam int CRC_WINDOW_LOW  = 2;
@@ -140,6 +141,10 @@ package jrx_tb_pkg;
     // Core cycle from the cfg_clk edge where the last write response rose
     longint      write_cycle;
 
+    // FEC_FAIL_ANY as expected, and the FEC_FAILED counts that the bench accounts for
+    bit          fail_any;
+    int          failed_known [4];
+
     function new(virtual jrx_tb_if bus, real period, string test);
       this.bus = bus;
       this.period = period;
@@ -185,6 +190,7 @@ package jrx_tb_pkg;
         expect_crc[lane] = 0;
         expect_fixed[lane] = 0;
         expect_failed[lane] = 0;
+        failed_known[lane] = 0;
         arrival[lane] = 0;
         quiet_from[lane] = DISABLE_CYCLES;
         first_read[lane] = -1;
@@ -216,6 +222,7 @@ package jrx_tb_pkg;
       latency_tx = -1;
       latency_sysref = -1;
       write_cycle = -1;
+      fail_any = 0;
     endfunction
 
     // Reporting
@@ -384,6 +391,8 @@ package jrx_tb_pkg;
           expect_fixed[lane]++;
         end else if (result == FEC_FAILED) begin
           expect_failed[lane]++;
+          failed_known[lane]++;
+          fail_any = 1;
         end
       end else if ((ref_model::crc12_payload(errors) ^ crc_flips) != '0) begin
         expect_crc[lane]++;
@@ -679,6 +688,7 @@ package jrx_tb_pkg;
           write_cycle = cycle;
           if (bus.bresp !== 2'b00)
             fail($sformatf("write to 0x%03h answered %b", addr, bus.bresp));
+          model_clears(addr, data, strb);
           break;
         end
         if (wait_steps > 32) begin
@@ -778,6 +788,36 @@ package jrx_tb_pkg;
       endcase
     endfunction
 
+    // FLAGS and COUNT_CLEAR writes, as they act on FEC_FAIL_ANY and the counts
+    function void model_clears(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
+      if (addr == FLAGS_ADDR && strb[0] && data[2])
+        fail_any = 0;
+      if (addr == COUNT_CLEAR_ADDR && strb[0] && data[0])
+        failed_known = '{0, 0, 0, 0};
+    endfunction
+
+    // FLAGS with the other bits given, and FEC_FAIL_ANY as the model holds it
+    function logic [31:0] flags_with(logic [31:0] others);
+      return fail_any ? others | FLAG_FEC_FAIL_ANY : others;
+    endfunction
+
+    // Take up FEC_FAILED counts that no planned error explains, as from garbage or a bit slip
+    task sense_failures();
+      logic [31:0] data;
+      for (int lane = 0; lane < LANES; lane++) begin
+        read(FEC_FAILED_ADDR + 4 * lane, data);
+        if (int'(data) != failed_known[lane]) begin
+          note($sformatf("FEC_FAILED%0d reads %0d where the bench planned %0d", lane, data, failed_known[lane]));
+          fail_any = 1;
+          failed_known[lane] = int'(data);
+        end
+      end
+    endtask
+
+    task expect_flags(string what, logic [31:0] others);
+      expect_reg(what, FLAGS_ADDR, flags_with(others));
+    endtask
+
     function logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
       for (int b = 0; b < 4; b++)
         if (strb[b])
@@ -1057,10 +1097,10 @@ package jrx_tb_pkg;
       read_status(status);
       expect_value("STATUS of a released link", status & 32'h0007_0FFF, 32'h0007_0FFF);
       read(FLAGS_ADDR, flags);
-      expect_value("FLAGS after release", flags, expect_window ? FLAG_WINDOW : 32'h0);
+      expect_value("FLAGS after release", flags, flags_with(expect_window ? FLAG_WINDOW : 32'h0));
       if (expect_window) begin
         write(FLAGS_ADDR, FLAG_WINDOW);
-        expect_reg("WINDOW cleared by a write of 1", FLAGS_ADDR, 32'h0);
+        expect_flags("WINDOW cleared by a write of 1", 32'h0);
       end
       if (mod512(latency_sysref - int'(offset)) < 7 || mod512(latency_sysref - int'(offset)) > 12)
         fail($sformatf("first valid sample %0d cycles after the SYSREF pulse with OFFSET %0d",
@@ -1327,7 +1367,7 @@ package jrx_tb_pkg;
         expect_reg("FEC_CORRECTED after COUNT_CLEAR", FEC_CORRECTED_ADDR + 4 * lane, 0);
         expect_reg("FEC_FAILED after COUNT_CLEAR", FEC_FAILED_ADDR + 4 * lane, 0);
       end
-      expect_reg("FLAGS after bursts", FLAGS_ADDR, 0);
+      expect_flags("FLAGS after bursts", 0);
     endtask
 
     task test_crc();
@@ -1416,7 +1456,8 @@ package jrx_tb_pkg;
         core_wait(300);
       end
       expect_value("release drops after single missing clock edges", drops - previous, 0);
-      expect_reg("FLAGS after single missing clock edges", FLAGS_ADDR, 0);
+      sense_failures();
+      expect_flags("FLAGS after single missing clock edges", 0);
 
       // Send garbage on lane 1
       note("garbage on lane 1");
@@ -1434,7 +1475,8 @@ package jrx_tb_pkg;
       end
       if (!lock_seen_low)
         fail("BLOCK_LOCK of lane 1 held through garbage");
-      expect_reg("LANE_DROP after lane 1 lost lock", FLAGS_ADDR, 32'h20);
+      sense_failures();
+      expect_flags("LANE_DROP after lane 1 lost lock", 32'h20);
       wait_release(9000);
       check_released_flags(first_latency, 32'h20);
 
@@ -1447,7 +1489,8 @@ package jrx_tb_pkg;
           force_header(3, m + k, k[0] ? 2'b11 : 2'b00);
       end
       wait_drop(600);
-      expect_reg("LANE_DROP after invalid headers", FLAGS_ADDR, 32'h80);
+      sense_failures();
+      expect_flags("LANE_DROP after invalid headers", 32'h80);
       wait_release(9000);
       check_released_flags(first_latency, 32'h80);
 
@@ -1464,7 +1507,8 @@ package jrx_tb_pkg;
       read_status(status);
       expect_value("READY of a stopped lane", status[2], 0);
       expect_value("RELEASED with a stopped lane", status[STATUS_RELEASED], 0);
-      expect_reg("LANE_DROP after lane 2 stopped", FLAGS_ADDR, 32'h40);
+      sense_failures();
+      expect_flags("LANE_DROP after lane 2 stopped", 32'h40);
       wait_release(9000);
       check_released_flags(first_latency, 32'h40);
 
@@ -1483,7 +1527,8 @@ package jrx_tb_pkg;
       for (int x = 0; x < 4; x++)
         inject(0, mb + x, '{PAYLOAD_BITS + 31});
       wait_drop(1000);
-      expect_reg("LANE_DROP after 4 missing pilots", FLAGS_ADDR, 32'h10);
+      sense_failures();
+      expect_flags("LANE_DROP after 4 missing pilots", 32'h10);
       wait_release(9000);
       check_released_flags(first_latency, 32'h10);
 
@@ -1501,7 +1546,8 @@ package jrx_tb_pkg;
       inject(3, mb + EMB_MBS - 2, '{PAYLOAD_BITS + 26});
       inject(3, mb + EMB_MBS - 1, '{PAYLOAD_BITS + 26});
       wait_drop(1000);
-      expect_reg("LANE_DROP after two wrong EoEMB", FLAGS_ADDR, 32'h80);
+      sense_failures();
+      expect_flags("LANE_DROP after two wrong EoEMB", 32'h80);
       wait_release(9000);
       check_released_flags(first_latency, 32'h80);
 
@@ -1515,6 +1561,7 @@ package jrx_tb_pkg;
           raw_offset[lane] = 1 + (start[lane] - 1 - round + 65) % 65;
         wait_relock("block lock after a bit slip");
       end
+      sense_failures();
       clear_flags();
       check_data = 1;
       wait_release(9000);
@@ -1529,6 +1576,7 @@ package jrx_tb_pkg;
       wait_relock("block lock at raw offset 1");
       raw_offset = '{65, 65, 65, 65};
       wait_relock("block lock at raw offset 65");
+      sense_failures();
       clear_flags();
       check_data = 1;
       wait_release(9000);
@@ -1566,8 +1614,9 @@ package jrx_tb_pkg;
       logic [31:0] status;
       read_status(status);
       expect_value("STATUS after a lane came back", status & 32'h0007_0FFF, 32'h0007_0FFF);
-      expect_reg("FLAGS keep LANE_DROP", FLAGS_ADDR, flags_expected);
-      write(FLAGS_ADDR, flags_expected);
+      sense_failures();
+      expect_flags("FLAGS keep LANE_DROP", flags_expected);
+      write(FLAGS_ADDR, flags_with(flags_expected));
       expect_reg("LANE_DROP cleared by a write of 1", FLAGS_ADDR, 0);
       expect_value("latency from an extended multiblock to its first sample", latency_tx, first_latency);
     endtask
@@ -1660,7 +1709,7 @@ package jrx_tb_pkg;
       sysref_extra_at = cycle + 200 + mod512(SYSREF_LEAD + 100 - cycle - 200);
       wait_settled(mb + 2);
       sysref_extra_at = -1;
-      expect_reg("FLAGS ahead of core reset", FLAGS_ADDR, FLAG_SYSREF_PHASE);
+      expect_flags("FLAGS ahead of core reset", FLAG_SYSREF_PHASE);
       expect_reg("FEC_CORRECTED0 ahead of core reset", FEC_CORRECTED_ADDR, 1);
       ctrl_before = ctrl;
 
@@ -1682,6 +1731,7 @@ package jrx_tb_pkg;
       core_wait(3);
       #(period / 4.0);
       bus.core_rst_n = 1'b1;
+      failed_known = '{0, 0, 0, 0};
 
       // Read the cleared state
       read(BOUNDARY_ADDR, data);
@@ -1694,7 +1744,7 @@ package jrx_tb_pkg;
       read(ARRIVAL_ADDR + 12, data);
       expect_value("ARRIVAL3 after core reset", data, 0);
       read(FLAGS_ADDR, data);
-      expect_value("FLAGS after core reset", data, 0);
+      expect_value("FLAGS after core reset", data, flags_with(0));
       read(FEC_FAILED_ADDR + 4, data);
       expect_value("FEC_FAILED1 after core reset", data, 0);
       read_status(status);
@@ -1765,6 +1815,7 @@ package jrx_tb_pkg;
       lanes_disabled(ctrl[3:0], cycle);
       ctrl = '0;
       offset = '0;
+      fail_any = 0;
 
       // Present a write and a read from the first edge after the pin rises. The reset ends at
       // the second edge, so both wait exactly one cycle more than usual.
@@ -2588,6 +2639,411 @@ package jrx_tb_pkg;
       expect_value("release drops after FEC_DETECT changes", drops - previous, 0);
     endtask
 
+    // FEC_FAIL_ANY
+
+    // Multiblock of each extended multiblock that carries lane K's uncorrectable error in the sweeps
+    int fail_position [4] = '{0, 1, 3, 4};
+
+    // Read with the request accepted at the cfg_clk edge that starts core cycle c
+    task read_at(logic [11:0] addr, longint c, output logic [31:0] data);
+      read_accepted_at(addr, (real'(c) + 0.5) * period, data);
+    endtask
+
+    // Write so that it acts in core cycle c
+    task write_at(logic [11:0] addr, logic [31:0] data, longint c, int latency);
+      if (c - latency <= cycle)
+        fail($sformatf("bench planned the write to 0x%03h in cycle %0d too late", addr, c));
+      while (cycle < c - latency)
+        cfg_step();
+      write(addr, data);
+      if (write_cycle != c)
+        fail($sformatf("write to 0x%03h acted in cycle %0d, planned for %0d", addr, write_cycle, c));
+    endtask
+
+    task wait_cycle(longint c);
+      while (cycle < c)
+        core_wait(1);
+    endtask
+
+    // Clear the counters and FEC_FAIL_ANY ahead of a count due at core edge due or later
+    task clear_ahead(longint due);
+      write(COUNT_CLEAR_ADDR, 32'h1);
+      write(FLAGS_ADDR, FLAG_FEC_FAIL_ANY);
+      if (write_cycle + 1 >= due)
+        fail($sformatf("bench cleared FLAGS in cycle %0d, too close to a count due at edge %0d", write_cycle, due));
+    endtask
+
+    // FEC_FAILED of a lane after one event, and FEC_FAIL_ANY, the only flag that may be set
+    task read_failed_and_flag(int lane, output bit counted, output bit flagged);
+      logic [31:0] data;
+      read(FEC_FAILED_ADDR + 4 * lane, data);
+      if (data > 1)
+        fail($sformatf("FEC_FAILED%0d reads %0d after one uncorrectable multiblock", lane, data));
+      counted = data[0];
+      read(FLAGS_ADDR, data);
+      if ((data & ~FLAG_FEC_FAIL_ANY) != '0)
+        fail($sformatf("FLAGS reads 0x%08h where only FEC_FAIL_ANY may be set", data));
+      flagged = data[2];
+    endtask
+
+    // Poll a lane's FEC_FAILED after its uncorrectable multiblock mb. Return the accepting edges
+    // of the last read that missed the count and of the first that caught it.
+    task poll_failed(int lane, longint mb, output longint missed, output longint caught);
+      logic [31:0] data;
+      longint c;
+      clear_ahead(mb_start_cycle(mb + 1));
+      wait_cycle(mb_start_cycle(mb + 1));
+      missed = -1;
+      caught = -1;
+      while (caught < 0) begin
+        c = cycle + 4 + cycle % 2;
+        read_at(FEC_FAILED_ADDR + 4 * lane, c, data);
+        if (data == 0)
+          missed = c;
+        else
+          caught = c;
+        if (cycle > mb_start_cycle(mb + 3)) begin
+          fail($sformatf("FEC_FAILED%0d did not count multiblock %0d", lane, mb));
+          return;
+        end
+      end
+      expect_value($sformatf("FEC_FAILED%0d after one uncorrectable multiblock", lane), data, 1);
+      if (missed < 0)
+        fail($sformatf("FEC_FAILED%0d counted before the bench polled it", lane));
+    endtask
+
+    task pulse_core_reset();
+      drop_allowed = 1;
+      cfg_step();
+      bus.core_rst_n = 1'b0;
+      core_wait(4);
+      #(period / 4.0);
+      bus.core_rst_n = 1'b1;
+      failed_known = '{0, 0, 0, 0};
+      core_wait(8);
+    endtask
+
+    task pulse_out_of_phase();
+      sysref_extra_at = cycle + 100 + mod512(SYSREF_LEAD + 300 - cycle - 100);
+      wait_cycle(sysref_extra_at + SYSREF_WIDTH + 40);
+      sysref_extra_at = -1;
+    endtask
+
+    task test_fec_fail_any();
+      int crc0 [4];
+      int fixed0 [4];
+      int failed0 [4];
+      int crc_planned [4];
+      int fixed_planned [4];
+      int failed_planned [4];
+      logic [31:0] data;
+      logic [31:0] saved_ctrl;
+      int saved_offset;
+      int reference_latency;
+      int previous;
+      int latency;
+      int odd_edges;
+      int even_edges;
+      longint first;
+      longint start;
+      longint mb;
+      longint quiet;
+      longint shift;
+      longint missed [4];
+      longint caught [4];
+      longint counted_from [4];
+      longint flagged_from [4];
+      bit counted;
+      bit flagged;
+      bit read_counted [4][3];
+      bit read_flagged [4][3];
+      bit write_flagged [4][3];
+      bit write_counted [4][3];
+      bit clear_counted [4][3];
+      bit clear_flagged [4][3];
+
+      released_in_fec();
+      reference_latency = latency_tx;
+      previous = drops;
+
+      // Time a write from the cfg_clk edge ahead of it
+      cfg_step();
+      start = cycle;
+      write(FLAGS_ADDR, FLAG_ALL);
+      latency = int'(write_cycle - start);
+      write(COUNT_CLEAR_ADDR, 32'h1);
+      expect_reg("FLAGS cleared", FLAGS_ADDR, 0);
+
+      // Correctable bursts, in the payload and in the parity alone
+      note("correctable bursts on every lane");
+      read_counters(crc0, fixed0, failed0);
+      crc_planned = expect_crc;
+      fixed_planned = expect_fixed;
+      failed_planned = expect_failed;
+      mb = next_mb();
+      for (int lane = 0; lane < LANES; lane++) begin
+        inject_random_burst(lane, mb + lane);
+        inject_burst(lane, mb + 4 + lane, PAYLOAD_BITS + 2 + 4 * lane, 9'h1FF);
+      end
+      wait_settled(mb + 8);
+      check_counters("correctable bursts", crc0, fixed0, failed0, crc_planned, fixed_planned, failed_planned);
+      expect_reg("FLAGS after correctable bursts", FLAGS_ADDR, 0);
+
+      // Plan one uncorrectable multiblock per lane and extended multiblock, a lane at a time for
+      // the polls, then all four lanes for the sweeps
+      first = next_mb() / EMB_MBS + 1;
+      for (int lane = 0; lane < LANES; lane++)
+        inject_uncorrectable(lane, EMB_MBS * (first + lane) + fail_position[lane]);
+      for (int trial = 0; trial < 12; trial++)
+        for (int lane = 0; lane < LANES; lane++)
+          inject_uncorrectable(lane, EMB_MBS * (first + 4 + trial) + fail_position[lane]);
+
+      // Poll each lane's count, and write FLAGS around it
+      for (int lane = 0; lane < LANES; lane++) begin
+        mb = EMB_MBS * (first + lane) + fail_position[lane];
+        poll_failed(lane, mb, missed[lane], caught[lane]);
+        note($sformatf("lane %0d: multiblock %0d counted between the reads accepted in cycles %0d and %0d",
+                       lane, mb, missed[lane], caught[lane]));
+        expect_value($sformatf("lane %0d: cycles between the reads that missed and caught the count", lane),
+                     caught[lane] - missed[lane], 6);
+        expect_reg($sformatf("FLAGS after an uncorrectable multiblock on lane %0d", lane), FLAGS_ADDR, FLAG_FEC_FAIL_ANY);
+        if (lane == 0) begin
+          write(FLAGS_ADDR, 32'h0);
+          expect_reg("FEC_FAIL_ANY after a write of 0", FLAGS_ADDR, FLAG_FEC_FAIL_ANY);
+          write(FLAGS_ADDR, FLAG_ALL & ~FLAG_FEC_FAIL_ANY);
+          expect_reg("FEC_FAIL_ANY after a write of 1 to every other flag", FLAGS_ADDR, FLAG_FEC_FAIL_ANY);
+          write(FLAGS_ADDR, FLAG_FEC_FAIL_ANY, 4'b1110);
+          expect_reg("FEC_FAIL_ANY after a write of 1 without byte 0", FLAGS_ADDR, FLAG_FEC_FAIL_ANY);
+          write(COUNT_CLEAR_ADDR, 32'h1);
+          expect_reg("FEC_FAILED0 after COUNT_CLEAR", FEC_FAILED_ADDR, 0);
+          expect_reg("FEC_FAIL_ANY after COUNT_CLEAR", FLAGS_ADDR, FLAG_FEC_FAIL_ANY);
+        end
+        write(FLAGS_ADDR, FLAG_FEC_FAIL_ANY);
+        expect_reg("FEC_FAIL_ANY cleared by a write of 1", FLAGS_ADDR, 0);
+      end
+
+      // Sweep reads, FLAGS writes and COUNT_CLEAR writes across each lane's count, one trial per
+      // extended multiblock. A count lands at the same core edge of every extended multiblock.
+      note("reads and writes swept across the counts of all four lanes");
+      quiet = cycle;
+      for (int trial = 0; trial < 12; trial++)
+        for (int lane = 0; lane < LANES; lane++) begin
+          longint c;
+          int k = (trial < 6) ? trial / 2 : (trial - 6) / 2;
+          shift = longint'(EMB_CYCLES) * (trial + 4 - lane);
+          wait_cycle(quiet);
+          clear_ahead(missed[lane] + shift);
+          if (trial < 6) begin
+            c = missed[lane] + shift + 2 + 2 * k;
+            read_at(trial % 2 ? FLAGS_ADDR : FEC_FAILED_ADDR + 4 * lane, c, data);
+            if (trial % 2)
+              read_flagged[lane][k] = data[2];
+            else
+              read_counted[lane][k] = data[0];
+          end else begin
+            if (trial == 6) begin
+              counted_from[lane] = -1;
+              flagged_from[lane] = -1;
+              for (int j = 2; j >= 0; j--) begin
+                if (read_counted[lane][j])
+                  counted_from[lane] = missed[lane] + 2 + 2 * j;
+                if (read_flagged[lane][j])
+                  flagged_from[lane] = missed[lane] + 2 + 2 * j;
+              end
+              if (counted_from[lane] < 0) begin
+                fail($sformatf("lane %0d: no read of the sweep caught the count", lane));
+                counted_from[lane] = caught[lane];
+              end
+            end
+            c = counted_from[lane] + shift - 4 + 2 * k;
+            write_at((trial % 2) ? COUNT_CLEAR_ADDR : FLAGS_ADDR, (trial % 2) ? 32'h1 : FLAG_FEC_FAIL_ANY, c, latency);
+            wait_cycle(caught[lane] + shift);
+            read_failed_and_flag(lane, counted, flagged);
+            if (trial % 2) begin
+              clear_counted[lane][k] = counted;
+              clear_flagged[lane][k] = flagged;
+            end else begin
+              write_counted[lane][k] = counted;
+              write_flagged[lane][k] = flagged;
+            end
+          end
+          quiet = caught[lane] + shift + 2;
+        end
+      write(FLAGS_ADDR, FLAG_FEC_FAIL_ANY);
+      write(COUNT_CLEAR_ADDR, 32'h1);
+
+      // Judge the sweeps. A count that reads from edge R landed at edge R - 1 or R - 2. A FLAGS write
+      // acting in cycle c leaves the flag set by a count at edge c + 1 or later, and COUNT_CLEAR in
+      // cycle c keeps a count from edge c + 2 on and loses one at edge c + 1, which sets no flag.
+      odd_edges = 0;
+      even_edges = 0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        bit odd = write_flagged[lane][1];
+        bit want_flagged [$] = odd ? '{1, 1, 0} : '{1, 0, 0};
+        bit want_kept [$] = odd ? '{1, 0, 1} : '{1, 1, 1};
+        bit want_cleared [$] = '{1, 0, 0};
+        string landed = odd ? "in the cycle of a FLAGS write" : "in the cycle after it";
+        if (read_counted[lane][0] > read_counted[lane][1] || read_counted[lane][1] > read_counted[lane][2] ||
+            read_flagged[lane][0] > read_flagged[lane][1] || read_flagged[lane][1] > read_flagged[lane][2])
+          fail($sformatf("lane %0d: a later read lost the count or the flag (FEC_FAILED %0d%0d%0d, FEC_FAIL_ANY %0d%0d%0d)",
+                         lane, read_counted[lane][0], read_counted[lane][1], read_counted[lane][2],
+                         read_flagged[lane][0], read_flagged[lane][1], read_flagged[lane][2]));
+        if (flagged_from[lane] != counted_from[lane])
+          fail($sformatf("lane %0d: reads see FEC_FAIL_ANY set from edge %0d (-1: never) and the count from edge %0d",
+                         lane, flagged_from[lane], counted_from[lane]));
+        if (odd)
+          odd_edges++;
+        else
+          even_edges++;
+        note($sformatf("lane %0d: count lands at edge %0d, %s, and reads from edge %0d; FLAGS writes leave %0d%0d%0d, COUNT_CLEAR leaves counts %0d%0d%0d and flags %0d%0d%0d",
+                       lane, counted_from[lane] - (odd ? 1 : 2), landed, counted_from[lane],
+                       write_flagged[lane][0], write_flagged[lane][1], write_flagged[lane][2],
+                       clear_counted[lane][0], clear_counted[lane][1], clear_counted[lane][2],
+                       clear_flagged[lane][0], clear_flagged[lane][1], clear_flagged[lane][2]));
+        for (int k = 0; k < 3; k++) begin
+          string when = $sformatf("lane %0d, write acting %0d cycles ahead of the first edge that reads the count", lane, 4 - 2 * k);
+          expect_value($sformatf("FEC_FAIL_ANY after a FLAGS write, %s", when), write_flagged[lane][k], want_flagged[k]);
+          expect_value($sformatf("FEC_FAILED after a FLAGS write, %s", when), write_counted[lane][k], 1);
+          expect_value($sformatf("FEC_FAILED after COUNT_CLEAR, %s", when), clear_counted[lane][k], want_cleared[k]);
+          expect_value($sformatf("FEC_FAIL_ANY after COUNT_CLEAR, %s", when), clear_flagged[lane][k], want_kept[k]);
+        end
+      end
+      note($sformatf("%0d counts landed in the cycle of a FLAGS write, %0d in the cycle after it", odd_edges, even_edges));
+      if (odd_edges == 0)
+        fail("no count landed in the cycle of a FLAGS write");
+      if (even_edges == 0)
+        fail("every count landed in the cycle of a FLAGS write, where a flag one cycle late goes unnoticed");
+      expect_value("release drops in the sweeps", drops - previous, 0);
+
+      // SYSREF_PHASE beside FEC_FAIL_ANY
+      note("FEC_FAIL_ANY and SYSREF_PHASE set together");
+      expect_reg("FLAGS after the sweeps", FLAGS_ADDR, 0);
+      mb = next_mb();
+      inject_uncorrectable(2, mb);
+      pulse_out_of_phase();
+      wait_settled(mb);
+      expect_flags("FLAGS after an uncorrectable multiblock and SYSREF out of phase", FLAG_SYSREF_PHASE);
+      write(FLAGS_ADDR, FLAG_FEC_FAIL_ANY);
+      expect_flags("SYSREF_PHASE after a write of 1 to FEC_FAIL_ANY", FLAG_SYSREF_PHASE);
+      mb = next_mb();
+      inject_uncorrectable(3, mb);
+      wait_settled(mb);
+      write(FLAGS_ADDR, FLAG_SYSREF_PHASE);
+      expect_flags("FEC_FAIL_ANY after a write of 1 to SYSREF_PHASE", 0);
+
+      // Core reset with the flag set and clear
+      note("core reset with FEC_FAIL_ANY set");
+      pulse_core_reset();
+      expect_reg("FEC_FAILED3 after core reset", FEC_FAILED_ADDR + 12, 0);
+      expect_flags("FLAGS after core reset with FEC_FAIL_ANY set", 0);
+      write(FLAGS_ADDR, FLAG_FEC_FAIL_ANY);
+      note("core reset with FEC_FAIL_ANY clear");
+      pulse_core_reset();
+      expect_flags("FLAGS after core reset with FEC_FAIL_ANY clear", 0);
+      mb = next_mb();
+      inject_uncorrectable(1, mb);
+      wait_settled(mb);
+      expect_reg("FEC_FAILED1 counting from 0 after core reset", FEC_FAILED_ADDR + 4, 1);
+      expect_flags("FLAGS after a count that follows core reset", 0);
+      if (!was_valid)
+        wait_release(3000);
+      drop_allowed = 0;
+      check_released(reference_latency);
+
+      // cfg reset, which keeps SYSREF_PHASE and the counters
+      note("cfg reset with FEC_FAIL_ANY and SYSREF_PHASE set");
+      pulse_out_of_phase();
+      expect_flags("FLAGS ahead of cfg reset", FLAG_SYSREF_PHASE);
+      saved_ctrl = ctrl;
+      saved_offset = int'(offset);
+      drop_allowed = 1;
+      cfg_step();
+      bus.cfg_rst_n = 1'b0;
+      repeat (3)
+        cfg_step();
+      bus.cfg_rst_n = 1'b1;
+      lanes_disabled(ctrl[3:0], cycle);
+      ctrl = '0;
+      offset = '0;
+      fail_any = 0;
+      repeat (2)
+        cfg_step();
+      wait_drop(100);
+      expect_flags("FLAGS after cfg reset", FLAG_SYSREF_PHASE);
+      expect_reg("FEC_FAILED1 kept through cfg reset", FEC_FAILED_ADDR + 4, 1);
+      write(FLAGS_ADDR, FLAG_SYSREF_PHASE);
+      write_model(RELEASE_ADDR, saved_offset);
+      write_model(CTRL_ADDR, saved_ctrl);
+      wait_release(9000);
+      check_released(reference_latency);
+      mb = next_mb();
+      inject_uncorrectable(0, mb);
+      wait_settled(mb);
+      expect_flags("FLAGS after a count that follows cfg reset", 0);
+    endtask
+
+    // Drive FEC_FAILED0 to saturation. It takes 65,535 uncorrectable multiblocks, about 5.6 million
+    // core cycles, so the test runs on its own with a longer watchdog and not in sign-off.
+    task test_fec_fail_any_saturate();
+      logic [31:0] data;
+      longint mb;
+      longint planned;
+      longint report;
+
+      released_in_fec();
+      write(COUNT_CLEAR_ADDR, 32'h1);
+      clear_flags();
+      note("65,534 uncorrectable multiblocks on lane 0");
+      mb = next_mb();
+      planned = 0;
+      report = 8192;
+      while (planned < 65534) begin
+        while (planned < 65534 && mb + planned < next_mb() + 32) begin
+          inject_uncorrectable(0, mb + planned);
+          planned++;
+        end
+        if (planned >= report) begin
+          read(FEC_FAILED_ADDR, data);
+          note($sformatf("%0d multiblocks planned, FEC_FAILED0 reads %0d", planned, data));
+          report += 8192;
+        end
+        core_wait(EMB_CYCLES);
+      end
+      wait_settled(mb + planned - 1);
+      expect_reg("FEC_FAILED0 one short of saturation", FEC_FAILED_ADDR, 32'hFFFE);
+      expect_flags("FLAGS one count short of saturation", 0);
+
+      // The count that saturates FEC_FAILED0 sets the flag, and later ones do not
+      write(FLAGS_ADDR, FLAG_FEC_FAIL_ANY);
+      mb = next_mb();
+      inject_uncorrectable(0, mb);
+      wait_settled(mb);
+      expect_reg("FEC_FAILED0 saturated", FEC_FAILED_ADDR, 32'hFFFF);
+      expect_reg("FEC_FAIL_ANY after the count that saturates FEC_FAILED0", FLAGS_ADDR, FLAG_FEC_FAIL_ANY);
+      write(FLAGS_ADDR, FLAG_FEC_FAIL_ANY);
+      note("uncorrectable multiblocks on lane 0 with FEC_FAILED0 saturated");
+      mb = next_mb();
+      inject_uncorrectable(0, mb);
+      inject_uncorrectable(0, mb + 2);
+      wait_settled(mb + 2);
+      expect_reg("FEC_FAILED0 held at saturation", FEC_FAILED_ADDR, 32'hFFFF);
+      expect_reg("FEC_FAIL_ANY after multiblocks that a saturated FEC_FAILED0 does not count", FLAGS_ADDR, 0);
+
+      // Another lane's counter and a cleared one count again
+      mb = next_mb();
+      inject_uncorrectable(1, mb);
+      wait_settled(mb);
+      expect_reg("FEC_FAILED1 beside a saturated FEC_FAILED0", FEC_FAILED_ADDR + 4, 1);
+      expect_reg("FEC_FAIL_ANY after a count of lane 1", FLAGS_ADDR, FLAG_FEC_FAIL_ANY);
+      write(FLAGS_ADDR, FLAG_FEC_FAIL_ANY);
+      write(COUNT_CLEAR_ADDR, 32'h1);
+      mb = next_mb();
+      inject_uncorrectable(0, mb);
+      wait_settled(mb);
+      expect_reg("FEC_FAILED0 after COUNT_CLEAR", FEC_FAILED_ADDR, 1);
+      expect_reg("FEC_FAIL_ANY after a count of a cleared FEC_FAILED0", FLAGS_ADDR, FLAG_FEC_FAIL_ANY);
+    endtask
+
     // Run a second test on the link that the first one left
     task run_next(string name);
       test = name;
@@ -2595,6 +3051,7 @@ package jrx_tb_pkg;
       case (name)
         "fec_detect":        test_fec_detect();
         "fec_detect_change": test_fec_detect_change();
+        "fec_fail_any":      test_fec_fail_any();
         default:             fail($sformatf("no test named %s to follow", name));
       endcase
     endtask
@@ -2617,6 +3074,8 @@ package jrx_tb_pkg;
         "random":     test_random();
         "fec_detect":        test_fec_detect();
         "fec_detect_change": test_fec_detect_change();
+        "fec_fail_any":      test_fec_fail_any();
+        "fec_fail_any_saturate": test_fec_fail_any_saturate();
         default:      fail($sformatf("no test named %s", test));
       endcase
       if ($value$plusargs("then=%s", next))
