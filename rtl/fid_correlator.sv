// Pilot correlator

module fid_correlator
  import fid_pkg::*;
#(
  parameter int SLOTS = HYPOTHESES
)
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic [63:0]                   word_data,
  input  logic                          word_valid,
  input  logic [WORD_INDEX_WIDTH-1:0]   word_index,
  input  logic [SLOTS*64-1:0]           slot_pattern,
  input  logic [SLOTS-1:0]              slot_active,
  input  logic [MAGNITUDE_WIDTH-1:0]    peak_threshold,
  output logic                          result_valid,
  output logic [WORD_INDEX_WIDTH-1:0]   result_index,
  output logic [SLOTS-1:0]              peak_hit,
  output logic [SLOTS*2-1:0]            peak_offset,
  output logic [SLOTS*CORR_WIDTH-1:0]   peak_corr_i,
  output logic [SLOTS*CORR_WIDTH-1:0]   peak_corr_q,
  output logic [SLOTS*FIRST_SIGNS-1:0]  peak_signs
);

  localparam int LATENCY = 5;
  localparam int ACTIVE_WIDTH = $clog2(LATENCY + 1);
  localparam logic [ACTIVE_WIDTH-1:0] ACTIVE_LIMIT = ACTIVE_WIDTH'(LATENCY);

  logic [PAIRS-1:0][3:0][PAIR_SUM_WIDTH-1:0] sum_i;
  logic [PAIRS-1:0][3:0][PAIR_SUM_WIDTH-1:0] sum_q;
  logic [LATENCY-1:0]                        valid_pipe;
  logic [WORD_INDEX_WIDTH-1:0]               index_pipe [LATENCY];

  // shared window and pair sums
  fid_partial_sums u_partial_sums (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .word_data  (word_data),
    .word_valid (word_valid),
    .sum_i      (sum_i),
    .sum_q      (sum_q)
  );

  // carry valid and index alongside the sums
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_pipe <= '0;
      for (int n = 0; n < LATENCY; n++) begin
        index_pipe[n] <= '0;
      end
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], word_valid};
      index_pipe[0] <= word_index;
      for (int n = 1; n < LATENCY; n++) begin
        index_pipe[n] <= index_pipe[n-1];
      end
    end
  end

  assign result_valid = valid_pipe[LATENCY-1];
  assign result_index = index_pipe[LATENCY-1];

  for (genvar p = 0; p < SLOTS; p++) begin : g_slot
    logic                           slot_clk;
    logic [3:0][CORR_WIDTH-1:0]     corr_i;
    logic [3:0][CORR_WIDTH-1:0]     corr_q;
    logic                           hit;
    logic [ACTIVE_WIDTH-1:0]        active_cycles;

    fid_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (slot_active[p]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    fid_hypothesis u_hypothesis (
      .clk     (slot_clk),
      .active  (slot_active[p]),
      .sum_i   (sum_i),
      .sum_q   (sum_q),
      .pattern (slot_pattern[p*64 +: 64]),
      .corr_i  (corr_i),
      .corr_q  (corr_q)
    );

    fid_peak_detector u_peak_detector (
      .clk        (slot_clk),
      .corr_i     (corr_i),
      .corr_q     (corr_q),
      .threshold  (peak_threshold),
      .hit        (hit),
      .offset     (peak_offset[2*p +: 2]),
      .peak_i     (peak_corr_i[p*CORR_WIDTH +: CORR_WIDTH]),
      .peak_q     (peak_corr_q[p*CORR_WIDTH +: CORR_WIDTH]),
      .peak_signs (peak_signs[p*FIRST_SIGNS +: FIRST_SIGNS])
    );

    // Count the active cycles since the slot's clock started. The slot's own stages are
    // not reset, so a result counts only once all five have run on the slot's clock.
    always_ff @(posedge clk) begin
      if (!reset_n || !slot_active[p]) begin
        active_cycles <= '0;
      end else if (active_cycles != ACTIVE_LIMIT) begin
        active_cycles <= active_cycles + 1'b1;
      end
    end

    assign peak_hit[p] = result_valid & slot_active[p] & hit & (active_cycles == ACTIVE_LIMIT);
  end

endmodule
