// Raw word capture

module jrx_capture (
  input  logic        clk,
  input  logic [65:0] lane_data,
  output logic [65:0] raw_word
);

  // Take the pins straight into the flops. They carry no reset, because a
  // reset gate would stand between the pin and the flop.
  always_ff @(posedge clk) begin
    raw_word <= lane_data;
  end

endmodule
