// Sample de-mapper

module jrx_demapper (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             released,
  input  logic [3:0]       share_valid,
  input  logic [3:0][15:0] share_first,
  input  logic [3:0][15:0] share_second,
  output logic [95:0]      sample_data,
  output logic             sample_valid
);

  logic        odd_cycle;
  logic        next_valid;
  logic        next_odd;
  logic [95:0] even_layout;
  logic [95:0] odd_layout;

  // Track the parity of the output cycle
  // The first valid cycle is even: lanes 0 and 2 give two samples there.
  assign next_valid = released & (&share_valid);
  assign next_odd   = sample_valid & ~odd_cycle;

  // Place the lane shares as I0, Q0, I1, Q1, I2, Q2
  assign even_layout = {share_second[2], share_second[0], share_first[3], share_first[1], share_first[2], share_first[0]};
  assign odd_layout  = {share_second[3], share_second[1], share_first[2], share_first[0], share_first[3], share_first[1]};

  // Register the output, zero while not released
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      odd_cycle    <= 1'b0;
      sample_data  <= 96'd0;
    end else begin
      sample_valid <= next_valid;
      odd_cycle    <= next_odd;
      sample_data  <= next_valid ? (next_odd ? odd_layout : even_layout) : 96'd0;
    end
  end

endmodule
