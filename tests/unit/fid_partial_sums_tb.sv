// Window and pair sums unit testbench

module fid_partial_sums_tb;
  import fid_pkg::*;

  localparam int CYCLES = 20000;
  localparam int LANES = 4;
  localparam int HISTORY = WINDOW_SYMBOLS - LANES;
  localparam int SUMS = 4;
  localparam int MIN_EXTREMES = 50;
  localparam int MIN_RESETS = 8;

  // real and imaginary parts of j^d
  localparam int UNIT_RE [4] = '{1, 0, -1, 0};
  localparam int UNIT_IM [4] = '{0, 1, 0, -1};

  typedef logic [PAIRS-1:0][3:0][PAIR_SUM_WIDTH-1:0] sums_t;

  logic clk = 1'b0;
  logic reset_n = 1'b1;
  logic [63:0] word_data = '0;
  logic word_valid = 1'b0;
  sums_t sum_i;
  sums_t sum_q;

  fid_partial_sums dut (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (1'b0),
    .word_data  (word_data),
    .word_valid (word_valid),
    .sum_i      (sum_i),
    .sum_q      (sum_q)
  );

  always #1 clk = ~clk;

  // Draw from a fixed sequence, so that both simulators see the same inputs
  logic [31:0] random_state = 32'h6b43_a9b5;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Draw one part of a symbol, -128 or 127 on one draw in four each
  function automatic logic [7:0] random_part(bit non_zero);
    logic [31:0] draw;
    draw = next_random();
    case (draw[2:0])
      3'd0: return 8'h80;
      3'd1: return 8'h80;
      3'd2: return 8'h7f;
      3'd3: return 8'h7f;
      default: begin
        if (non_zero && draw[15:8] == 8'h00) return 8'h01;
        return draw[15:8];
      end
    endcase
  endfunction

  function automatic logic [63:0] random_word(bit non_zero);
    logic [63:0] word;
    for (int s = 0; s < LANES; s++) begin
      word[16*s +: 8] = random_part(non_zero);
      word[16*s+8 +: 8] = random_part(non_zero);
    end
    return word;
  endfunction

  function automatic int lane_i(logic [63:0] word, int s);
    return int'($signed(word[16*s +: 8]));
  endfunction

  function automatic int lane_q(logic [63:0] word, int s);
    return int'($signed(word[16*s+8 +: 8]));
  endfunction

  // reference window history, v[0..30]
  int history_i [HISTORY];
  int history_q [HISTORY];
  int expected_i [PAIRS][SUMS];
  int expected_q [PAIRS][SUMS];
  bit history_known = 1'b0;
  bit sums_known = 1'b0;

  task automatic multiply(input int a_re, input int a_im, input int b_re, input int b_im,
                          output int p_re, output int p_im);
    p_re = a_re * b_re - a_im * b_im;
    p_im = a_re * b_im + a_im * b_re;
  endtask

  // S[i][d] = v[i]·conj(q) + v[i+1]·conj(q·j^d), with q = 1+j
  task automatic reference_sums(input logic [63:0] word);
    int v_i [WINDOW_SYMBOLS];
    int v_q [WINDOW_SYMBOLS];
    int weight_re;
    int weight_im;
    int first_re;
    int first_im;
    int second_re;
    int second_im;
    for (int k = 0; k < HISTORY; k++) begin
      v_i[k] = history_i[k];
      v_q[k] = history_q[k];
    end
    for (int s = 0; s < LANES; s++) begin
      v_i[HISTORY+s] = lane_i(word, s);
      v_q[HISTORY+s] = lane_q(word, s);
    end
    for (int i = 0; i < PAIRS; i++) begin
      multiply(v_i[i], v_q[i], 1, -1, first_re, first_im);
      for (int d = 0; d < SUMS; d++) begin
        multiply(1, 1, UNIT_RE[d], UNIT_IM[d], weight_re, weight_im);
        multiply(v_i[i+1], v_q[i+1], weight_re, -weight_im, second_re, second_im);
        expected_i[i][d] = first_re + second_re;
        expected_q[i][d] = first_im + second_im;
      end
    end
  endtask

  // Move the window by one word, or clear its history in reset
  task automatic move_window(input logic [63:0] word, input bit in_reset);
    if (in_reset) begin
      for (int k = 0; k < HISTORY; k++) begin
        history_i[k] = 0;
        history_q[k] = 0;
      end
      return;
    end
    for (int k = 0; k < HISTORY - LANES; k++) begin
      history_i[k] = history_i[k+LANES];
      history_q[k] = history_q[k+LANES];
    end
    for (int s = 0; s < LANES; s++) begin
      history_i[HISTORY-LANES+s] = lane_i(word, s);
      history_q[HISTORY-LANES+s] = lane_q(word, s);
    end
  endtask

  // comparison counts
  longint comparisons = 0;
  int mismatches = 0;
  int moved_checks = 0;
  int held_checks = 0;
  int reset_checks = 0;
  int smallest = 0;
  int largest = 0;

  task automatic compare(int cycle, string edge_kind);
    int got_i;
    int got_q;
    for (int i = 0; i < PAIRS; i++) begin
      for (int d = 0; d < SUMS; d++) begin
        got_i = int'($signed(sum_i[i][d]));
        got_q = int'($signed(sum_q[i][d]));
        comparisons += 2;
        if ($isunknown(sum_i[i][d]) || $isunknown(sum_q[i][d]) || got_i != expected_i[i][d] ||
            got_q != expected_q[i][d]) begin
          mismatches++;
          if (mismatches <= 10)
            $display("  cycle %0d, %s edge, S[%0d][%0d]: (%0d, %0d), expected (%0d, %0d)", cycle, edge_kind, i, d,
                     got_i, got_q, expected_i[i][d], expected_q[i][d]);
        end
        if (expected_i[i][d] < smallest) smallest = expected_i[i][d];
        if (expected_q[i][d] < smallest) smallest = expected_q[i][d];
        if (expected_i[i][d] > largest) largest = expected_i[i][d];
        if (expected_q[i][d] > largest) largest = expected_q[i][d];
      end
    end
  endtask

  // extreme parts taken into the window
  int low_i = 0;
  int high_i = 0;
  int low_q = 0;
  int high_q = 0;
  int corners [2][2];

  task automatic count_extremes(input logic [63:0] word);
    int part_i;
    int part_q;
    for (int s = 0; s < LANES; s++) begin
      part_i = lane_i(word, s);
      part_q = lane_q(word, s);
      if (part_i == -128) low_i++;
      if (part_i == 127) high_i++;
      if (part_q == -128) low_q++;
      if (part_q == 127) high_q++;
      if ((part_i == -128 || part_i == 127) && (part_q == -128 || part_q == 127))
        corners[part_i == 127][part_q == 127]++;
    end
  endtask

  initial begin
    string suffix;
    int valid_left;
    int reset_left;
    int until_reset;
    int resets;
    int resets_cleared;
    int resets_unchecked;
    int fewest_corner;
    int failures_before;
    bit awaiting_first_word;
    bit after_reset;
    bit in_reset;
    bit enabled;
    logic [31:0] draw;

    if (!$value$plusargs("suffix=%s", suffix)) suffix = "";
    foreach (corners[a, b]) corners[a][b] = 0;

    valid_left = 0;
    reset_left = 3;
    until_reset = 300;
    resets = 0;
    resets_cleared = 0;
    resets_unchecked = 0;
    failures_before = 0;
    awaiting_first_word = 1'b0;
    after_reset = 1'b0;
    repeat (2) @(negedge clk);
    $display("[partial_sums] %0d cycles of random words in valid and idle runs, with resets in traffic", CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Start a reset of 1 to 4 cycles every 200 to 1,200 cycles
      if (reset_left == 0 && until_reset == 0) begin
        draw = next_random();
        reset_left = 1 + int'(draw[1:0]);
        until_reset = 200 + int'(draw[31:8] % 1000);
      end
      in_reset = reset_left > 0;
      reset_n = !in_reset;

      // Hold a non-zero word in reset with word_valid at random, so that nothing but the clear
      // leaves the window's history at zero
      if (in_reset) begin
        word_data = random_word(1'b1);
        draw = next_random();
        word_valid = draw[0];
        reset_left--;
        if (reset_left == 0) begin
          resets++;
          awaiting_first_word = 1'b1;
          after_reset = 1'b1;
        end
      end else begin
        // Send a word in the first cycle after each reset, then valid and idle runs of 1 to 12
        // cycles, and now and then of 40
        if (after_reset) begin
          word_valid = 1'b1;
          draw = next_random();
          valid_left = 1 + int'(draw[15:8] % 12);
          after_reset = 1'b0;
        end else if (valid_left == 0) begin
          word_valid = !word_valid;
          draw = next_random();
          valid_left = draw[4:0] == 0 ? 40 : 1 + int'(draw[15:8] % 12);
        end
        valid_left--;
        until_reset--;
        word_data = random_word(1'b0);
      end

      // The gate passes this edge for a valid word and in reset. In reset the sums still load,
      // from the history before the clear and the word on the input.
      enabled = word_valid || in_reset;
      @(posedge clk);
      if (enabled) begin
        reference_sums(word_data);
        sums_known = history_known;
        if (!in_reset) count_extremes(word_data);
        move_window(word_data, in_reset);
        if (in_reset) history_known = 1'b1;
      end

      // Check the new sums after an open edge, and the held ones after a closed edge
      @(negedge clk);
      if (sums_known) begin
        failures_before = mismatches;
        if (in_reset) begin
          compare(cycle, "reset");
          reset_checks++;
        end else if (enabled) begin
          compare(cycle, "valid");
          moved_checks++;
        end else begin
          compare(cycle, "idle");
          held_checks++;
        end
        if (enabled && !in_reset && awaiting_first_word) begin
          if (mismatches == failures_before) resets_cleared++;
          else $display("  cycle %0d: the first word after reset %0d sees a history that is not zero", cycle, resets);
          awaiting_first_word = 1'b0;
        end
      end else if (enabled && !in_reset && awaiting_first_word) begin
        resets_unchecked++;
        awaiting_first_word = 1'b0;
      end

      if ((cycle + 1) % 5000 == 0)
        $display("[partial_sums] cycle %0d: %0d resets, %0d valid, %0d idle and %0d reset edges checked, %0d mismatches",
                 cycle + 1, resets, moved_checks, held_checks, reset_checks, mismatches);
    end

    fewest_corner = corners[0][0];
    foreach (corners[a, b]) if (corners[a][b] < fewest_corner) fewest_corner = corners[a][b];
    $display("[partial_sums] parts at -128 and 127: I %0d and %0d, Q %0d and %0d, fewest of a corner %0d", low_i,
             high_i, low_q, high_q, fewest_corner);
    $display("[partial_sums] expected sums from %0d to %0d", smallest, largest);

    if (comparisons > 0 && moved_checks > 0 && held_checks > 0 && mismatches == 0)
      $display("PASS fid_partial_sums_window%s: %0d sums compared after %0d valid, %0d idle and %0d reset edges",
               suffix, comparisons, moved_checks, held_checks, reset_checks);
    else
      $display("FAIL fid_partial_sums_window%s: %0d mismatches in %0d sums compared after %0d valid, %0d idle and %0d reset edges",
               suffix, mismatches, comparisons, moved_checks, held_checks, reset_checks);
    if (resets >= MIN_RESETS && resets_cleared == resets && resets_unchecked == 0)
      $display("PASS fid_partial_sums_reset%s: the first word after each of %0d resets saw a zero history", suffix,
               resets);
    else
      $display("FAIL fid_partial_sums_reset%s: %0d of %0d resets cleared the history, %0d unchecked, %0d needed",
               suffix, resets_cleared, resets, resets_unchecked, MIN_RESETS);
    if (low_i >= MIN_EXTREMES && high_i >= MIN_EXTREMES && low_q >= MIN_EXTREMES && high_q >= MIN_EXTREMES &&
        fewest_corner >= MIN_EXTREMES && smallest == -512 && largest >= 508)
      $display("PASS fid_partial_sums_extremes%s: -128 and 127 in I and Q, sums from %0d to %0d", suffix, smallest,
               largest);
    else
      $display("FAIL fid_partial_sums_extremes%s: too few extreme parts (need %0d of each) or sums from %0d to %0d",
               suffix, MIN_EXTREMES, smallest, largest);
    $finish;
  end

endmodule
