// Clock gate

module jrx_clock_gate #(
  parameter bit MACRO_PIN = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // A macro's clock pin takes the strongest gate, which drives it as fast
  // as the tree's leaf buffers would
  if (MACRO_PIN) begin : g_macro
    ICGx8DC_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_register
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
