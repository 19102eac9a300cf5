// Acquisition control unit testbench

module fid_acquisition_tb;
  import fid_pkg::*;

  localparam int P = HYPOTHESES;
  localparam int G = (PATTERNS + P - 1) / P;
  localparam int LATENCY = 5;
  localparam int NONE = -1;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic enable = 1'b0;
  logic restart = 1'b0;
  logic [PATTERNS*64-1:0] pattern_file;
  logic word_valid = 1'b0;
  logic [WORD_INDEX_WIDTH-1:0] word_index;
  logic result_valid;
  logic [WORD_INDEX_WIDTH-1:0] result_index;
  logic [P-1:0] peak_hit = '0;
  logic [P*2-1:0] peak_offset = '0;
  logic [P*64-1:0] slot_pattern;
  logic [P-1:0] slot_active;
  logic [P-1:0] slot_clear;
  logic [P-1:0] measure;
  logic comb_lock;
  logic [SLOT_WIDTH-1:0] locked_slot;
  logic [3:0] locked_pattern;
  logic [1:0] locked_offset;
  logic [2:0] dwell;
  logic candidate;
  logic [WORD_INDEX_WIDTH-1:0] candidate_index;
  logic [1:0] candidate_offset;
  logic header_window;
  logic lock_lost;

  fid_acquisition dut (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (1'b0),
    .enable           (enable),
    .restart          (restart),
    .pattern_file     (pattern_file),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .result_valid     (result_valid),
    .result_index     (result_index),
    .peak_hit         (peak_hit),
    .peak_offset      (peak_offset),
    .slot_pattern     (slot_pattern),
    .slot_active      (slot_active),
    .slot_clear       (slot_clear),
    .measure          (measure),
    .comb_lock        (comb_lock),
    .locked_slot      (locked_slot),
    .locked_pattern   (locked_pattern),
    .locked_offset    (locked_offset),
    .dwell            (dwell),
    .candidate        (candidate),
    .candidate_index  (candidate_index),
    .candidate_offset (candidate_offset),
    .header_window    (header_window),
    .lock_lost        (lock_lost)
  );

  always #1 clk = ~clk;

  // input stage and correlator latency
  int word_count;
  logic [LATENCY-1:0] valid_line;
  int index_line [LATENCY];
  int result_word;

  assign word_index = word_count[WORD_INDEX_WIDTH-1:0];
  assign result_valid = valid_line[LATENCY-1];
  assign result_word = index_line[LATENCY-1];
  assign result_index = result_word[WORD_INDEX_WIDTH-1:0];

  always @(posedge clk) begin
    if (!reset_n) begin
      word_count <= 0;
      valid_line <= '0;
      for (int i = 0; i < LATENCY; i++) index_line[i] <= 0;
    end else begin
      if (word_valid) word_count <= word_count + 1;
      valid_line <= {valid_line[LATENCY-2:0], word_valid};
      index_line[0] <= word_count;
      for (int i = 1; i < LATENCY; i++) index_line[i] <= index_line[i-1];
    end
  end

  // channel: a comb of one pattern, with a faded stretch
  bit channel_on;
  int channel_pattern;
  int comb_phase;
  int comb_offset;
  int fade_from;
  int fade_to;
  int forced_word [$];
  int forced_slot [$];
  int forced_offset [$];

  function automatic logic [63:0] file_pattern(int index);
    return pattern_file[index*64 +: 64];
  endfunction

  function automatic bit comb_word(int word);
    return ((word - comb_phase) % 256) == 0;
  endfunction

  // Drive the peaks as the correlator would, on the falling edge
  always @(negedge clk) begin
    logic [P-1:0] hits;
    logic [P*2-1:0] offsets;
    hits = '0;
    offsets = '0;
    if (reset_n && result_valid) begin
      for (int p = 0; p < P; p++) begin
        if (channel_on && slot_active[p] && slot_pattern[p*64 +: 64] == file_pattern(channel_pattern)
            && comb_word(result_word) && !(result_word >= fade_from && result_word < fade_to)) begin
          hits[p] = 1'b1;
          offsets[p*2 +: 2] = 2'(comb_offset);
        end
        for (int i = 0; i < forced_word.size(); i++) begin
          if (forced_word[i] == result_word && forced_slot[i] == p) begin
            hits[p] = 1'b1;
            offsets[p*2 +: 2] = 2'(forced_offset[i]);
          end
        end
      end
    end
    peak_hit = hits;
    peak_offset = offsets;
  end

  // Sample the outputs just before each rising edge, so that outputs of the same cycle as a
  // result are seen with that result's word
  int lock_word;
  int lock_count;
  int loss_word;
  int loss_count;
  int clear_words [$];
  int dwell_words [$];
  int dwell_values [$];
  int measure_words [$];
  int measure_slots [$];
  int candidate_words [$];
  int candidate_indexes [$];
  int candidate_offsets [$];
  int idle_measures;
  int window_words [$];
  logic last_lock;
  logic [2:0] last_dwell;

  always @(posedge clk) begin
    if (reset_n) begin
      if (comb_lock && !last_lock) begin
        lock_count++;
        lock_word = result_word;
      end
      if (lock_lost) begin
        loss_count++;
        loss_word = result_word;
      end
      if (|slot_clear) clear_words.push_back(word_count);
      if (dwell != last_dwell) begin
        dwell_words.push_back(word_count);
        dwell_values.push_back(int'(dwell));
      end
      for (int p = 0; p < P; p++) begin
        if (measure[p]) begin
          measure_words.push_back(result_word);
          measure_slots.push_back(p);
          if (!slot_active[p]) idle_measures++;
        end
      end
      if (candidate) begin
        candidate_words.push_back(result_word);
        candidate_indexes.push_back(int'(candidate_index));
        candidate_offsets.push_back(int'(candidate_offset));
      end
      if (header_window) window_words.push_back(word_count);
    end
    last_lock = comb_lock;
    last_dwell = dwell;
  end

  // test bookkeeping
  string test_name;
  int errors;
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors <= 8) $display("  %s: %s", test_name, message);
    end
  endtask

  task automatic begin_test(string name);
    test_name = name;
    errors = 0;
    $display("[acquisition P=%0d] %s", P, name);
    channel_on = 1'b0;
    channel_pattern = 0;
    comb_phase = 37;
    comb_offset = 0;
    fade_from = 0;
    fade_to = 0;
    forced_word.delete();
    forced_slot.delete();
    forced_offset.delete();
    restart = 1'b0;
    enable = 1'b0;
    word_valid = 1'b0;
    reset_n = 1'b0;
    repeat (4) @(negedge clk);
    lock_word = NONE;
    lock_count = 0;
    loss_word = NONE;
    loss_count = 0;
    clear_words.delete();
    dwell_words.delete();
    dwell_values.delete();
    measure_words.delete();
    measure_slots.delete();
    candidate_words.delete();
    candidate_indexes.delete();
    candidate_offsets.delete();
    window_words.delete();
    idle_measures = 0;
    last_lock = 1'b0;
    last_dwell = 3'd0;
    reset_n = 1'b1;
    enable = 1'b1;
    @(negedge clk);
    word_valid = 1'b1;
  endtask

  task automatic end_test();
    if (errors == 0) begin
      passed++;
      $display("PASS fid_acquisition_p%0d_%s", P, test_name);
    end else begin
      failed++;
      $display("FAIL fid_acquisition_p%0d_%s: %0d errors", P, test_name, errors);
    end
  endtask

  task automatic run_words(int count);
    int target;
    target = word_count + count;
    while (word_count < target) @(negedge clk);
  endtask

  task automatic run_to_word(int word);
    while (word_count < word) @(negedge clk);
  endtask

  task automatic force_peak(int word, int slot, int offset);
    forced_word.push_back(word);
    forced_slot.push_back(slot);
    forced_offset.push_back(offset);
  endtask

  // Check the slot patterns in the middle of each dwell
  task automatic check_dwell_contents(int g);
    for (int p = 0; p < P; p++) begin
      int index = p + P * g;
      if (index <= 15) begin
        check(slot_active[p] == 1'b1, $sformatf("dwell %0d slot %0d should be active", g, p));
        check(slot_pattern[p*64 +: 64] == file_pattern(index),
              $sformatf("dwell %0d slot %0d holds the wrong pattern", g, p));
      end else begin
        check(slot_active[p] == 1'b0, $sformatf("dwell %0d slot %0d should be idle", g, p));
      end
    end
    check(int'(dwell) == g, $sformatf("dwell output %0d, expected %0d", dwell, g));
  endtask

  function automatic int count_measures(int slot);
    int count = 0;
    foreach (measure_slots[i]) if (measure_slots[i] == slot) count++;
    return count;
  endfunction

  initial begin
    for (int h = 0; h < PATTERNS; h++) begin
      pattern_file[h*64 +: 64] = {$urandom(), $urandom()};
    end

    // scan order, dwell length and wrap
    begin_test("scan_order");
    for (int g = 0; g <= G; g++) begin
      run_to_word(520 * g + 260);
      check_dwell_contents(g % G);
    end
    for (int g = 1; g <= G; g++) begin
      bit seen;
      seen = 1'b0;
      foreach (clear_words[i]) if (clear_words[i] >= 520 * g - 8 && clear_words[i] <= 520 * g + 8) seen = 1'b1;
      check(seen, $sformatf("no slot_clear near word %0d", 520 * g));
    end
    foreach (dwell_words[i]) begin
      int g;
      g = (i + 1) % G;
      check(dwell_words[i] >= 520 * (i + 1) - 2 && dwell_words[i] <= 520 * (i + 1) + 8,
            $sformatf("dwell changed at word %0d, expected near %0d", dwell_words[i], 520 * (i + 1)));
      check(dwell_values[i] == g, $sformatf("dwell went to %0d, expected %0d", dwell_values[i], g));
    end
    check(lock_count == 0, "locked without peaks");
    end_test();

    // idle slots of the last dwell never detect: a pattern index past 15 that wrapped to
    // pattern 0 would detect the comb of pattern 0 that starts in the last dwell
    begin_test("idle_slots_never_detect");
    channel_pattern = 0;
    comb_phase = 37;
    comb_offset = 1;
    run_to_word(520 * (G - 1) + 8);
    channel_on = 1'b1;
    run_to_word(520 * (G - 1) + 260);
    check_dwell_contents(G - 1);
    run_to_word(520 * G);
    check(lock_count == 0, $sformatf("locked at word %0d in the last dwell", lock_word));
    check(idle_measures == 0, $sformatf("%0d measurements on idle slots", idle_measures));
    run_to_word(520 * G + 520);
    check(lock_count == 1 && int'(locked_pattern) == 0 && int'(locked_slot) == 0,
          "pattern 0 not found by slot 0 after the scan wrapped to dwell 0");
    end_test();

    // detection on two peaks 256 words apart, in dwell 1
    begin_test("detect_two_peaks");
    channel_on = 1'b1;
    channel_pattern = P + 1;
    comb_phase = 37;
    comb_offset = 2;
    run_to_word(520 * 3);
    check(lock_count == 1, $sformatf("%0d lock rises", lock_count));
    check(lock_word - 37 - 256 * 3 inside {[0:1]},
          $sformatf("locked at word %0d, expected %0d", lock_word, 37 + 256 * 3));
    check(int'(locked_slot) == 1, $sformatf("locked slot %0d", locked_slot));
    check(int'(locked_pattern) == P + 1, $sformatf("locked pattern %0d", locked_pattern));
    check(int'(locked_offset) == 2, $sformatf("locked offset %0d", locked_offset));
    check(count_measures(1) >= 2, "the slot's peaks were not measured");
    foreach (measure_slots[i]) check(measure_slots[i] == 1, $sformatf("measure on slot %0d", measure_slots[i]));
    check(candidate_words.size() >= 2, $sformatf("%0d candidates after lock", candidate_words.size()));
    foreach (candidate_words[i]) begin
      check(candidate_words[i] == 37 + 256 * (i + 4),
            $sformatf("candidate at word %0d, expected %0d", candidate_words[i], 37 + 256 * (i + 4)));
      check(candidate_indexes[i] == candidate_words[i] % 2048, "candidate_index differs from the pilot word");
      check(candidate_offsets[i] == 2, "candidate_offset differs from the locked offset");
    end
    begin
      int expected_pilot;
      bit early;
      bit opening;
      bit end_of_window;
      bit late;
      expected_pilot = 37 + 256 * 4;
      early = 1'b0;
      opening = 1'b0;
      end_of_window = 1'b0;
      late = 1'b0;
      foreach (window_words[i]) begin
        if (window_words[i] == expected_pilot - 3) early = 1'b1;
        if (window_words[i] == expected_pilot - 2) opening = 1'b1;
        if (window_words[i] == expected_pilot + 40) end_of_window = 1'b1;
        if (window_words[i] == expected_pilot + 100) late = 1'b1;
      end
      check(opening && end_of_window, "header_window not high from 2 words before to 40 words after the pilot");
      check(!early && !late, "header_window high outside its range");
    end
    end_test();

    // a slot's peaks 255 or 257 words apart, or at another offset, do not detect
    begin_test("spacing_and_offset");
    force_peak(20, 0, 1);
    force_peak(275, 0, 1);
    force_peak(520 + 20, 0, 1);
    force_peak(520 + 277, 0, 1);
    force_peak(1040 + 20, 0, 1);
    force_peak(1040 + 276, 0, 2);
    force_peak(1560 + 20, 0, 1);
    force_peak(1560 + 100, 0, 1);
    force_peak(1560 + 276, 0, 1);
    run_to_word(2080 + 10);
    check(lock_count == 0, $sformatf("locked at word %0d", lock_word));
    end_test();

    // a candidate does not survive the dwell start
    begin_test("candidate_cleared_at_dwell");
    force_peak(400, 0, 3);
    force_peak(656, 0, 3);
    run_to_word(1040);
    check(lock_count == 0, $sformatf("locked at word %0d across a dwell start", lock_word));
    end_test();

    // the lowest slot wins when two detect together
    begin_test("lowest_slot_wins");
    force_peak(30, 1, 0);
    force_peak(286, 1, 0);
    force_peak(30, 0, 3);
    force_peak(286, 0, 3);
    run_to_word(400);
    check(lock_count == 1, $sformatf("%0d lock rises", lock_count));
    check(int'(locked_slot) == 0, $sformatf("locked slot %0d, expected 0", locked_slot));
    check(int'(locked_offset) == 3, $sformatf("locked offset %0d, expected 3", locked_offset));
    end_test();

    // three misses keep the lock, the fourth loses it and the scan restarts
    begin_test("loss_after_four_misses");
    channel_on = 1'b1;
    channel_pattern = 1;
    comb_phase = 37;
    comb_offset = 3;
    fade_from = 549;
    fade_to = 1062;
    run_to_word(1500);
    check(lock_count == 1 && lock_word - 293 inside {[0:1]}, $sformatf("locked at word %0d, expected 293", lock_word));
    check(comb_lock, "lock lost after three misses");
    check(loss_count == 0, "lock_lost after three misses");
    fade_from = 1573;
    fade_to = 2342;
    run_to_word(2330);
    check(comb_lock, "lock lost before the fourth miss");
    run_to_word(2360);
    check(loss_count == 1, $sformatf("%0d lock_lost pulses after the fourth miss", loss_count));
    check(loss_word >= 2341 && loss_word <= 2342, $sformatf("lock lost at word %0d, expected 2341", loss_word));
    check(!comb_lock, "comb_lock still high");
    check(int'(dwell) == 0, $sformatf("dwell %0d after the loss", dwell));
    run_to_word(2341 + 260);
    check_dwell_contents(0);
    run_to_word(3000);
    check(lock_count == 2 && lock_word - 2853 inside {[0:1]}, $sformatf("relock at word %0d, expected 2853", lock_word));
    end_test();

    // a restart request drops the lock and returns to dwell 0
    begin_test("restart");
    channel_on = 1'b1;
    channel_pattern = P + 1;
    comb_phase = 37;
    comb_offset = 3;
    run_to_word(1300);
    check(comb_lock, "no lock before the restart");
    @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    repeat (3) @(negedge clk);
    check(!comb_lock, "comb_lock high after restart");
    check(int'(dwell) == 0, $sformatf("dwell %0d after restart", dwell));
    end_test();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
