// Correlator window and pair sums

module fid_partial_sums
  import fid_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset_n,
  input  logic                                      scan_en,
  input  logic [63:0]                               word_data,
  input  logic                                      word_valid,
  output logic [PAIRS-1:0][3:0][PAIR_SUM_WIDTH-1:0] sum_i,
  output logic [PAIRS-1:0][3:0][PAIR_SUM_WIDTH-1:0] sum_q
);

  localparam int HISTORY_SYMBOLS = WINDOW_SYMBOLS - 4;
  localparam int TURNED_WIDTH = SYMBOL_WIDTH + 1;

  typedef logic signed [TURNED_WIDTH-1:0] turned_t;
  typedef logic signed [PAIR_SUM_WIDTH-1:0] pair_sum_t;

  // The window holds every symbol already multiplied by conj(1+j), which each pair sum needs,
  // so the product is formed once per symbol as it enters.
  turned_t newest_i [4];
  turned_t newest_q [4];
  turned_t history_i [HISTORY_SYMBOLS];
  turned_t history_q [HISTORY_SYMBOLS];
  turned_t window_i [WINDOW_SYMBOLS];
  turned_t window_q [WINDOW_SYMBOLS];

  // turn the newest word by conj(1+j)
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      newest_i[s] = TURNED_WIDTH'($signed(word_data[16*s +: 8])) + TURNED_WIDTH'($signed(word_data[16*s+8 +: 8]));
      newest_q[s] = TURNED_WIDTH'($signed(word_data[16*s+8 +: 8])) - TURNED_WIDTH'($signed(word_data[16*s +: 8]));
    end
  end

  // form the window, newest word last
  always_comb begin
    for (int k = 0; k < HISTORY_SYMBOLS; k++) begin
      window_i[k] = history_i[k];
      window_q[k] = history_q[k];
    end
    for (int s = 0; s < 4; s++) begin
      window_i[HISTORY_SYMBOLS+s] = newest_i[s];
      window_q[HISTORY_SYMBOLS+s] = newest_q[s];
    end
  end

  // Clock the window and the sums only for a valid word, and during reset so that the window
  // clears. The input word also changes on idle cycles, where the sums now keep the last valid
  // word's values. Results of idle cycles leave with result_valid low, and no unit takes them.
  logic window_clk;

  fid_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (word_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // shift the window by one word on each valid word
  always_ff @(posedge window_clk) begin
    if (!reset_n) begin
      for (int k = 0; k < HISTORY_SYMBOLS; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < HISTORY_SYMBOLS; k++) begin
        history_i[k] <= window_i[k+4];
        history_q[k] <= window_q[k+4];
      end
    end
  end

  // register the four sums of each adjacent pair
  always_ff @(posedge window_clk) begin
    for (int i = 0; i < PAIRS; i++) begin
      sum_i[i][0] <= pair_sum_t'(window_i[i]) + pair_sum_t'(window_i[i+1]);
      sum_q[i][0] <= pair_sum_t'(window_q[i]) + pair_sum_t'(window_q[i+1]);
      sum_i[i][1] <= pair_sum_t'(window_i[i]) + pair_sum_t'(window_q[i+1]);
      sum_q[i][1] <= pair_sum_t'(window_q[i]) - pair_sum_t'(window_i[i+1]);
      sum_i[i][2] <= pair_sum_t'(window_i[i]) - pair_sum_t'(window_i[i+1]);
      sum_q[i][2] <= pair_sum_t'(window_q[i]) - pair_sum_t'(window_q[i+1]);
      sum_i[i][3] <= pair_sum_t'(window_i[i]) - pair_sum_t'(window_q[i+1]);
      sum_q[i][3] <= pair_sum_t'(window_q[i]) + pair_sum_t'(window_i[i+1]);
    end
  end

endmodule
