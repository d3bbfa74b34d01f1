// Lane monitor

module jrx_lane_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sts_ready,
  input  logic        sts_block_lock,
  input  logic        sts_mb_lock,
  input  logic        sts_emb_toggle,
  input  logic        sts_crc_toggle,
  input  logic        sts_fec_fixed_toggle,
  input  logic        sts_fec_failed_toggle,
  input  logic        write_address_lsb,
  input  logic [8:0]  boundary,
  input  logic        count_clear,
  output logic        lane_up,
  output logic        block_lock,
  output logic        mb_lock,
  output logic [8:0]  arrival,
  output logic        arrival_seen,
  output logic        emb_level,
  output logic [15:0] crc_errors,
  output logic [15:0] fec_corrected,
  output logic [15:0] fec_failed
);

  localparam logic [3:0] STALLED = 4'd9;

  logic       ready;
  logic [4:0] toggles;
  logic [4:0] toggles_previous;
  logic [4:0] changed;
  logic       emb_seen;
  logic       crc_seen;
  logic       fixed_seen;
  logic       failed_seen;
  logic       write_seen;
  logic [3:0] stall;
  logic [3:0] events_delayed;
  logic [3:0] events_late;
  logic [8:0] boundary_delayed;
  logic [8:0] boundary_late;
  logic       mb_lock_delayed;
  logic       mb_lock_late;
  logic       lock_held;

  // Synchronize the lane's levels
  jrx_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({sts_ready, sts_block_lock, sts_mb_lock}),
    .q     ({ready, block_lock, mb_lock})
  );

  // Synchronize the toggles and the write address bit
  // These synchronizers and their copies stay out of the core reset and keep
  // tracking the lane during it, so that a core reset alone never shows a
  // toggle change.
  jrx_sync #(
    .WIDTH (5)
  ) u_toggle_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({sts_emb_toggle, sts_crc_toggle, sts_fec_fixed_toggle, sts_fec_failed_toggle, write_address_lsb}),
    .q     (toggles)
  );

  always_ff @(posedge clk) begin
    toggles_previous <= toggles;
  end

  assign changed = toggles ^ toggles_previous;

  assign {emb_seen, crc_seen, fixed_seen, failed_seen, write_seen} = changed;

  // Watch the lane clock through the write address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= STALLED;
    end else if (write_seen) begin
      stall <= 4'd0;
    end else if (stall != STALLED) begin
      stall <= stall + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_up <= 1'b0;
    end else begin
      lane_up <= ready & (stall != STALLED);
    end
  end

  // Hold each event for two cycles
  // A lane reset clears the lane's toggles and its alignment at the same
  // edge, and the two reach this domain up to a cycle apart. An event
  // therefore counts only if the alignment was held on both sides of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_delayed   <= 4'd0;
      events_late      <= 4'd0;
      mb_lock_delayed  <= 1'b0;
      mb_lock_late     <= 1'b0;
    end else begin
      events_delayed   <= {emb_seen, crc_seen, fixed_seen, failed_seen};
      events_late      <= events_delayed;
      mb_lock_delayed  <= mb_lock;
      mb_lock_late     <= mb_lock_delayed;
    end
  end

  always_ff @(posedge clk) begin
    boundary_delayed <= boundary;
    boundary_late    <= boundary_delayed;
  end

  assign lock_held = mb_lock & mb_lock_delayed & mb_lock_late;

  // Latch the boundary count at each extended multiblock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival      <= 9'd0;
      arrival_seen <= 1'b0;
    end else if (events_late[3] && lock_held) begin
      arrival      <= boundary_late;
      arrival_seen <= 1'b1;
    end
  end

  // Show the buffer half of the latest extended multiblock start
  // The synchronized emb toggle equals address bit 6 of the lane's latest
  // word 0, and its synchronizer keeps tracking the lane through a core
  // reset. The half is therefore taken from it directly and not latched
  // with the arrival, which a core reset would clear. The level changes two
  // cycles before the arrival is latched and then holds for an extended
  // multiblock, so a release at any distance of the window finds it settled.
  assign emb_level = toggles[4];

  // Count the lane's events, saturating
  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      crc_errors <= 16'd0;
    end else if (events_late[2] && lock_held && crc_errors != 16'hFFFF) begin
      crc_errors <= crc_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      fec_corrected <= 16'd0;
    end else if (events_late[1] && lock_held && fec_corrected != 16'hFFFF) begin
      fec_corrected <= fec_corrected + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      fec_failed <= 16'd0;
    end else if (events_late[0] && lock_held && fec_failed != 16'hFFFF) begin
      fec_failed <= fec_failed + 16'd1;
    end
  end

endmodule
