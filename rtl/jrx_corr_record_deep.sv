// Burst correction records, one a buffer quarter

module jrx_corr_record_deep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        writing,
  input  logic [3:0]  record_clear,
  input  logic [1:0]  block_slot,
  input  logic        syn_valid,
  input  logic        syn_half,
  input  logic        rec_valid,
  input  logic        rec_half,
  input  logic [4:0]  rec_word,
  input  logic [5:0]  rec_bit,
  input  logic [8:0]  rec_pattern,
  output logic [3:0]  corr_valid,
  output logic [19:0] corr_word,
  output logic [23:0] corr_bit,
  output logic [35:0] corr_pattern
);

  logic [1:0] decode_slot;
  logic [1:0] syndrome_slot;
  logic [1:0] rec_slot;
  logic [3:0] load;

  // Carry the upper slot bit of each multiblock with its syndrome
  // The lower bit is the multiblock's half, which the syndrome carries
  // already. The syndrome of multiblock n is registered during n + 1,
  // before n + 2 reaches the counters, and its record comes before the
  // syndrome of n + 2, so each table entry is read before it is replaced.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_slot   <= '0;
      syndrome_slot <= '0;
    end else begin
      decode_slot[block_slot[0]] <= block_slot[1];
      if (syn_valid) begin
        syndrome_slot[syn_half] <= decode_slot[syn_half];
      end
    end
  end

  assign rec_slot = {syndrome_slot[rec_half], rec_half};

  // Take records only while the buffer is written. A record from before
  // the first write belongs to a multiblock that is never read.
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      load[quarter] = rec_valid && writing && rec_slot == 2'(quarter);
    end
  end

  // Load the fields with the valid bit. The reader uses them two core edges
  // after its synchronizer first sees the valid bit, so they have settled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_valid   <= '0;
      corr_word    <= '0;
      corr_bit     <= '0;
      corr_pattern <= '0;
    end else begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (load[quarter]) begin
          corr_valid[quarter]          <= 1'b1;
          corr_word[5*quarter +: 5]    <= rec_word;
          corr_bit[6*quarter +: 6]     <= rec_bit;
          corr_pattern[9*quarter +: 9] <= rec_pattern;
        end else if (record_clear[quarter]) begin
          corr_valid[quarter] <= 1'b0;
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
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(load[2] && corr_valid[2]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(load[3] && corr_valid[3]));

endmodule
