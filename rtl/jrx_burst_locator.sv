// Burst locator

module jrx_burst_locator #(
  parameter int BURST_POSITIONS = 132
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        syn_valid,
  input  logic [25:0] syndrome,
  input  logic        syn_half,
  output logic        rec_valid,
  output logic        rec_half,
  output logic [4:0]  rec_word,
  output logic [5:0]  rec_bit,
  output logic [8:0]  rec_pattern,
  output logic        result_valid,
  output logic        result_fixed,
  output logic        result_failed
);

  // The search splits g(x) = (x^17 + 1) p(x), p(x) = x^9 + x^4 + 1. Modulo
  // x^17 + 1 a burst is only a rotation of the syndrome, so its pattern and its
  // start modulo 17 are known before the search begins. Each cycle then tests
  // the few starts of that residue among its BURST_POSITIONS positions, each by
  // one constant product modulo p(x). BURST_POSITIONS must lie between 66 and 132.

  // Search sizes
  localparam int SEARCH_CYCLES  = (2048 + BURST_POSITIONS - 1) / BURST_POSITIONS;
  localparam int LAST_POSITIONS = 2048 - (SEARCH_CYCLES - 1) * BURST_POSITIONS;
  localparam int SLOTS          = (BURST_POSITIONS + 16) / 17;
  localparam int SHORT_STRIDE   = 17 * (BURST_POSITIONS / 17);
  localparam int LONG_STRIDE    = SHORT_STRIDE + 17;
  localparam int PHASE_STEP     = BURST_POSITIONS % 17;

  // Syndrome times x^-2065, taken modulo x^17 + 1 and modulo p(x)
  localparam int CYCLIC_SHIFT = (17 - 2065 % 17) % 17;
  localparam int FIELD_SHIFT  = (511 - 2065 % 511) % 511;

  // x^power modulo p(x)
  function automatic logic [8:0] field_power(input int power);
    logic [8:0] value;
    value = 9'd1;
    for (int step = 0; step < power % 511; step++) begin
      value = {value[7:0], 1'b0} ^ {4'b0, value[8], 3'b0, value[8]};
    end
    return value;
  endfunction

  // Rows of the product of a 9-bit value with x^power modulo p(x)
  function automatic logic [8:0][8:0] field_taps(input int power);
    logic [8:0][8:0] taps;
    logic [8:0]      image;
    for (int column = 0; column < 9; column++) begin
      image = field_power(power + column);
      for (int row = 0; row < 9; row++) begin
        taps[row][column] = image[row];
      end
    end
    return taps;
  endfunction

  // Rows of the syndrome's image modulo p(x)
  function automatic logic [8:0][25:0] syndrome_taps();
    logic [8:0][25:0] taps;
    logic [8:0]       image;
    for (int column = 0; column < 26; column++) begin
      image = field_power(column + FIELD_SHIFT);
      for (int row = 0; row < 9; row++) begin
        taps[row][column] = image[row];
      end
    end
    return taps;
  endfunction

  // Phases below a limit of positions
  function automatic logic [16:0] phases_below(input int limit);
    logic [16:0] mask;
    for (int place = 0; place < 17; place++) begin
      mask[place] = place < limit;
    end
    return mask;
  endfunction

  // Multiply modulo p(x) by a constant
  function automatic logic [8:0] field_multiply(input logic [8:0][8:0] taps, input logic [8:0] value);
    logic [8:0] product;
    for (int row = 0; row < 9; row++) begin
      product[row] = ^(taps[row] & value);
    end
    return product;
  endfunction

  localparam logic [8:0][25:0] SYNDROME_TAPS = syndrome_taps();
  localparam logic [8:0][8:0]  SHORT_TAPS    = field_taps(SHORT_STRIDE);
  localparam logic [8:0][8:0]  LONG_TAPS     = field_taps(LONG_STRIDE);
  localparam logic [16:0]      LONG_PHASES   = phases_below(PHASE_STEP);

  // Search state. The pattern keeps its first bit at bit 8, phase marks the
  // start residue modulo 17 of this cycle's first start, position is that
  // start and residue is the syndrome modulo p(x) seen from it.
  logic        decided;
  logic        decided_fixed;
  logic        searching;
  logic [4:0]  remaining;
  logic        half;
  logic [8:0]  pattern;
  logic [16:0] phase;
  logic [8:0]  residue;
  logic [11:0] position;

  // Classify the syndrome
  logic        clean;
  logic        parity_only;

  always_comb begin
    clean = syndrome == '0;
    parity_only = 1'b0;
    for (int low = 0; low <= 17; low++) begin
      parity_only = parity_only | ((syndrome & ~(26'h1FF << low)) == '0);
    end
  end

  // Fold the syndrome onto the cycle of x^17 + 1
  logic [16:0] cyclic;

  always_comb begin
    cyclic = '0;
    for (int index = 0; index < 26; index++) begin
      cyclic[(index + CYCLIC_SHIFT) % 17] = cyclic[(index + CYCLIC_SHIFT) % 17] ^ syndrome[index];
    end
  end

  // Find the rotation that leaves eight zeros above a one
  logic [16:0]      window;
  logic [16:0][8:0] window_pattern;

  always_comb begin
    logic [16:0] rotated;
    for (int shift = 0; shift < 17; shift++) begin
      for (int place = 0; place < 17; place++) begin
        rotated[place] = cyclic[(place + 17 - shift) % 17];
      end
      window[shift] = rotated[8] && rotated[16:9] == '0;
      window_pattern[shift] = rotated[8:0];
    end
  end

  // Reduce the syndrome modulo p(x) and step it through the 17 phases
  logic [8:0]       syndrome_residue;
  logic [16:0][8:0] residue_steps;

  always_comb begin
    logic [8:0] stepped;
    for (int row = 0; row < 9; row++) begin
      syndrome_residue[row] = ^(SYNDROME_TAPS[row] & syndrome);
    end
    stepped = syndrome_residue;
    for (int shift = 0; shift < 17; shift++) begin
      residue_steps[shift] = stepped;
      stepped = {stepped[7:0], 1'b0} ^ {4'b0, stepped[8], 3'b0, stepped[8]};
    end
  end

  // Select the start of the search
  logic [8:0]  load_pattern;
  logic [8:0]  load_residue;
  logic [11:0] load_position;

  always_comb begin
    load_pattern = '0;
    load_residue = '0;
    load_position = '0;
    for (int shift = 0; shift < 17; shift++) begin
      load_pattern = load_pattern | (window[shift] ? window_pattern[shift] : 9'd0);
      load_residue = load_residue | (window[shift] ? residue_steps[shift] : 9'd0);
      load_position = load_position | (window[shift] ? 12'(shift) : 12'd0);
    end
  end

  // Test the starts of this cycle
  logic             last_cycle;
  logic [SLOTS-1:0] slot_hit;
  logic [11:0]      slot_position [SLOTS];

  assign last_cycle = remaining == '0;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam logic [8:0][8:0] TAPS      = field_taps(17 * slot);
    localparam logic [16:0]     OPEN      = phases_below(BURST_POSITIONS - 17 * slot);
    localparam logic [16:0]     LAST_OPEN = phases_below(LAST_POSITIONS - 17 * slot);

    logic in_range;

    assign in_range = |(phase & (last_cycle ? LAST_OPEN : OPEN));
    assign slot_hit[slot] = in_range && field_multiply(TAPS, residue) == pattern;
    assign slot_position[slot] = position + 12'(17 * slot);
  end

  logic        found;
  logic [11:0] found_position;

  always_comb begin
    found = 1'b0;
    found_position = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      found = found | slot_hit[slot];
      found_position = found_position | (slot_hit[slot] ? slot_position[slot] : 12'd0);
    end
    found = found && searching;
  end

  // Step to the next cycle's starts
  logic        long_step;
  logic [16:0] next_phase;
  logic [8:0]  next_residue;
  logic [11:0] next_position;

  always_comb begin
    long_step = |(phase & LONG_PHASES);
    for (int place = 0; place < 17; place++) begin
      next_phase[place] = phase[(place + PHASE_STEP) % 17];
    end
    next_residue = long_step ? field_multiply(LONG_TAPS, residue) : field_multiply(SHORT_TAPS, residue);
    next_position = position + (long_step ? 12'(LONG_STRIDE) : 12'(SHORT_STRIDE));
  end

  // Load a syndrome or advance the search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= 1'b0;
      decided_fixed <= 1'b0;
      searching <= 1'b0;
      remaining <= '0;
      half <= 1'b0;
      pattern <= '0;
      phase <= '0;
      residue <= '0;
      position <= '0;
    end else if (syn_valid) begin
      decided <= clean || parity_only;
      decided_fixed <= parity_only && !clean;
      searching <= !(clean || parity_only);
      remaining <= 5'(SEARCH_CYCLES - 1);
      half <= syn_half;
      pattern <= load_pattern;
      phase <= window;
      residue <= load_residue;
      position <= load_position;
    end else begin
      decided <= 1'b0;
      if (searching) begin
        searching <= !(found || last_cycle);
        remaining <= remaining - 5'd1;
        phase <= next_phase;
        residue <= next_residue;
        position <= next_position;
      end
    end
  end

  // Hold the check off until the reset has acted
  // A two-state flag starts at 0 even when a simulation fills every other
  // register at random. Synthesis removes it, since only the check reads it.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A new syndrome may meet only the last cycle of a search
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && syn_valid) begin
      assert (!searching || found || last_cycle);
    end
  end

  // Report the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_half <= 1'b0;
      rec_word <= '0;
      rec_bit <= '0;
      rec_pattern <= '0;
      result_valid <= 1'b0;
      result_fixed <= 1'b0;
      result_failed <= 1'b0;
    end else begin
      rec_valid <= found;
      if (found) begin
        rec_half <= half;
        rec_word <= found_position[10:6];
        rec_bit <= found_position[5:0];
        for (int index = 0; index < 9; index++) begin
          rec_pattern[index] <= pattern[8 - index];
        end
      end
      result_valid <= decided || found || (searching && last_cycle);
      result_fixed <= (decided && decided_fixed) || found;
      result_failed <= searching && last_cycle && !found;
    end
  end

endmodule
