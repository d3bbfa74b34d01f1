// Indialite-JRX top, deep buffer

module jrx_top_deep (
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic [65:0] lane_data0,
  input  logic [65:0] lane_data1,
  input  logic [65:0] lane_data2,
  input  logic [65:0] lane_data3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sysref,
  output logic [95:0] sample_data,
  output logic        sample_valid,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic             core_reset_n;
  logic             cfg_reset_n;

  logic [3:0]       sts_ready;
  logic [3:0]       sts_block_lock;
  logic [3:0]       sts_mb_lock;
  logic [3:0]       sts_emb_toggle;
  logic [3:0]       sts_crc_toggle;
  logic [3:0]       sts_fec_fixed_toggle;
  logic [3:0]       sts_fec_failed_toggle;
  logic [3:0]       ebuf_wen;
  logic [3:0][6:0]  ebuf_waddr;
  logic [3:0][63:0] ebuf_wdata;
  logic [3:0][3:0]  corr_valid;
  logic [3:0][19:0] corr_word;
  logic [3:0][23:0] corr_bit;
  logic [3:0][35:0] corr_pattern;

  logic [3:0]       ram_read;
  logic [3:0][6:0]  ram_address;
  logic [3:0][63:0] ram_data;
  logic [3:0][15:0] share_first;
  logic [3:0][15:0] share_second;
  logic [3:0]       share_valid;

  logic [3:0]       lane_up;
  logic [3:0]       block_lock;
  logic [3:0]       mb_lock;
  logic [3:0][8:0]  arrival;
  logic [3:0]       arrival_seen;
  logic [3:0]       emb_level;
  logic [3:0][15:0] crc_errors;
  logic [3:0][15:0] fec_corrected;
  logic [3:0][15:0] fec_failed;

  logic [3:0]       lane_enable;
  logic             fec_mode;
  logic             fec_detect;
  logic             sysref_edge_select;
  logic [8:0]       offset;
  logic             resync_request;
  logic             count_clear_request;
  logic [5:0]       flag_clear_request;

  logic             sysref_edge;
  logic [8:0]       boundary;
  logic             align;
  logic             aligned;
  logic             armed;
  logic             released;
  logic             count_clear;
  logic             sysref_phase_flag;
  logic             window_flag;
  logic [3:0]       lane_drop_flag;

  // Synchronize the resets
  jrx_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  jrx_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_reset_n)
  );

  // Tie off the top's own chains, which are stitched in the layout
  assign scan_out[3:0] = 4'd0;

  // Lane 0 column
  jrx_lane_deep u_lane0 (
    .lane_clk              (lane_clk0),
    .lane_rst_n            (lane_rst_n0),
    .lane_data             (lane_data0),
    .cfg_enable            (lane_enable[0]),
    .cfg_fec_mode          (fec_mode),
    .sts_ready             (sts_ready[0]),
    .sts_block_lock        (sts_block_lock[0]),
    .sts_mb_lock           (sts_mb_lock[0]),
    .sts_emb_toggle        (sts_emb_toggle[0]),
    .sts_crc_toggle        (sts_crc_toggle[0]),
    .sts_fec_fixed_toggle  (sts_fec_fixed_toggle[0]),
    .sts_fec_failed_toggle (sts_fec_failed_toggle[0]),
    .ebuf_wen              (ebuf_wen[0]),
    .ebuf_waddr            (ebuf_waddr[0]),
    .ebuf_wdata            (ebuf_wdata[0]),
    .corr_valid            (corr_valid[0]),
    .corr_word             (corr_word[0]),
    .corr_bit              (corr_bit[0]),
    .corr_pattern          (corr_pattern[0]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[7:4]),
    .scan_out              (scan_out[7:4])
  );

  jrx_ebuf_ram_deep u_ebuf0 (
    .wclk        (lane_clk0),
    .wen         (ebuf_wen[0]),
    .waddr       (ebuf_waddr[0]),
    .wdata       (ebuf_wdata[0]),
    .rclk        (core_clk),
    .ren         (ram_read[0]),
    .raddr       (ram_address[0]),
    .rdata       (ram_data[0]),
    .test_enable (scan_en)
  );

  jrx_read_side #(
    .ODD_LANE (1'b0),
    .RECORDS  (4)
  ) u_read0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .released     (released),
    .fec_detect   (fec_detect),
    .start_half   (emb_level[0]),
    .corr_valid   (corr_valid[0]),
    .corr_word    (corr_word[0]),
    .corr_bit     (corr_bit[0]),
    .corr_pattern (corr_pattern[0]),
    .ram_read     (ram_read[0]),
    .ram_address  (ram_address[0]),
    .ram_data     (ram_data[0]),
    .share_first  (share_first[0]),
    .share_second (share_second[0]),
    .share_valid  (share_valid[0])
  );

  jrx_lane_monitor u_monitor0 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .sts_ready             (sts_ready[0]),
    .sts_block_lock        (sts_block_lock[0]),
    .sts_mb_lock           (sts_mb_lock[0]),
    .sts_emb_toggle        (sts_emb_toggle[0]),
    .sts_crc_toggle        (sts_crc_toggle[0]),
    .sts_fec_fixed_toggle  (sts_fec_fixed_toggle[0]),
    .sts_fec_failed_toggle (sts_fec_failed_toggle[0]),
    .write_address_lsb     (ebuf_waddr[0][0]),
    .boundary              (boundary),
    .count_clear           (count_clear),
    .lane_up               (lane_up[0]),
    .block_lock            (block_lock[0]),
    .mb_lock               (mb_lock[0]),
    .arrival               (arrival[0]),
    .arrival_seen          (arrival_seen[0]),
    .emb_level             (emb_level[0]),
    .crc_errors            (crc_errors[0]),
    .fec_corrected         (fec_corrected[0]),
    .fec_failed            (fec_failed[0])
  );

  // Lane 1 column
  jrx_lane_deep u_lane1 (
    .lane_clk              (lane_clk1),
    .lane_rst_n            (lane_rst_n1),
    .lane_data             (lane_data1),
    .cfg_enable            (lane_enable[1]),
    .cfg_fec_mode          (fec_mode),
    .sts_ready             (sts_ready[1]),
    .sts_block_lock        (sts_block_lock[1]),
    .sts_mb_lock           (sts_mb_lock[1]),
    .sts_emb_toggle        (sts_emb_toggle[1]),
    .sts_crc_toggle        (sts_crc_toggle[1]),
    .sts_fec_fixed_toggle  (sts_fec_fixed_toggle[1]),
    .sts_fec_failed_toggle (sts_fec_failed_toggle[1]),
    .ebuf_wen              (ebuf_wen[1]),
    .ebuf_waddr            (ebuf_waddr[1]),
    .ebuf_wdata            (ebuf_wdata[1]),
    .corr_valid            (corr_valid[1]),
    .corr_word             (corr_word[1]),
    .corr_bit              (corr_bit[1]),
    .corr_pattern          (corr_pattern[1]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[11:8]),
    .scan_out              (scan_out[11:8])
  );

  jrx_ebuf_ram_deep u_ebuf1 (
    .wclk        (lane_clk1),
    .wen         (ebuf_wen[1]),
    .waddr       (ebuf_waddr[1]),
    .wdata       (ebuf_wdata[1]),
    .rclk        (core_clk),
    .ren         (ram_read[1]),
    .raddr       (ram_address[1]),
    .rdata       (ram_data[1]),
    .test_enable (scan_en)
  );

  jrx_read_side #(
    .ODD_LANE (1'b1),
    .RECORDS  (4)
  ) u_read1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .released     (released),
    .fec_detect   (fec_detect),
    .start_half   (emb_level[1]),
    .corr_valid   (corr_valid[1]),
    .corr_word    (corr_word[1]),
    .corr_bit     (corr_bit[1]),
    .corr_pattern (corr_pattern[1]),
    .ram_read     (ram_read[1]),
    .ram_address  (ram_address[1]),
    .ram_data     (ram_data[1]),
    .share_first  (share_first[1]),
    .share_second (share_second[1]),
    .share_valid  (share_valid[1])
  );

  jrx_lane_monitor u_monitor1 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .sts_ready             (sts_ready[1]),
    .sts_block_lock        (sts_block_lock[1]),
    .sts_mb_lock           (sts_mb_lock[1]),
    .sts_emb_toggle        (sts_emb_toggle[1]),
    .sts_crc_toggle        (sts_crc_toggle[1]),
    .sts_fec_fixed_toggle  (sts_fec_fixed_toggle[1]),
    .sts_fec_failed_toggle (sts_fec_failed_toggle[1]),
    .write_address_lsb     (ebuf_waddr[1][0]),
    .boundary              (boundary),
    .count_clear           (count_clear),
    .lane_up               (lane_up[1]),
    .block_lock            (block_lock[1]),
    .mb_lock               (mb_lock[1]),
    .arrival               (arrival[1]),
    .arrival_seen          (arrival_seen[1]),
    .emb_level             (emb_level[1]),
    .crc_errors            (crc_errors[1]),
    .fec_corrected         (fec_corrected[1]),
    .fec_failed            (fec_failed[1])
  );

  // Lane 2 column
  jrx_lane_deep u_lane2 (
    .lane_clk              (lane_clk2),
    .lane_rst_n            (lane_rst_n2),
    .lane_data             (lane_data2),
    .cfg_enable            (lane_enable[2]),
    .cfg_fec_mode          (fec_mode),
    .sts_ready             (sts_ready[2]),
    .sts_block_lock        (sts_block_lock[2]),
    .sts_mb_lock           (sts_mb_lock[2]),
    .sts_emb_toggle        (sts_emb_toggle[2]),
    .sts_crc_toggle        (sts_crc_toggle[2]),
    .sts_fec_fixed_toggle  (sts_fec_fixed_toggle[2]),
    .sts_fec_failed_toggle (sts_fec_failed_toggle[2]),
    .ebuf_wen              (ebuf_wen[2]),
    .ebuf_waddr            (ebuf_waddr[2]),
    .ebuf_wdata            (ebuf_wdata[2]),
    .corr_valid            (corr_valid[2]),
    .corr_word             (corr_word[2]),
    .corr_bit              (corr_bit[2]),
    .corr_pattern          (corr_pattern[2]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[15:12]),
    .scan_out              (scan_out[15:12])
  );

  jrx_ebuf_ram_deep u_ebuf2 (
    .wclk        (lane_clk2),
    .wen         (ebuf_wen[2]),
    .waddr       (ebuf_waddr[2]),
    .wdata       (ebuf_wdata[2]),
    .rclk        (core_clk),
    .ren         (ram_read[2]),
    .raddr       (ram_address[2]),
    .rdata       (ram_data[2]),
    .test_enable (scan_en)
  );

  jrx_read_side #(
    .ODD_LANE (1'b0),
    .RECORDS  (4)
  ) u_read2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .released     (released),
    .fec_detect   (fec_detect),
    .start_half   (emb_level[2]),
    .corr_valid   (corr_valid[2]),
    .corr_word    (corr_word[2]),
    .corr_bit     (corr_bit[2]),
    .corr_pattern (corr_pattern[2]),
    .ram_read     (ram_read[2]),
    .ram_address  (ram_address[2]),
    .ram_data     (ram_data[2]),
    .share_first  (share_first[2]),
    .share_second (share_second[2]),
    .share_valid  (share_valid[2])
  );

  jrx_lane_monitor u_monitor2 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .sts_ready             (sts_ready[2]),
    .sts_block_lock        (sts_block_lock[2]),
    .sts_mb_lock           (sts_mb_lock[2]),
    .sts_emb_toggle        (sts_emb_toggle[2]),
    .sts_crc_toggle        (sts_crc_toggle[2]),
    .sts_fec_fixed_toggle  (sts_fec_fixed_toggle[2]),
    .sts_fec_failed_toggle (sts_fec_failed_toggle[2]),
    .write_address_lsb     (ebuf_waddr[2][0]),
    .boundary              (boundary),
    .count_clear           (count_clear),
    .lane_up               (lane_up[2]),
    .block_lock            (block_lock[2]),
    .mb_lock               (mb_lock[2]),
    .arrival               (arrival[2]),
    .arrival_seen          (arrival_seen[2]),
    .emb_level             (emb_level[2]),
    .crc_errors            (crc_errors[2]),
    .fec_corrected         (fec_corrected[2]),
    .fec_failed            (fec_failed[2])
  );

  // Lane 3 column
  jrx_lane_deep u_lane3 (
    .lane_clk              (lane_clk3),
    .lane_rst_n            (lane_rst_n3),
    .lane_data             (lane_data3),
    .cfg_enable            (lane_enable[3]),
    .cfg_fec_mode          (fec_mode),
    .sts_ready             (sts_ready[3]),
    .sts_block_lock        (sts_block_lock[3]),
    .sts_mb_lock           (sts_mb_lock[3]),
    .sts_emb_toggle        (sts_emb_toggle[3]),
    .sts_crc_toggle        (sts_crc_toggle[3]),
    .sts_fec_fixed_toggle  (sts_fec_fixed_toggle[3]),
    .sts_fec_failed_toggle (sts_fec_failed_toggle[3]),
    .ebuf_wen              (ebuf_wen[3]),
    .ebuf_waddr            (ebuf_waddr[3]),
    .ebuf_wdata            (ebuf_wdata[3]),
    .corr_valid            (corr_valid[3]),
    .corr_word             (corr_word[3]),
    .corr_bit              (corr_bit[3]),
    .corr_pattern          (corr_pattern[3]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[19:16]),
    .scan_out              (scan_out[19:16])
  );

  jrx_ebuf_ram_deep u_ebuf3 (
    .wclk        (lane_clk3),
    .wen         (ebuf_wen[3]),
    .waddr       (ebuf_waddr[3]),
    .wdata       (ebuf_wdata[3]),
    .rclk        (core_clk),
    .ren         (ram_read[3]),
    .raddr       (ram_address[3]),
    .rdata       (ram_data[3]),
    .test_enable (scan_en)
  );

  jrx_read_side #(
    .ODD_LANE (1'b1),
    .RECORDS  (4)
  ) u_read3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .released     (released),
    .fec_detect   (fec_detect),
    .start_half   (emb_level[3]),
    .corr_valid   (corr_valid[3]),
    .corr_word    (corr_word[3]),
    .corr_bit     (corr_bit[3]),
    .corr_pattern (corr_pattern[3]),
    .ram_read     (ram_read[3]),
    .ram_address  (ram_address[3]),
    .ram_data     (ram_data[3]),
    .share_first  (share_first[3]),
    .share_second (share_second[3]),
    .share_valid  (share_valid[3])
  );

  jrx_lane_monitor u_monitor3 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .sts_ready             (sts_ready[3]),
    .sts_block_lock        (sts_block_lock[3]),
    .sts_mb_lock           (sts_mb_lock[3]),
    .sts_emb_toggle        (sts_emb_toggle[3]),
    .sts_crc_toggle        (sts_crc_toggle[3]),
    .sts_fec_fixed_toggle  (sts_fec_fixed_toggle[3]),
    .sts_fec_failed_toggle (sts_fec_failed_toggle[3]),
    .write_address_lsb     (ebuf_waddr[3][0]),
    .boundary              (boundary),
    .count_clear           (count_clear),
    .lane_up               (lane_up[3]),
    .block_lock            (block_lock[3]),
    .mb_lock               (mb_lock[3]),
    .arrival               (arrival[3]),
    .arrival_seen          (arrival_seen[3]),
    .emb_level             (emb_level[3]),
    .crc_errors            (crc_errors[3]),
    .fec_corrected         (fec_corrected[3]),
    .fec_failed            (fec_failed[3])
  );

  // East column
  jrx_sysref_capture u_sysref (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .sysref          (sysref),
    .cfg_sysref_edge (sysref_edge_select),
    .released        (released),
    .align           (align),
    .sysref_edge     (sysref_edge)
  );

  jrx_link_control #(
    .FEC_WINDOW_HIGH (9'd333),
    .CRC_WINDOW_HIGH (9'd258)
  ) u_control (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .sysref_edge         (sysref_edge),
    .cfg_lane_enable     (lane_enable),
    .cfg_fec_mode        (fec_mode),
    .cfg_offset          (offset),
    .resync_request      (resync_request),
    .count_clear_request (count_clear_request),
    .flag_clear_request  (flag_clear_request),
    .lane_up             (lane_up),
    .arrival             (arrival),
    .boundary            (boundary),
    .align               (align),
    .aligned             (aligned),
    .armed               (armed),
    .released            (released),
    .count_clear         (count_clear),
    .sysref_phase_flag   (sysref_phase_flag),
    .window_flag         (window_flag),
    .lane_drop_flag      (lane_drop_flag)
  );

  jrx_demapper u_demapper (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .released     (released),
    .share_valid  (share_valid),
    .share_first  (share_first),
    .share_second (share_second),
    .sample_data  (sample_data),
    .sample_valid (sample_valid)
  );

  jrx_axi_regs u_regs (
    .clk                 (cfg_clk),
    .rst_n               (cfg_reset_n),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .lane_enable         (lane_enable),
    .fec_mode            (fec_mode),
    .fec_detect          (fec_detect),
    .sysref_edge         (sysref_edge_select),
    .offset              (offset),
    .resync_request      (resync_request),
    .count_clear_request (count_clear_request),
    .flag_clear_request  (flag_clear_request),
    .lane_up             (lane_up),
    .block_lock          (block_lock),
    .mb_lock             (mb_lock),
    .aligned             (aligned),
    .armed               (armed),
    .released            (sample_valid),
    .sysref_phase_flag   (sysref_phase_flag),
    .window_flag         (window_flag),
    .lane_drop_flag      (lane_drop_flag),
    .boundary            (boundary),
    .arrival             (arrival),
    .arrival_seen        (arrival_seen),
    .crc_errors          (crc_errors),
    .fec_corrected       (fec_corrected),
    .fec_failed          (fec_failed)
  );

  // Hold the checks off until the core reset has acted
  // A two-state flag starts at 0 even when a simulation fills every other
  // register at random. Synthesis removes it, since only the checks read it.
  bit core_reset_seen;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  // Check the release against the four buffers
  // The release register's first cycle presents the history read of
  // address 63 of the half before each lane's latest start to every SRAM,
  // word 0 follows in the next cycle at 0 of the start's half, and its
  // first samples leave the output register four cycles after that. Both
  // addresses take the emb level of the cycle before the release.
  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !core_reset_seen)
    $rose(released) |-> (&ram_read) && ram_address == {{~$past(emb_level[3]), 6'd63}, {~$past(emb_level[2]), 6'd63},
                                                        {~$past(emb_level[1]), 6'd63}, {~$past(emb_level[0]), 6'd63}});

  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !core_reset_seen)
    $rose(released) |=> !released || ((&ram_read) && ram_address == {{$past(emb_level[3], 2), 6'd0}, {$past(emb_level[2], 2), 6'd0},
                                                                    {$past(emb_level[1], 2), 6'd0}, {$past(emb_level[0], 2), 6'd0}}));

  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !core_reset_seen)
    (|ram_read) |-> released);

  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !core_reset_seen)
    $rose(sample_valid) |-> $past(released, 5) && !$past(released, 6));

  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !core_reset_seen)
    $past(released, 5) && !$past(released, 6) && $past(released, 4) && $past(released, 3) && $past(released, 2) && $past(released, 1) |-> sample_valid);

  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !core_reset_seen)
    sample_valid |-> $past(released));

  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !core_reset_seen)
    share_valid == {4{share_valid[0]}});

endmodule
