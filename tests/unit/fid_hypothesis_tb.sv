// Hypothesis slot unit testbench

module fid_hypothesis_tb;
  import fid_pkg::*;

  localparam int PATTERN_PAIRS = 16;
  localparam int OFFSETS = 4;
  localparam int SUMS = 4;
  localparam int CYCLES = 12000;
  localparam int FILL_EDGES = 3;
  localparam int MIN_SELECTS = 200;
  localparam int MIN_BIT_SELECTS = 10;

  // power of j for each symbol code, and the real and imaginary parts of j^m
  localparam int POWER [4] = '{0, 1, 3, 2};
  localparam int UNIT_RE [4] = '{1, 0, -1, 0};
  localparam int UNIT_IM [4] = '{0, 1, 0, -1};

  typedef logic [PAIRS-1:0][3:0][PAIR_SUM_WIDTH-1:0] sums_t;
  typedef logic [3:0][CORR_WIDTH-1:0] corr_t;

  logic clk = 1'b0;
  logic active = 1'b0;
  logic slot_clk;
  sums_t sum_i = '0;
  sums_t sum_q = '0;
  logic [63:0] pattern = '0;
  corr_t corr_i;
  corr_t corr_q;

  fid_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (1'b0),
    .gated_clk (slot_clk)
  );

  fid_hypothesis dut (
    .clk     (slot_clk),
    .active  (active),
    .sum_i   (sum_i),
    .sum_q   (sum_q),
    .pattern (pattern),
    .corr_i  (corr_i),
    .corr_q  (corr_q)
  );

  always #1 clk = ~clk;

  // Draw from a fixed sequence, so that both simulators see the same inputs
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [PAIR_SUM_WIDTH-1:0] random_sum(bit extreme);
    logic [31:0] value;
    value = next_random();
    if (!extreme) return value[PAIR_SUM_WIDTH-1:0];
    case (value[1:0])
      2'd0: return {1'b1, {(PAIR_SUM_WIDTH-1){1'b0}}};
      2'd1: return {1'b0, {(PAIR_SUM_WIDTH-1){1'b1}}};
      2'd2: return '1;
      default: return '0;
    endcase
  endfunction

  function automatic int symbol_power(logic [63:0] symbols, int k);
    return POWER[symbols[2*k +: 2]];
  endfunction

  function automatic int pair_difference(logic [63:0] symbols, int m);
    return (symbol_power(symbols, 2*m+1) - symbol_power(symbols, 2*m) + 4) % 4;
  endfunction

  // Correlate a pattern with the pair sums. Pair m adds S[o+2m][(b-a) mod 4]
  // times conj(j^a), where a and b are the powers of symbols 2m and 2m+1.
  task automatic reference(input logic [63:0] symbols, input sums_t in_i, input sums_t in_q,
                           output corr_t out_i, output corr_t out_q);
    int total_i;
    int total_q;
    int a;
    int d;
    int x;
    int y;
    int turn_re;
    int turn_im;
    for (int o = 0; o < OFFSETS; o++) begin
      total_i = 0;
      total_q = 0;
      for (int m = 0; m < PATTERN_PAIRS; m++) begin
        a = symbol_power(symbols, 2*m);
        d = pair_difference(symbols, m);
        x = int'(signed'(in_i[o+2*m][d]));
        y = int'(signed'(in_q[o+2*m][d]));
        turn_re = UNIT_RE[a];
        turn_im = -UNIT_IM[a];
        total_i += x * turn_re - y * turn_im;
        total_q += x * turn_im + y * turn_re;
      end
      out_i[o] = CORR_WIDTH'(total_i);
      out_q[o] = CORR_WIDTH'(total_q);
    end
  endtask

  // selection and toggle counts
  int pair_selects [PATTERN_PAIRS][SUMS];
  int bit_selects [OFFSETS][PATTERN_PAIRS][SUMS][2][PAIR_SUM_WIDTH][2];
  sums_t rose_i = '0;
  sums_t fell_i = '0;
  sums_t rose_q = '0;
  sums_t fell_q = '0;

  task automatic count_selects(input logic [63:0] symbols, input sums_t in_i, input sums_t in_q);
    int d;
    for (int m = 0; m < PATTERN_PAIRS; m++) begin
      d = pair_difference(symbols, m);
      pair_selects[m][d]++;
      for (int o = 0; o < OFFSETS; o++) begin
        for (int b = 0; b < PAIR_SUM_WIDTH; b++) begin
          bit_selects[o][m][d][0][b][in_i[o+2*m][d][b]]++;
          bit_selects[o][m][d][1][b][in_q[o+2*m][d][b]]++;
        end
      end
    end
  endtask

  // Keep the patterns of the last two open edges and the sums of the last one
  logic [63:0] pattern_taken [2];
  sums_t sum_i_taken;
  sums_t sum_q_taken;
  corr_t expected_i;
  corr_t expected_q;
  int open_edges = 0;
  int results = 0;
  int held_checks = 0;
  int mismatches = 0;
  int active_runs = 0;
  int idle_runs = 0;
  int pattern_holds = 0;

  task automatic compare(int cycle, bit fresh);
    string idle_note;
    if (fresh) idle_note = "";
    else idle_note = " while idle";
    for (int o = 0; o < OFFSETS; o++) begin
      if (corr_i[o] !== expected_i[o] || corr_q[o] !== expected_q[o]) begin
        mismatches++;
        if (mismatches <= 10)
          $display("  cycle %0d, open edge %0d, offset %0d%s: corr (%0d, %0d), expected (%0d, %0d)", cycle,
                   open_edges, o, idle_note, signed'(corr_i[o]), signed'(corr_q[o]),
                   signed'(expected_i[o]), signed'(expected_q[o]));
      end
    end
  endtask

  initial begin
    string suffix;
    int run_left;
    int short_selects;
    int short_bits;
    int untoggled;
    int fewest;
    bit extreme;
    logic [31:0] draw;

    if (!$value$plusargs("suffix=%s", suffix)) suffix = "";
    foreach (pair_selects[m, d]) pair_selects[m][d] = 0;
    foreach (bit_selects[o, m, d, c, b, v]) bit_selects[o][m][d][c][b][v] = 0;

    run_left = 4;
    repeat (2) @(negedge clk);
    $display("[hypothesis] %0d cycles of random sums and patterns, active in runs", CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Switch between active and idle runs of 1 to 12 cycles, and now and then of 40
      if (run_left == 0) begin
        active = !active;
        draw = next_random();
        run_left = draw[4:0] == 0 ? 40 : 1 + int'(draw[15:8] % 12);
        if (active) active_runs++;
        else idle_runs++;
      end
      run_left--;

      // Draw new sums every cycle, from the extreme values on one cycle in eight, and a
      // new pattern on three cycles in four
      draw = next_random();
      extreme = draw[2:0] == 0;
      if (draw[5:4] != 0) pattern = {next_random(), next_random()};
      else pattern_holds++;
      for (int i = 0; i < PAIRS; i++) begin
        for (int d = 0; d < SUMS; d++) begin
          sum_i[i][d] = random_sum(extreme);
          sum_q[i][d] = random_sum(extreme);
        end
      end

      // The gate passes this edge when active is high
      @(posedge clk);
      if (active) begin
        open_edges++;

        // The result of open edge j pairs the pattern taken at edge j-2 with the sums
        // taken at edge j-1, because the pattern's indices are registered one stage ahead.
        if (open_edges >= FILL_EDGES) begin
          reference(pattern_taken[0], sum_i_taken, sum_q_taken, expected_i, expected_q);
          count_selects(pattern_taken[0], sum_i_taken, sum_q_taken);
        end
        if (open_edges >= 2) begin
          rose_i |= ~sum_i_taken & sum_i;
          fell_i |= sum_i_taken & ~sum_i;
          rose_q |= ~sum_q_taken & sum_q;
          fell_q |= sum_q_taken & ~sum_q;
        end
        pattern_taken[0] = pattern_taken[1];
        pattern_taken[1] = pattern;
        sum_i_taken = sum_i;
        sum_q_taken = sum_q;
      end

      // Check a new result after an open edge, and the held one after a closed edge
      @(negedge clk);
      if (open_edges >= FILL_EDGES) begin
        compare(cycle, active);
        if (active) results++;
        else held_checks++;
      end

      if ((cycle + 1) % 3000 == 0)
        $display("[hypothesis] cycle %0d: %0d results, %0d held checks, %0d mismatches", cycle + 1, results,
                 held_checks, mismatches);
    end
    $display("[hypothesis] %0d active runs, %0d idle runs, %0d open edges, pattern held on %0d cycles",
             active_runs, idle_runs, open_edges, pattern_holds);

    // Require every pair to use every sum, and every selected bit at both values
    short_selects = 0;
    short_bits = 0;
    fewest = results;
    foreach (pair_selects[m, d]) begin
      if (pair_selects[m][d] < fewest) fewest = pair_selects[m][d];
      if (pair_selects[m][d] < MIN_SELECTS) begin
        short_selects++;
        if (short_selects <= 5) $display("  pair %0d took sum %0d on only %0d results", m, d, pair_selects[m][d]);
      end
    end
    foreach (bit_selects[o, m, d, c, b, v]) begin
      if (bit_selects[o][m][d][c][b][v] < MIN_BIT_SELECTS) begin
        short_bits++;
        if (short_bits <= 5)
          $display("  offset %0d, pair %0d, sum %0d: bit %0d of %s was %0d on only %0d results", o, m, d, b,
                   c == 0 ? "I" : "Q", v, bit_selects[o][m][d][c][b][v]);
      end
    end
    untoggled = $countones(~(rose_i & fell_i)) + $countones(~(rose_q & fell_q));
    $display("[hypothesis] fewest results per pair and sum: %0d", fewest);

    if (results > 0 && mismatches == 0)
      $display("PASS fid_hypothesis_corr%s: %0d results and %0d held outputs bit-exact", suffix, results,
               held_checks);
    else
      $display("FAIL fid_hypothesis_corr%s: %0d mismatches in %0d results and %0d held outputs", suffix,
               mismatches, results, held_checks);
    if (results > 0 && short_selects == 0 && short_bits == 0 && untoggled == 0)
      $display("PASS fid_hypothesis_selects%s: every offset, pair and sum taken with each bit at 0 and 1",
               suffix);
    else
      $display("FAIL fid_hypothesis_selects%s: %0d pair and sum counts under %0d, %0d bit counts under %0d, %0d bits not toggled both ways",
               suffix, short_selects, MIN_SELECTS, short_bits, MIN_BIT_SELECTS, untoggled);
    $finish;
  end

endmodule
