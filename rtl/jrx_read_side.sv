// Lane read side

module jrx_read_side #(
  parameter bit ODD_LANE = 1'b0,
  // One correction record for each 32 words of the buffer, 2 or 4
  parameter int RECORDS  = 2,
  localparam int ADDRESS_WIDTH = $clog2(RECORDS) + 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     released,
  input  logic                     fec_detect,
  input  logic                     start_half,
  input  logic [RECORDS-1:0]       corr_valid,
  input  logic [5*RECORDS-1:0]     corr_word,
  input  logic [6*RECORDS-1:0]     corr_bit,
  input  logic [9*RECORDS-1:0]     corr_pattern,
  output logic                     ram_read,
  output logic [ADDRESS_WIDTH-1:0] ram_address,
  input  logic [63:0]              ram_data,
  output logic [15:0]              share_first,
  output logic [15:0]              share_second,
  output logic                     share_valid
);

  localparam logic [2:0] SECOND_READ = ODD_LANE ? 3'd3 : 3'd2;

  // First share sample: word samples 0 to 3, or sample 3 of the word before
  localparam logic [4:0] FIRST_S0   = 5'b00001;
  localparam logic [4:0] FIRST_S1   = 5'b00010;
  localparam logic [4:0] FIRST_S2   = 5'b00100;
  localparam logic [4:0] FIRST_S3   = 5'b01000;
  localparam logic [4:0] FIRST_LAST = 5'b10000;

  // Second share sample, none where the lane gives one sample
  localparam logic [3:0] SECOND_S0   = 4'b0001;
  localparam logic [3:0] SECOND_S1   = 4'b0010;
  localparam logic [3:0] SECOND_S2   = 4'b0100;
  localparam logic [3:0] SECOND_S3   = 4'b1000;
  localparam logic [3:0] SECOND_NONE = 4'b0000;

  logic         slot;
  logic         running;
  logic [2:0]   phase;
  logic [2:0]   next_phase;
  logic         next_slot;
  logic [RECORDS-1:0]       record_valid;
  logic [ADDRESS_WIDTH-6:0] part;
  logic [ADDRESS_WIDTH-1:0] rest_address;
  logic         record_held;
  logic [4:0]   burst_word;
  logic [5:0]   burst_bit;
  logic [8:0]   burst_pattern;
  logic [71:0]  pattern_line;
  logic [71:0]  spread;
  logic         head_hit;
  logic         tail_hit;
  logic [63:0]  mask_next;
  logic         mask_clk;
  logic [63:0]  mask;
  logic         loading;
  logic         word_clk;
  logic [63:0]  corrected;
  logic [121:0] line_window;
  logic [63:0]  descrambled;
  logic [57:0]  history;
  logic [63:0]  word;
  logic [15:0]  last_sample;
  logic         run_second;
  logic         share_enable;
  logic [4:0]   first_select;
  logic [3:0]   second_select;
  logic [4:0]   first_select_next;
  logic [3:0]   second_select_next;
  logic [15:0]  first_pick;
  logic [15:0]  second_pick;

  // Schedule the reads
  // While not released the address rests at 63 with a read pending, so the
  // release register alone starts the history read. Word 0 follows in the
  // next cycle, then three reads in every eight cycles.
  assign ram_read     = released & slot;
  assign next_phase   = phase + 3'd1;
  assign next_slot    = ~running | (next_phase == 3'd0) | (next_phase == SECOND_READ) | (next_phase == 3'd5);

  // Rest at word 63 of the half before the start half
  // A buffer of four records has two 64-word halves, and word 0 of the
  // extended multiblock lies in the half that start_half names. With two
  // records the truncation drops start_half.
  assign rest_address = ADDRESS_WIDTH'({~start_half, 6'd63});

  always_ff @(posedge clk) begin
    if (!rst_n || !released) begin
      ram_address <= rest_address;
      slot        <= 1'b1;
      running     <= 1'b0;
      phase       <= 3'd0;
    end else begin
      ram_address <= ram_address + {{(ADDRESS_WIDTH-1){1'b0}}, slot};
      slot        <= next_slot;
      running     <= 1'b1;
      phase       <= running ? next_phase : 3'd0;
    end
  end

  // Synchronize the record flags
  jrx_sync #(
    .WIDTH (RECORDS)
  ) u_record_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (corr_valid),
    .q     (record_valid)
  );

  // Pick the record of the part being read
  // In detect-only mode no record is taken, so no bit is flipped.
  // The record fields cross without synchronizers because the lane holds
  // them while the synchronized flag of their part is 1.
  assign part          = ram_address[ADDRESS_WIDTH-1:5];
  assign record_held   = record_valid[part] & ~fec_detect;
  assign burst_word    = corr_word[5*part +: 5];
  assign burst_bit     = corr_bit[6*part +: 6];
  assign burst_pattern = corr_pattern[9*part +: 9];

  // Spread the pattern over the burst's word and the next, first line bit on top
  always_comb begin
    pattern_line = 72'd0;
    for (int i = 0; i < 9; i++) begin
      pattern_line[71 - i] = burst_pattern[i];
    end
  end

  assign spread = pattern_line >> burst_bit;

  // Take the head in the burst's own word and the tail in the next word
  assign head_hit  = record_held & (burst_word == ram_address[4:0]);
  assign tail_hit  = record_held & (({1'b0, burst_word} + 6'd1) == {1'b0, ram_address[4:0]});
  assign mask_next = ({64{head_hit}} & spread[71:8]) | ({64{tail_hit}} & {spread[7:0], 56'd0});

  // Register the mask with the read
  jrx_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (ram_read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      mask <= 64'd0;
    end else begin
      mask <= mask_next;
    end
  end

  // Correct and descramble the word read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
    end else begin
      loading <= ram_read;
    end
  end

  assign corrected   = ram_data ^ mask;
  assign line_window = {history, corrected};

  always_comb begin
    for (int x = 0; x < 64; x++) begin
      descrambled[x] = line_window[x] ^ line_window[x + 39] ^ line_window[x + 58];
    end
  end

  jrx_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (loading | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      history     <= 58'd0;
      word        <= 64'd0;
      last_sample <= 16'd0;
    end else begin
      history     <= corrected[57:0];
      word        <= descrambled;
      last_sample <= word[15:0];
    end
  end

  // Decode the lane's share of the output cycle after next
  always_comb begin
    case (phase)
      3'd1:    {first_select_next, second_select_next} = ODD_LANE ? {FIRST_S0, SECOND_NONE} : {FIRST_S0, SECOND_S1};
      3'd2:    {first_select_next, second_select_next} = ODD_LANE ? {FIRST_S1, SECOND_S2} : {FIRST_S2, SECOND_NONE};
      3'd3:    {first_select_next, second_select_next} = ODD_LANE ? {FIRST_S3, SECOND_NONE} : {FIRST_LAST, SECOND_S0};
      3'd4:    {first_select_next, second_select_next} = ODD_LANE ? {FIRST_S0, SECOND_S1} : {FIRST_S1, SECOND_NONE};
      3'd5:    {first_select_next, second_select_next} = ODD_LANE ? {FIRST_S2, SECOND_NONE} : {FIRST_S2, SECOND_S3};
      3'd6:    {first_select_next, second_select_next} = ODD_LANE ? {FIRST_LAST, SECOND_S0} : {FIRST_S0, SECOND_NONE};
      3'd7:    {first_select_next, second_select_next} = ODD_LANE ? {FIRST_S1, SECOND_NONE} : {FIRST_S1, SECOND_S2};
      default: {first_select_next, second_select_next} = ODD_LANE ? {FIRST_S2, SECOND_S3} : {FIRST_S3, SECOND_NONE};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !released) begin
      run_second    <= 1'b0;
      share_enable  <= 1'b0;
      first_select  <= 5'd0;
      second_select <= 4'd0;
      share_valid   <= 1'b0;
    end else begin
      run_second    <= running;
      share_enable  <= run_second;
      first_select  <= first_select_next;
      second_select <= second_select_next;
      share_valid   <= share_enable;
    end
  end

  // Select and register the share
  assign first_pick = ({16{first_select[0]}} & word[63:48])
                    | ({16{first_select[1]}} & word[47:32])
                    | ({16{first_select[2]}} & word[31:16])
                    | ({16{first_select[3]}} & word[15:0])
                    | ({16{first_select[4]}} & last_sample);

  assign second_pick = ({16{second_select[0]}} & word[63:48])
                     | ({16{second_select[1]}} & word[47:32])
                     | ({16{second_select[2]}} & word[31:16])
                     | ({16{second_select[3]}} & word[15:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      share_first  <= 16'd0;
      share_second <= 16'd0;
    end else begin
      share_first  <= first_pick;
      share_second <= second_pick;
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

  // Check the read schedule
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    released && !running |-> ram_read && ram_address == ADDRESS_WIDTH'({~$past(start_half), 6'd63}));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    released && running && !$past(running) |-> ram_read && ram_address == ADDRESS_WIDTH'({$past(start_half, 2), 6'd0}));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    released && running |-> ram_read == (phase == 3'd0 || phase == SECOND_READ || phase == 3'd5));

  // Check that every word a share takes was read at most four cycles before
  // The share leaves the output register two cycles later, so no sample
  // waits more than six cycles after its read address.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    share_enable && ((|first_select[3:0]) || (|second_select)) |-> $past(ram_read, 2) || $past(ram_read, 3) || $past(ram_read, 4));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    share_enable && first_select[4] |-> ($past(ram_read, 2) && $past(ram_read, 3)) || ($past(ram_read, 2) && $past(ram_read, 4)) || ($past(ram_read, 3) && $past(ram_read, 4)));

endmodule
