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

  // Latch the boundary count at each extended multiblock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival      <= 9'd0;
      arrival_seen <= 1'b0;
    end else if (emb_seen) begin
      arrival      <= boundary;
      arrival_seen <= 1'b1;
    end
  end

  // Count the lane's events, saturating
  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      crc_errors <= 16'd0;
    end else if (crc_seen && crc_errors != 16'hFFFF) begin
      crc_errors <= crc_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      fec_corrected <= 16'd0;
    end else if (fixed_seen && fec_corrected != 16'hFFFF) begin
      fec_corrected <= fec_corrected + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      fec_failed <= 16'd0;
    end else if (failed_seen && fec_failed != 16'hFFFF) begin
      fec_failed <= fec_failed + 16'd1;
    end
  end

endmodule
