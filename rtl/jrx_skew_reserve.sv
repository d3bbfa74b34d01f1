// Skew reserve

module jrx_skew_reserve #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        test_enable,
  input  logic [63:0] data_in,
  output logic [63:0] data_out
);

  localparam int BANK_DEPTH = DEPTH / 2;

  logic                        odd_next;
  logic                        even_clk;
  logic                        odd_clk;
  logic [BANK_DEPTH-1:0][63:0] even_stage;
  logic [BANK_DEPTH-1:0][63:0] odd_stage;

  // Alternate the words between two banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_next <= 1'b0;
    end else if (enable) begin
      odd_next <= ~odd_next;
    end
  end

  // Clock each bank on every second word, and neither in CRC-12 mode or
  // while the lane is disabled
  jrx_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (enable & ~odd_next),
    .test_enable (test_enable),
    .gated_clk   (even_clk)
  );

  jrx_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (enable & odd_next),
    .test_enable (test_enable),
    .gated_clk   (odd_clk)
  );

  // Shift each bank. There is no reset, because the stages flush within
  // DEPTH words of the enable and alignment takes far longer.
  always_ff @(posedge even_clk) begin
    even_stage <= {even_stage[BANK_DEPTH-2:0], data_in};
  end

  always_ff @(posedge odd_clk) begin
    odd_stage <= {odd_stage[BANK_DEPTH-2:0], data_in};
  end

  // Take the word written DEPTH words ago from the bank not written last
  assign data_out = odd_next ? odd_stage[BANK_DEPTH-1] : even_stage[BANK_DEPTH-1];

endmodule
