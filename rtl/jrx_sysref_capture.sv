// SYSREF capture

module jrx_sysref_capture (
  input  logic clk,
  input  logic rst_n,
  input  logic sysref,
  input  logic cfg_sysref_edge,
  input  logic released,
  input  logic align,
  output logic sysref_edge
);

  logic rise_sample;
  logic fall_sample;
  logic rise_retimed;
  logic fall_retimed;
  logic rise_previous;
  logic fall_previous;
  logic edge_select;
  logic use_falling;
  logic rise_edge;
  logic fall_edge;

  // Sample the pin on both edges of the clock
  // The capture flops carry no reset gate, because the falling-edge path has
  // only about 20 ps to spare. The stages behind them reset to 1, so that a
  // SYSREF that is high as the reset ends is not taken for an edge.
  always_ff @(posedge clk) begin
    rise_sample <= sysref;
  end

  always_ff @(negedge clk) begin
    fall_sample <= sysref;
  end

  // Retime both samples to the rising edge with one stage each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rise_retimed  <= 1'b1;
      fall_retimed  <= 1'b1;
      rise_previous <= 1'b1;
      fall_previous <= 1'b1;
    end else begin
      rise_retimed  <= rise_sample;
      fall_retimed  <= fall_sample;
      rise_previous <= rise_retimed;
      fall_previous <= fall_retimed;
    end
  end

  // Find a 1 after a 0 in each stream
  assign rise_edge = rise_retimed & ~rise_previous;
  assign fall_edge = fall_retimed & ~fall_previous;

  // Keep the edge choice of the last alignment while released
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_select <= 1'b0;
    end else if (align) begin
      edge_select <= cfg_sysref_edge;
    end
  end

  assign use_falling = released ? edge_select : cfg_sysref_edge;

  // Register the chosen edge
  // A pin edge taken on rising edge R0 shows here after R2, and the counter
  // reads 0 after R3. A falling-edge capture half a cycle after R0 reaches
  // the same R2, so it gives 0 two and a half cycles after its own edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sysref_edge <= 1'b0;
    end else begin
      sysref_edge <= use_falling ? fall_edge : rise_edge;
    end
  end

endmodule
