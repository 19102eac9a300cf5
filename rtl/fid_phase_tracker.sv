// Phase tracker

module fid_phase_tracker
  import fid_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        active,
  input  logic                        clear,
  input  logic                        word_valid,
  input  logic [WORD_INDEX_WIDTH-1:0] word_index,
  input  logic                        measure,
  input  logic [WORD_INDEX_WIDTH-1:0] measure_index,
  input  logic [CORR_WIDTH-1:0]       corr_i,
  input  logic [CORR_WIDTH-1:0]       corr_q,
  input  logic [FIRST_SIGNS-1:0]      corr_signs,
  input  logic [3:0]                  kp,
  input  logic [3:0]                  ki,
  output logic [PHASE_WIDTH-1:0]      phase,
  output logic [FREQUENCY_WIDTH-1:0]  frequency,
  output logic                        updated
);

  localparam int DISTANCE_WIDTH = 4;
  localparam int POSITION_WIDTH = $clog2(PILOT_SPACING);
  localparam int DWELL_COUNT_WIDTH = $clog2(DWELL_WORDS);
  localparam logic signed [FREQUENCY_WIDTH:0] FREQUENCY_MAX = (FREQUENCY_WIDTH+1)'(2**(FREQUENCY_WIDTH-1) - 1);

  // gate the clock of an idle slot
  logic tracker_clk;

  // Keep the clock on during reset and clear, because an idle slot must still take them.
  fid_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active | clear | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (tracker_clk)
  );

  // gate the loop between measurements
  logic                      loop_clk;
  logic                      loop_enable;
  logic                      scanning;
  logic                      pilot_window;
  logic [2:0]                distance_valid;
  logic                      sample_valid;
  logic                      angle_valid;
  logic                      correction_valid;

  // Keep the loop open from a measurement until its correction has been taken, and on
  // reset and clear, which its valid flags need.
  assign loop_enable = scanning
                     | pilot_window
                     | (|distance_valid)
                     | sample_valid
                     | angle_valid
                     | correction_valid
                     | clear
                     | !reset_n;

  fid_clock_gate u_loop_clock_gate (
    .clk       (tracker_clk),
    .enable    (loop_enable),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  // Keep the loop open for a whole dwell after each clear, because a scanning slot can
  // measure on any word. A slot that is still active a dwell after its last clear has
  // locked, since the next dwell would have cleared it.
  logic [DWELL_COUNT_WIDTH-1:0] dwell_words;

  always_ff @(posedge loop_clk) begin
    if (!reset_n || clear) begin
      scanning <= 1'b1;
      dwell_words <= '0;
    end else if (scanning && word_valid) begin
      dwell_words <= dwell_words + 1'b1;
      if (dwell_words == DWELL_COUNT_WIDTH'(DWELL_WORDS - 1)) begin
        scanning <= 1'b0;
      end
    end
  end

  // Under lock each expected pilot lies a whole number of spacings after the last
  // measured one, so its position within the spacing is enough to find it. The correlator
  // gives a word's result five cycles after the word, and in the cycle before that
  // word_index is one to four words past it, so the window is set at those distances.
  logic [POSITION_WIDTH-1:0] pilot_position;
  logic [POSITION_WIDTH-1:0] pilot_distance;

  always_ff @(posedge loop_clk) begin
    if (measure) begin
      pilot_position <= measure_index[POSITION_WIDTH-1:0];
    end
  end

  assign pilot_distance = word_index[POSITION_WIDTH-1:0] - pilot_position;

  always_ff @(posedge tracker_clk) begin
    pilot_window <= (pilot_distance >= POSITION_WIDTH'(1)) && (pilot_distance <= POSITION_WIDTH'(4));
  end

  // angle of the correlation
  logic [ANGLE_WIDTH-1:0] angle;

  fid_cordic_vector u_cordic (
    .clk       (loop_clk),
    .reset_n   (reset_n),
    .flush     (clear),
    .valid_in  (measure),
    .x_in      (corr_i),
    .y_in      (corr_q),
    .signs_in  (corr_signs),
    .valid_out (angle_valid),
    .angle     (angle)
  );

  // Count the words since the peak word and sample the loop three cycles after the
  // measurement, so that a correction landing until then is seen by this one.
  logic [DISTANCE_WIDTH-1:0] distance [3];

  always_ff @(posedge loop_clk) begin
    if (!reset_n || clear) begin
      distance_valid <= '0;
    end else begin
      distance_valid <= {distance_valid[1:0], measure};
    end
  end

  always_ff @(posedge loop_clk) begin
    if (measure) begin
      distance[0] <= DISTANCE_WIDTH'(word_index - measure_index) + DISTANCE_WIDTH'(word_valid);
    end
    for (int stage = 1; stage < 3; stage++) begin
      if (distance_valid[stage-1]) begin
        distance[stage] <= distance[stage-1] + DISTANCE_WIDTH'(word_valid);
      end
    end
  end

  // phase at the peak word, sampled from the loop
  logic [PHASE_WIDTH-1:0]     sample_phase;
  logic [FREQUENCY_WIDTH-1:0] sample_frequency;
  logic [DISTANCE_WIDTH-1:0]  sample_distance;
  logic [ANGLE_WIDTH-1:0]     peak_phase;
  logic [PHASE_WIDTH-1:0]     ramp;

  always_ff @(posedge loop_clk) begin
    if (!reset_n || clear) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= distance_valid[2];
    end
  end

  always_ff @(posedge loop_clk) begin
    if (distance_valid[2]) begin
      sample_phase <= phase;
      sample_frequency <= frequency;
      sample_distance <= distance[2];
    end
  end

  assign ramp = PHASE_WIDTH'(signed'(sample_frequency) * signed'({1'b0, sample_distance})) << 2;

  always_ff @(posedge loop_clk) begin
    if (sample_valid) begin
      peak_phase <= ANGLE_WIDTH'((sample_phase - ramp) >> (PHASE_WIDTH - ANGLE_WIDTH));
    end
  end

  // phase error and loop filter
  logic [1:0]                    measurements;
  logic signed [ANGLE_WIDTH-1:0] error;
  logic signed [PHASE_WIDTH-1:0] error_scaled;
  logic [3:0]                    phase_shift;
  logic [3:0]                    frequency_shift;
  logic                          frequency_enable;
  logic signed [PHASE_WIDTH-1:0] phase_correction;
  logic signed [PHASE_WIDTH-1:0] frequency_correction;

  assign error = signed'(angle - peak_phase);
  assign error_scaled = {error, 8'd0};

  // select the gears by measurement count
  always_comb begin
    phase_shift = kp;
    frequency_shift = ki;
    frequency_enable = 1'b1;
    if (measurements == 2'd0) begin
      phase_shift = 4'd0;
      frequency_enable = 1'b0;
    end else if (measurements == 2'd1) begin
      phase_shift = 4'd0;
      frequency_shift = 4'd10;
    end
  end

  always_ff @(posedge loop_clk) begin
    if (!reset_n || clear) begin
      measurements <= '0;
      correction_valid <= 1'b0;
    end else begin
      correction_valid <= angle_valid;
      if (angle_valid && measurements != 2'd2) begin
        measurements <= measurements + 1'b1;
      end
    end
  end

  always_ff @(posedge loop_clk) begin
    if (angle_valid) begin
      phase_correction <= error_scaled >>> phase_shift;
      if (frequency_enable) begin
        frequency_correction <= error_scaled >>> frequency_shift;
      end else begin
        frequency_correction <= '0;
      end
    end
  end

  // phase accumulator and frequency
  logic [PHASE_WIDTH-1:0]       advance;
  logic [PHASE_WIDTH-1:0]       phase_step;
  logic signed [PHASE_WIDTH:0]  frequency_sum;
  logic [FREQUENCY_WIDTH-1:0]   frequency_next;

  assign advance = word_valid ? PHASE_WIDTH'(signed'(frequency)) << 2 : '0;
  assign phase_step = correction_valid ? phase_correction : '0;
  assign frequency_sum = (PHASE_WIDTH+1)'(signed'(frequency)) + (PHASE_WIDTH+1)'(frequency_correction);

  // saturate the frequency
  always_comb begin
    if (frequency_sum > (PHASE_WIDTH+1)'(FREQUENCY_MAX)) begin
      frequency_next = FREQUENCY_WIDTH'(FREQUENCY_MAX);
    end else if (frequency_sum < -(PHASE_WIDTH+1)'(FREQUENCY_MAX)) begin
      frequency_next = FREQUENCY_WIDTH'(-FREQUENCY_MAX);
    end else begin
      frequency_next = FREQUENCY_WIDTH'(frequency_sum);
    end
  end

  // Keep the accumulator on the slot's clock, because a locked slot's phase advances on
  // every valid word.
  always_ff @(posedge tracker_clk) begin
    if (!reset_n || clear) begin
      phase <= '0;
      frequency <= '0;
    end else begin
      phase <= phase + advance + phase_step;
      if (correction_valid) begin
        frequency <= frequency_next;
      end
    end
  end

  assign updated = correction_valid;

  // check that the correction reaches the accumulator in one cycle
  property correction_in_one_cycle;
    @(posedge tracker_clk) disable iff (!reset_n)
      (correction_valid && !clear) |=> (phase == $past(phase + advance + PHASE_WIDTH'(phase_correction)));
  endproperty

  assert property (correction_in_one_cycle);

  // check that the peak word lies within the distance carried
  property peak_word_recent;
    @(posedge tracker_clk) disable iff (!reset_n)
      measure |-> ((word_index - measure_index) >= WORD_INDEX_WIDTH'(1))
                && ((word_index - measure_index) <= WORD_INDEX_WIDTH'(12));
  endproperty

  assert property (peak_word_recent);

  // check that a measurement finds the loop open
  property measure_in_window;
    @(posedge tracker_clk) disable iff (!reset_n)
      measure |-> loop_enable;
  endproperty

  assert property (measure_in_window);

endmodule
