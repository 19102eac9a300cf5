// Pattern scan and comb lock

module fid_acquisition
  import fid_pkg::*;
#(
  parameter int SLOTS = HYPOTHESES
)
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          enable,
  input  logic                          restart,
  input  logic [PATTERNS*64-1:0]        pattern_file,
  input  logic                          word_valid,
  input  logic [WORD_INDEX_WIDTH-1:0]   word_index,
  input  logic                          result_valid,
  input  logic [WORD_INDEX_WIDTH-1:0]   result_index,
  input  logic [SLOTS-1:0]              peak_hit,
  input  logic [SLOTS*2-1:0]            peak_offset,
  output logic [SLOTS*64-1:0]           slot_pattern,
  output logic [SLOTS-1:0]              slot_active,
  output logic [SLOTS-1:0]              slot_clear,
  output logic [SLOTS-1:0]              measure,
  output logic                          comb_lock,
  output logic [SLOT_WIDTH-1:0]         locked_slot,
  output logic [3:0]                    locked_pattern,
  output logic [1:0]                    locked_offset,
  output logic [2:0]                    dwell,
  output logic                          candidate,
  output logic [WORD_INDEX_WIDTH-1:0]   candidate_index,
  output logic [1:0]                    candidate_offset,
  output logic                          header_window,
  output logic                          lock_lost
);

  localparam int SLOT_DWELLS = (PATTERNS + SLOTS - 1) / SLOTS;
  localparam int DWELL_COUNT_WIDTH = $clog2(DWELL_WORDS);
  localparam int MISS_WIDTH = $clog2(LOCK_MISS_LIMIT);
  localparam int PHASE_COUNT_WIDTH = $clog2(PILOT_SPACING);
  localparam logic [PHASE_COUNT_WIDTH-1:0] WINDOW_FIRST = PHASE_COUNT_WIDTH'(PILOT_SPACING - 2);
  localparam logic [PHASE_COUNT_WIDTH-1:0] WINDOW_LAST = PHASE_COUNT_WIDTH'(40);
  localparam logic [WORD_INDEX_WIDTH-1:0] SPACING = WORD_INDEX_WIDTH'(PILOT_SPACING);

  // scan state
  logic                          scanning;
  logic [DWELL_COUNT_WIDTH-1:0]  dwell_words;
  logic [WORD_INDEX_WIDTH-1:0]   dwell_start_index;
  logic                          results_open;

  // candidates, one per slot
  logic [SLOTS-1:0]              candidate_valid;
  logic [WORD_INDEX_WIDTH-1:0]   candidate_target [SLOTS];
  logic [1:0]                    candidate_slot_offset [SLOTS];

  // comb lock state
  logic [WORD_INDEX_WIDTH-1:0]   expected_index;
  logic [MISS_WIDTH-1:0]         misses;
  logic [PHASE_COUNT_WIDTH-1:0]  pilot_phase;

  // decisions of this cycle
  logic                          load_first;
  logic                          load_next;
  logic                          load;
  logic [2:0]                    next_dwell;
  logic                          dwell_result;
  logic [SLOTS-1:0]              detect;
  logic                          any_detect;
  logic [SLOT_WIDTH-1:0]         detect_slot;
  logic                          expected_result;
  logic                          locked_peak;
  logic [1:0]                    locked_peak_offset;
  logic [1:0]                    detect_offset;
  logic                          pilot_hit;
  logic                          lose;
  logic [SLOTS*64-1:0]           next_pattern;
  logic [SLOTS-1:0]              next_active;

  // start dwell 0 on a restart or whenever enabled with no scan and no lock
  assign load_first = enable & (restart | (!scanning & !comb_lock));

  // Step to the next dwell with the dwell's last word. A result that arrives in the same
  // cycle is ignored like the other results still in the pipeline.
  assign load_next = enable & scanning & word_valid & (dwell_words == DWELL_COUNT_WIDTH'(DWELL_WORDS - 1));
  assign load = load_first | load_next;

  // choose the next dwell
  always_comb begin
    if (load_first || dwell == 3'(SLOT_DWELLS - 1)) begin
      next_dwell = '0;
    end else begin
      next_dwell = dwell + 1'b1;
    end
  end

  // Ignore results of words before the dwell's first word. They were correlated with the
  // previous dwell's patterns and are still in the pipeline at the load.
  assign dwell_result = scanning & result_valid & (results_open | (result_index == dwell_start_index));

  // detect a second peak exactly one pilot spacing after the candidate
  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      detect[p] = dwell_result & peak_hit[p] & candidate_valid[p]
                & (result_index == candidate_target[p])
                & (peak_offset[2*p +: 2] == candidate_slot_offset[p]);
    end
  end

  // take the lowest detecting slot
  always_comb begin
    any_detect = |detect;
    detect_slot = '0;
    detect_offset = '0;
    for (int p = SLOTS - 1; p >= 0; p--) begin
      if (detect[p]) begin
        detect_slot = SLOT_WIDTH'(p);
        detect_offset = peak_offset[2*p +: 2];
      end
    end
  end

  // select the locked slot's peak
  always_comb begin
    locked_peak = 1'b0;
    locked_peak_offset = '0;
    for (int p = 0; p < SLOTS; p++) begin
      if (locked_slot == SLOT_WIDTH'(p)) begin
        locked_peak = peak_hit[p];
        locked_peak_offset = peak_offset[2*p +: 2];
      end
    end
  end

  // check each expected pilot under comb lock
  assign expected_result = comb_lock & result_valid & (result_index == expected_index);
  assign pilot_hit = expected_result & locked_peak & (locked_peak_offset == locked_offset);
  assign lose = expected_result & !pilot_hit & (misses == MISS_WIDTH'(LOCK_MISS_LIMIT - 1));

  // look up the patterns of the next dwell, slot p taking pattern p + SLOTS * dwell
  always_comb begin
    next_pattern = slot_pattern;
    next_active = '0;
    for (int p = 0; p < SLOTS; p++) begin
      for (int g = 0; g < SLOT_DWELLS; g++) begin
        if (next_dwell == 3'(g) && p + SLOTS * g < PATTERNS) begin
          next_pattern[p*64 +: 64] = pattern_file[(p + SLOTS * g) * 64 +: 64];
          next_active[p] = 1'b1;
        end
      end
    end
  end

  // drive measurements and header candidates
  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      if (comb_lock) begin
        measure[p] = enable & !restart & pilot_hit & (locked_slot == SLOT_WIDTH'(p));
      end else begin
        measure[p] = enable & !load & dwell_result & peak_hit[p];
      end
    end
  end

  assign candidate = enable & !restart & pilot_hit;
  assign candidate_index = result_index;
  assign candidate_offset = locked_offset;

  // open the header window from two words before each expected pilot to 40 words after it
  assign header_window = comb_lock & ((pilot_phase >= WINDOW_FIRST) | (pilot_phase <= WINDOW_LAST));

  // Clock the dwell patterns and the candidates only where a load or a candidate can come:
  // in reset, on a restart, while scanning, and while enabled without lock.
  logic pattern_clk;

  fid_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (!reset_n | restart | scanning | (enable & !comb_lock)),
    .scan_en   (scan_en),
    .gated_clk (pattern_clk)
  );

  // load the patterns of each dwell
  always_ff @(posedge pattern_clk) begin
    if (!reset_n) begin
      slot_pattern <= '0;
    end else if (load) begin
      slot_pattern <= next_pattern;
    end
  end

  // update candidates from every peak in the dwell that does not detect
  always_ff @(posedge pattern_clk) begin
    if (!reset_n || load) begin
      candidate_valid <= '0;
      for (int p = 0; p < SLOTS; p++) begin
        candidate_target[p] <= '0;
        candidate_slot_offset[p] <= '0;
      end
    end else begin
      for (int p = 0; p < SLOTS; p++) begin
        if (dwell_result && peak_hit[p] && !detect[p]) begin
          candidate_valid[p] <= 1'b1;
          candidate_target[p] <= result_index + SPACING;
          candidate_slot_offset[p] <= peak_offset[2*p +: 2];
        end
      end
    end
  end

  // run the dwell schedule and the comb lock
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scanning <= 1'b0;
      comb_lock <= 1'b0;
      dwell <= '0;
      dwell_words <= '0;
      dwell_start_index <= '0;
      results_open <= 1'b0;
      slot_active <= '0;
      slot_clear <= '0;
      locked_slot <= '0;
      locked_pattern <= '0;
      locked_offset <= '0;
      expected_index <= '0;
      misses <= '0;
      pilot_phase <= '0;
      lock_lost <= 1'b0;
    end else begin
      slot_clear <= '0;
      lock_lost <= lose;
      dwell_words <= dwell_words + DWELL_COUNT_WIDTH'(word_valid);
      pilot_phase <= pilot_phase + PHASE_COUNT_WIDTH'(word_valid);

      if (result_valid && result_index == dwell_start_index) begin
        results_open <= 1'b1;
      end

      if (expected_result) begin
        expected_index <= expected_index + SPACING;
        if (pilot_hit) begin
          misses <= '0;
        end else begin
          misses <= misses + 1'b1;
        end
      end

      if (!enable) begin
        scanning <= 1'b0;
        comb_lock <= 1'b0;
        dwell <= '0;
        slot_active <= '0;
      end else if (load) begin
        scanning <= 1'b1;
        comb_lock <= 1'b0;
        dwell <= next_dwell;
        dwell_words <= '0;
        dwell_start_index <= word_index + WORD_INDEX_WIDTH'(word_valid);
        results_open <= 1'b0;
        slot_active <= next_active;
        slot_clear <= '1;
      end else if (any_detect) begin
        scanning <= 1'b0;
        comb_lock <= 1'b1;
        locked_slot <= detect_slot;
        locked_pattern <= 4'(detect_slot) + 4'(SLOTS) * 4'(dwell);
        locked_offset <= detect_offset;
        expected_index <= result_index + SPACING;
        misses <= '0;
        pilot_phase <= word_index[PHASE_COUNT_WIDTH-1:0] - result_index[PHASE_COUNT_WIDTH-1:0]
                     + PHASE_COUNT_WIDTH'(word_valid);
        for (int p = 0; p < SLOTS; p++) begin
          slot_active[p] <= (detect_slot == SLOT_WIDTH'(p));
        end
      end else if (lose) begin
        comb_lock <= 1'b0;
        slot_active <= '0;
      end
    end
  end

endmodule
