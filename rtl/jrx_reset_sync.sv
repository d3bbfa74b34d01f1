// Reset synchronizer

module jrx_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Hand the reset to the pin in test mode, so that scan controls it
  // The select is built from fixed cells. A plain conditional lets synthesis
  // add a consensus term that passes the raw reset in functional mode too.
  INVx1_ASAP7_75t_R u_mode_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_out_n)
  );

endmodule
