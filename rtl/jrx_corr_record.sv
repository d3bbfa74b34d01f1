// Burst correction records

module jrx_corr_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        writing,
  input  logic [1:0]  record_clear,
  input  logic        rec_valid,
  input  logic        rec_half,
  input  logic [4:0]  rec_word,
  input  logic [5:0]  rec_bit,
  input  logic [8:0]  rec_pattern,
  output logic [1:0]  corr_valid,
  output logic [9:0]  corr_word,
  output logic [11:0] corr_bit,
  output logic [17:0] corr_pattern
);

  logic [1:0] load;

  // Take records only while the buffer is written. A record from before
  // the first write belongs to a multiblock that is never read.
  assign load[0] = rec_valid && writing && !rec_half;
  assign load[1] = rec_valid && writing && rec_half;

  // Load the fields with the valid bit. The reader uses them two core edges
  // after its synchronizer first sees the valid bit, so they have settled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_valid   <= '0;
      corr_word    <= '0;
      corr_bit     <= '0;
      corr_pattern <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (load[half]) begin
          corr_valid[half]          <= 1'b1;
          corr_word[5*half +: 5]    <= rec_word;
          corr_bit[6*half +: 6]     <= rec_bit;
          corr_pattern[9*half +: 9] <= rec_pattern;
        end else if (record_clear[half]) begin
          corr_valid[half] <= 1'b0;
        end
      end
    end
  end

  // Hold the checks off until the reset has acted
  // A two-state flag starts at 0 even when a simulation fills every other
  // register at random. Synthesis removes it, since only the checks read it.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that a record never lands on one that is still held
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(load[0] && corr_valid[0]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(load[1] && corr_valid[1]));

endmodule
