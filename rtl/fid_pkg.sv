// Sacile-FID parameters

package fid_pkg;

  // hypothesis slots
  parameter int HYPOTHESES = 2;
  parameter int PATTERNS = 16;
  parameter int DWELLS = (PATTERNS + HYPOTHESES - 1) / HYPOTHESES;
  parameter int SLOT_WIDTH = 3;

  // stream timing in valid words
  parameter int DWELL_WORDS = 520;
  parameter int PILOT_SPACING = 256;
  parameter int SUPERFRAME_WORDS = 1792;
  parameter int BUFFER_DELAY = 1868;
  parameter int WORD_INDEX_WIDTH = 11;
  parameter int HEADER_DEADLINE = 64;

  // lock rules
  parameter int LOCK_MISS_LIMIT = 4;
  parameter int FRAME_MISS_LIMIT = 3;

  // correlator widths
  parameter int SYMBOL_WIDTH = 8;
  parameter int WINDOW_SYMBOLS = 35;
  parameter int PAIRS = 34;
  parameter int PAIR_SUM_WIDTH = 11;
  parameter int CORR_WIDTH = 15;
  parameter int MAGNITUDE_WIDTH = 22;

  // phase tracker widths
  parameter int CORDIC_VECTOR_WIDTH = 18;
  parameter int ANGLE_WIDTH = 16;
  parameter int PHASE_WIDTH = 24;
  parameter int FREQUENCY_WIDTH = 20;
  parameter int FIRST_SIGNS = 3;

  // header decoder widths
  parameter int CORDIC_ROTATE_WIDTH = 16;
  parameter int ROTATE_ANGLE_WIDTH = 14;
  parameter int SOFT_WIDTH = 12;
  parameter int BIN_WIDTH = 18;
  parameter int FORMAT_WIDTH = 7;

  // Find the signs of the quarter turn and steps 0 and 1 of the vectoring CORDIC, 1 where y
  // is not negative, quarter turn first. After the quarter turn y is -x or x, so step 0 takes
  // its sign from x alone, and y after step 0 is x or -x plus y or -y, whose sign gives step 1.
  function automatic logic [FIRST_SIGNS-1:0] cordic_first_signs(input logic [CORR_WIDTH-1:0] corr_i,
                                                                input logic [CORR_WIDTH-1:0] corr_q);
    logic signed [CORR_WIDTH:0] x;
    logic signed [CORR_WIDTH:0] y;
    logic signed [CORR_WIDTH:0] y_turned;
    logic                       quarter_positive;
    logic                       step_zero_positive;
    logic                       x_negative;
    logic                       y_negative;

    x = (CORR_WIDTH+1)'(signed'(corr_i));
    y = (CORR_WIDTH+1)'(signed'(corr_q));
    quarter_positive = !y[CORR_WIDTH];
    step_zero_positive = quarter_positive ? (x[CORR_WIDTH] || x == '0) : !x[CORR_WIDTH];
    x_negative = quarter_positive;
    y_negative = quarter_positive == step_zero_positive;
    y_turned = (x_negative ? ~x : x) + (y_negative ? ~y : y)
             + (CORR_WIDTH+1)'(x_negative) + (CORR_WIDTH+1)'(y_negative);
    return {quarter_positive, step_zero_positive, !y_turned[CORR_WIDTH]};
  endfunction

  // register defaults
  parameter logic [31:0] BLOCK_ID = 32'h5AC1_F1D0;
  parameter logic [21:0] PEAK_THRESHOLD_RESET = 22'd16384;
  parameter logic [17:0] HEADER_THRESHOLD_RESET = 18'd3360;
  parameter logic [3:0] KP_RESET = 4'd1;
  parameter logic [3:0] KI_RESET = 4'd12;

endpackage
