// Hypothesis sums at four offsets

module fid_hypothesis
  import fid_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      active,
  input  logic [PAIRS-1:0][3:0][PAIR_SUM_WIDTH-1:0] sum_i,
  input  logic [PAIRS-1:0][3:0][PAIR_SUM_WIDTH-1:0] sum_q,
  input  logic [63:0]                               pattern,
  output logic [3:0][CORR_WIDTH-1:0]                corr_i,
  output logic [3:0][CORR_WIDTH-1:0]                corr_q
);

  localparam int PATTERN_PAIRS = 16;
  localparam int GROUPS = 4;
  localparam int GROUP_PAIRS = PATTERN_PAIRS / GROUPS;
  localparam int GROUP_WIDTH = PAIR_SUM_WIDTH + 2;
  localparam int CORRECTION_WIDTH = $clog2(PATTERN_PAIRS + 1);

  typedef logic signed [PAIR_SUM_WIDTH-1:0] pair_sum_t;
  typedef logic signed [GROUP_WIDTH-1:0] group_t;
  typedef logic signed [CORR_WIDTH-1:0] corr_t;

  logic [1:0]                  rotation [2*PATTERN_PAIRS];
  logic [1:0]                  difference [PATTERN_PAIRS];
  logic                        swap [PATTERN_PAIRS];
  logic                        negate_i [PATTERN_PAIRS];
  logic                        negate_q [PATTERN_PAIRS];
  logic [3:0]                  index_select [PATTERN_PAIRS];
  logic [CORRECTION_WIDTH-1:0] negations_i;
  logic [CORRECTION_WIDTH-1:0] negations_q;
  logic [CORRECTION_WIDTH-1:0] negated_i;
  logic [CORRECTION_WIDTH-1:0] negated_q;
  logic [CORRECTION_WIDTH-1:0] correction_i;
  logic [CORRECTION_WIDTH-1:0] correction_q;
  pair_sum_t                   picked_i [4][PATTERN_PAIRS];
  pair_sum_t                   picked_q [4][PATTERN_PAIRS];
  pair_sum_t                   term_i [4][PATTERN_PAIRS];
  pair_sum_t                   term_q [4][PATTERN_PAIRS];
  group_t                      group_i [4][GROUPS];
  group_t                      group_q [4][GROUPS];

  // decode the pattern symbols into powers of j
  always_comb begin
    for (int k = 0; k < 2*PATTERN_PAIRS; k++) begin
      rotation[k] = {pattern[2*k+1], pattern[2*k+1] ^ pattern[2*k]};
    end
  end

  // Register each pair's sum index and turn alongside the pair sums. The select lines then
  // start from flops, and a word is correlated with the pattern present when it entered.
  always_ff @(posedge clk) begin
    for (int m = 0; m < PATTERN_PAIRS; m++) begin
      difference[m] <= rotation[2*m+1] - rotation[2*m];
      swap[m] <= rotation[2*m][0];
      negate_i[m] <= rotation[2*m][1];
      negate_q[m] <= rotation[2*m][1] ^ rotation[2*m][0];
    end
  end

  // Negate by inverting the bits, and add the missing ones with the groups.
  always_comb begin
    negations_i = '0;
    negations_q = '0;
    for (int m = 0; m < PATTERN_PAIRS; m++) begin
      negations_i = negations_i + CORRECTION_WIDTH'(rotation[2*m][1]);
      negations_q = negations_q + CORRECTION_WIDTH'(rotation[2*m][1] ^ rotation[2*m][0]);
    end
  end

  // delay the corrections to the stage of the group sums
  always_ff @(posedge clk) begin
    negated_i <= negations_i;
    negated_q <= negations_q;
    correction_i <= negated_i;
    correction_q <= negated_q;
  end

  // Decode each pair's sum index into four select lines, all low while the slot is idle.
  // The shared pair sums then stop at the first gate of every term and the group adders
  // keep still. The group registers load only when active is high, so they take the same
  // terms as with the select unqualified.
  always_comb begin
    for (int m = 0; m < PATTERN_PAIRS; m++) begin
      for (int d = 0; d < 4; d++) begin
        index_select[m][d] = active && difference[m] == 2'(d);
      end
    end
  end

  // pick the pair sums for every offset
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      for (int m = 0; m < PATTERN_PAIRS; m++) begin
        picked_i[o][m] = '0;
        picked_q[o][m] = '0;
        for (int d = 0; d < 4; d++) begin
          picked_i[o][m] = picked_i[o][m] | ({PAIR_SUM_WIDTH{index_select[m][d]}} & sum_i[o+2*m][d]);
          picked_q[o][m] = picked_q[o][m] | ({PAIR_SUM_WIDTH{index_select[m][d]}} & sum_q[o+2*m][d]);
        end
      end
    end
  end

  // turn the picked sums
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      for (int m = 0; m < PATTERN_PAIRS; m++) begin
        if (swap[m]) begin
          term_i[o][m] = picked_q[o][m] ^ {PAIR_SUM_WIDTH{negate_i[m]}};
          term_q[o][m] = picked_i[o][m] ^ {PAIR_SUM_WIDTH{negate_q[m]}};
        end else begin
          term_i[o][m] = picked_i[o][m] ^ {PAIR_SUM_WIDTH{negate_i[m]}};
          term_q[o][m] = picked_q[o][m] ^ {PAIR_SUM_WIDTH{negate_q[m]}};
        end
      end
    end
  end

  // add the terms in groups of four
  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_i[o][g] <= group_t'(term_i[o][GROUP_PAIRS*g])
                       + group_t'(term_i[o][GROUP_PAIRS*g+1])
                       + group_t'(term_i[o][GROUP_PAIRS*g+2])
                       + group_t'(term_i[o][GROUP_PAIRS*g+3]);
        group_q[o][g] <= group_t'(term_q[o][GROUP_PAIRS*g])
                       + group_t'(term_q[o][GROUP_PAIRS*g+1])
                       + group_t'(term_q[o][GROUP_PAIRS*g+2])
                       + group_t'(term_q[o][GROUP_PAIRS*g+3]);
      end
    end
  end

  // add the groups and the corrections
  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      corr_i[o] <= corr_t'(group_i[o][0]) + corr_t'(group_i[o][1]) + corr_t'(group_i[o][2]) + corr_t'(group_i[o][3])
                 + corr_t'(correction_i);
      corr_q[o] <= corr_t'(group_q[o][0]) + corr_t'(group_q[o][1]) + corr_t'(group_q[o][2]) + corr_t'(group_q[o][3])
                 + corr_t'(correction_q);
    end
  end

endmodule
