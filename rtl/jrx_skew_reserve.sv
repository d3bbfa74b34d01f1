// Skew reserve

module jrx_skew_reserve #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        enable,
  input  logic        test_enable,
  input  logic [63:0] data_in,
  output logic [63:0] data_out
);

  logic                   gated_clk;
  logic [DEPTH-1:0][63:0] stage;

  // Stop the clock in CRC-12 mode and while the lane is disabled
  jrx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Delay each word by DEPTH blocks. There is no reset, because the stages
  // flush within DEPTH cycles of the enable and alignment takes far longer.
  always_ff @(posedge gated_clk) begin
    stage <= {stage[DEPTH-2:0], data_in};
  end

  assign data_out = stage[DEPTH-1];

endmodule
