// Header decoder

module fid_header_decoder
  import fid_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic [63:0]                 word_data,
  input  logic                        word_valid,
  input  logic [WORD_INDEX_WIDTH-1:0] word_index,
  input  logic                        header_window,
  input  logic                        candidate,
  input  logic [WORD_INDEX_WIDTH-1:0] candidate_index,
  input  logic [1:0]                  candidate_offset,
  input  logic [PHASE_WIDTH-1:0]      phase,
  input  logic [FREQUENCY_WIDTH-1:0]  frequency,
  input  logic                        phase_updated,
  input  logic [BIN_WIDTH-1:0]        header_threshold,
  output logic                        header_done,
  output logic                        header_pass,
  output logic [FORMAT_WIDTH-1:0]     header_format,
  output logic [BIN_WIDTH-1:0]        header_metric,
  output logic [WORD_INDEX_WIDTH-1:0] header_start_index,
  output logic [1:0]                  header_start_lane
);

  localparam int LINE_WORDS = 16;
  localparam int LANES = 4;
  localparam int ROTATE_LATENCY = 10;

  // The corrected phase is seen by the de-rotator input two cycles after the update
  // pulse, and the candidate comes five cycles after the pilot's last word.
  localparam int CORRECTION_BUDGET = 16;
  localparam int CANDIDATE_DELAY = 5;
  localparam int UPDATE_LIMIT = CORRECTION_BUDGET - CANDIDATE_DELAY - 2;

  // shift the line on each valid word in the window
  logic        line_shift;
  logic        line_clk;
  logic [63:0] line [LINE_WORDS];

  assign line_shift = word_valid & header_window;

  fid_clock_gate u_line_clock_gate (
    .clk       (clk),
    .enable    (line_shift),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= word_data;
    for (int word = 1; word < LINE_WORDS; word++) begin
      line[word] <= line[word-1];
    end
  end

  // locate the candidate's header words at the line output
  logic                        pending;
  logic                        taking;
  logic [WORD_INDEX_WIDTH-1:0] first_word_index;
  logic [1:0]                  start_lane;
  logic [4:0]                  taken;
  logic                        first_take;
  logic                        take;
  logic                        last_take;

  assign first_take = pending & line_shift & (word_index == first_word_index);
  assign take = first_take | (taking & line_shift);
  assign last_take = take & (taken == (start_lane == 2'd0 ? 5'd15 : 5'd16));

  // Drop a header whose window closes early, since the comb lock was lost under it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      taking <= 1'b0;
    end else if (candidate) begin
      pending <= 1'b1;
      taking <= 1'b0;
    end else if (!header_window) begin
      pending <= 1'b0;
      taking <= 1'b0;
    end else begin
      if (first_take) begin
        pending <= 1'b0;
        taking <= 1'b1;
      end
      if (last_take) begin
        taking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_word_index <= '0;
      start_lane <= '0;
      header_start_index <= '0;
      taken <= '0;
    end else if (candidate) begin
      first_word_index <= candidate_index + WORD_INDEX_WIDTH'(LINE_WORDS) + WORD_INDEX_WIDTH'(candidate_offset == 2'd3);
      start_lane <= candidate_offset + 2'd1;
      header_start_index <= candidate_index - WORD_INDEX_WIDTH'(8) + WORD_INDEX_WIDTH'(candidate_offset == 2'd3);
      taken <= '0;
    end else if (take) begin
      taken <= taken + 1'b1;
    end
  end

  assign header_start_lane = start_lane;

  // Clock the offset and the de-rotator inputs only while a header is pending or taken.
  // The offset is read by a take alone, and a take comes at least ten cycles after the
  // candidate that sets pending (header_after_correction below), so the offset is still
  // refreshed on the edge before every take.
  logic feed_clk;

  fid_clock_gate u_feed_clock_gate (
    .clk       (clk),
    .enable    (pending | taking),
    .scan_en   (scan_en),
    .gated_clk (feed_clk)
  );

  // Register the frequency part of each lane's angle, so that only the phase is added
  // in the cycle of a header word. The offset then lags the frequency by one cycle,
  // which is safe because the loop updates at least two cycles ahead of the header.
  logic [PHASE_WIDTH-1:0] frequency_wide;
  logic [PHASE_WIDTH-1:0] offset [LANES];
  logic [PHASE_WIDTH-1:0] rotation [LANES];

  assign frequency_wide = PHASE_WIDTH'(signed'(frequency));

  always_ff @(posedge feed_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      offset[lane] <= (frequency_wide << 6) - PHASE_WIDTH'(lane) * frequency_wide
                      + PHASE_WIDTH'(1 << (PHASE_WIDTH - ROTATE_ANGLE_WIDTH - 1));
    end
  end

  // Round each lane's angle to 14 bits and negate it in one sum. For an angle a of
  // 24 bits, -round(a / 2^10) is floor((-a + 2^9 - 1) / 2^10), and -a is ~a + 1.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_ramp
    assign rotation[lane] = ~phase + offset[lane];
  end

  // load the de-rotator inputs
  logic                           rotate_valid;
  logic [CORDIC_ROTATE_WIDTH-1:0] rotate_x [LANES];
  logic [CORDIC_ROTATE_WIDTH-1:0] rotate_y [LANES];
  logic [ROTATE_ANGLE_WIDTH-1:0]  rotate_angle [LANES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= take;
    end
  end

  always_ff @(posedge feed_clk) begin
    if (take) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rotate_x[lane] <= CORDIC_ROTATE_WIDTH'(signed'({line[LINE_WORDS-1][16*lane +: 8], 6'd0}));
        rotate_y[lane] <= CORDIC_ROTATE_WIDTH'(signed'({line[LINE_WORDS-1][16*lane+8 +: 8], 6'd0}));
        rotate_angle[lane] <= rotation[lane][PHASE_WIDTH-1 -: ROTATE_ANGLE_WIDTH];
      end
    end
  end

  // Count the edges that a new de-rotator input needs to reach the last stage. Reset
  // reloads the count as well, so an input loaded in the first reset cycle still flows
  // through the pipeline as it does on the free clock.
  logic [3:0] rotate_flush;
  logic       rotate_clk;

  always_ff @(posedge clk) begin
    if (!reset_n || take) begin
      rotate_flush <= 4'(ROTATE_LATENCY);
    end else if (rotate_flush != '0) begin
      rotate_flush <= rotate_flush - 4'd1;
    end
  end

  // Stop the pipeline once its input has held for ten edges. Every stage then
  // recomputes the value that it holds.
  fid_clock_gate u_rotate_clock_gate (
    .clk       (clk),
    .enable    (rotate_flush != '0),
    .scan_en   (scan_en),
    .gated_clk (rotate_clk)
  );

  // de-rotate the four lanes
  logic [CORDIC_ROTATE_WIDTH-1:0] rotated_x [LANES];
  logic [CORDIC_ROTATE_WIDTH-1:0] rotated_y [LANES];
  logic [ROTATE_LATENCY-1:0]      rotated_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fid_cordic_rotate u_rotate (
      .clk      (rotate_clk),
      .x_in     (rotate_x[lane]),
      .y_in     (rotate_y[lane]),
      .angle_in (rotate_angle[lane]),
      .x_out    (rotated_x[lane]),
      .y_out    (rotated_y[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotated_valid <= '0;
    end else begin
      rotated_valid <= {rotated_valid[ROTATE_LATENCY-2:0], rotate_valid};
    end
  end

  // form soft values
  logic [SOFT_WIDTH-1:0] soft_value [LANES];
  logic [SOFT_WIDTH-1:0] previous_soft [LANES];
  logic                  soft_valid;
  logic [4:0]            soft_words;

  assign soft_valid = rotated_valid[ROTATE_LATENCY-1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_soft
    logic signed [CORDIC_ROTATE_WIDTH:0] sum;

    assign sum = (CORDIC_ROTATE_WIDTH+1)'(signed'(rotated_x[lane])) + (CORDIC_ROTATE_WIDTH+1)'(signed'(rotated_y[lane]));
    assign soft_value[lane] = SOFT_WIDTH'(sum >>> 6);
  end

  // clock the soft values and groups on valid soft words
  logic soft_clk;

  fid_clock_gate u_soft_clock_gate (
    .clk       (clk),
    .enable    (soft_valid),
    .scan_en   (scan_en),
    .gated_clk (soft_clk)
  );

  always_ff @(posedge soft_clk) begin
    if (soft_valid) begin
      previous_soft <= soft_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || candidate) begin
      soft_words <= '0;
    end else if (soft_valid) begin
      soft_words <= soft_words + 1'b1;
    end
  end

  // Realign the symbols into groups of four from header symbol 0, taking lanes from
  // the previous word when the header does not start in lane 0.
  logic                    group_ready;
  logic                    group_valid;
  logic [3:0]              group_index;
  logic [LANES*SOFT_WIDTH-1:0] group_soft;

  assign group_ready = soft_valid & ((start_lane == 2'd0) | (soft_words != '0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= group_ready;
    end
  end

  logic [SOFT_WIDTH-1:0] window [2*LANES];
  logic [2:0]            window_first;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      window[lane] = previous_soft[lane];
      window[lane + LANES] = soft_value[lane];
    end
  end

  assign window_first = start_lane == 2'd0 ? 3'd4 : {1'b0, start_lane};

  always_ff @(posedge soft_clk) begin
    if (group_ready) begin
      group_index <= start_lane == 2'd0 ? soft_words[3:0] : soft_words[3:0] - 4'd1;
      for (int symbol = 0; symbol < LANES; symbol++) begin
        group_soft[symbol*SOFT_WIDTH +: SOFT_WIDTH] <= window[window_first + 3'(symbol)];
      end
    end
  end

  // transform, search and decide
  fid_hadamard u_hadamard (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .group_valid (group_valid),
    .group_index (group_index),
    .group_soft  (group_soft),
    .threshold   (header_threshold),
    .done        (header_done),
    .pass        (header_pass),
    .format      (header_format),
    .metric      (header_metric)
  );

  // Check that the pilot's correction reaches the de-rotator within the budget. The
  // terms are written out for an update limit of 9 cycles.
  property correction_within_budget;
    @(posedge clk) disable iff (!reset_n || !header_window)
      $past(candidate, UPDATE_LIMIT) |->
        (phase_updated ||
         $past(phase_updated, 1) ||
         $past(phase_updated, 2) ||
         $past(phase_updated, 3) ||
         $past(phase_updated, 4) ||
         $past(phase_updated, 5) ||
         $past(phase_updated, 6) ||
         $past(phase_updated, 7) ||
         $past(phase_updated, 8));
  endproperty

  assert property (correction_within_budget);

  // check that no header word is de-rotated before that, nor in the cycle after it
  // while the frequency offset catches up
  property header_after_correction;
    @(posedge clk) disable iff (!reset_n)
      first_take |->
        !($past(candidate, 1) ||
          $past(candidate, 2) ||
          $past(candidate, 3) ||
          $past(candidate, 4) ||
          $past(candidate, 5) ||
          $past(candidate, 6) ||
          $past(candidate, 7) ||
          $past(candidate, 8) ||
          $past(candidate, 9) ||
          $past(candidate, 10));
  endproperty

  assert property (header_after_correction);

  // check that the de-rotator's gate is open only while a take or a reset flows through
  property rotate_gate_closes;
    @(posedge clk) disable iff (!reset_n)
      rotate_flush != '0 |->
        ($past(take || !reset_n, 1) ||
          $past(take || !reset_n, 2) ||
          $past(take || !reset_n, 3) ||
          $past(take || !reset_n, 4) ||
          $past(take || !reset_n, 5) ||
          $past(take || !reset_n, 6) ||
          $past(take || !reset_n, 7) ||
          $past(take || !reset_n, 8) ||
          $past(take || !reset_n, 9) ||
          $past(take || !reset_n, 10));
  endproperty

  assert property (rotate_gate_closes);

endmodule
