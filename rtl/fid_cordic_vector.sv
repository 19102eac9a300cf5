// Vectoring CORDIC

module fid_cordic_vector
  import fid_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   flush,
  input  logic                   valid_in,
  input  logic [CORR_WIDTH-1:0]  x_in,
  input  logic [CORR_WIDTH-1:0]  y_in,
  input  logic [FIRST_SIGNS-1:0] signs_in,
  output logic                   valid_out,
  output logic [ANGLE_WIDTH-1:0] angle
);

  localparam int W = CORDIC_VECTOR_WIDTH;
  localparam int STAGES = 5;

  localparam logic [ANGLE_WIDTH-1:0] QUARTER_TURN = ANGLE_WIDTH'(16384);

  // arctangent of 2^-i, a turn is 2^16
  localparam logic [ANGLE_WIDTH-1:0] ATAN [12] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

  // Two steps a cycle. Stage 0 takes the quarter turn and steps 0 and 1 as one sum, then
  // step 2, and the last stage takes steps 9 and 10 and only the sign of step 11.
  localparam int FIRST_STEP [STAGES] = '{2, 3, 5, 7, 9};
  localparam int LAST_STEP [STAGES] = '{2, 4, 6, 8, 10};

  // Sum the angles of count steps from first for their directions, the first step in the
  // highest bit. The sums are a table over the directions, so no adder waits for them.
  function automatic logic [ANGLE_WIDTH-1:0] step_angles(int first, int count, logic [3:0] directions);
    logic [ANGLE_WIDTH-1:0] sum;
    step_angles = '0;
    for (int combination = 0; combination < (1 << count); combination++) begin
      sum = '0;
      for (int k = 0; k < count; k++) begin
        sum = combination[count-1-k] ? sum + ATAN[first+k] : sum - ATAN[first+k];
      end
      if (directions == 4'(combination)) begin
        step_angles = sum;
      end
    end
  endfunction

  // angle of the quarter turn and steps 0 and 1, as a table over their directions
  function automatic logic [ANGLE_WIDTH-1:0] first_angles(logic [2:0] directions);
    logic [ANGLE_WIDTH-1:0] sum;
    first_angles = '0;
    for (int combination = 0; combination < 8; combination++) begin
      sum = combination[2] ? QUARTER_TURN : -QUARTER_TURN;
      sum = combination[1] ? sum + ATAN[0] : sum - ATAN[0];
      sum = combination[0] ? sum + ATAN[1] : sum - ATAN[1];
      if (directions == 3'(combination)) begin
        first_angles = sum;
      end
    end
  endfunction

  // Sum 3u + v + carry, where u and v are x and y in either order, each possibly negated,
  // as x + y + 2u. A negated input is taken inverted and its one goes into the constant, so
  // the sum is one carry-save row ahead of one adder.
  function automatic logic signed [W-1:0] triple_sum(logic signed [W-1:0] x, logic signed [W-1:0] y,
                                                     logic x_tripled, logic x_negative,
                                                     logic y_negative, logic carry);
    logic signed [W-1:0] x_term;
    logic signed [W-1:0] y_term;
    logic signed [W-1:0] u_term;
    logic [2:0]          ones;
    x_term = x_negative ? ~x : x;
    y_term = y_negative ? ~y : y;
    u_term = x_tripled ? x_term : y_term;
    ones = 3'(x_negative) + 3'(y_negative) + 3'(carry) + 3'(x_tripled ? x_negative : y_negative) * 3'd2;
    return x_term + y_term + (u_term <<< 1) + W'(ones);
  endfunction

  logic signed [W-1:0]    x_stage [STAGES-1];
  logic signed [W-1:0]    y_stage [STAGES-1];
  logic [ANGLE_WIDTH-1:0] z_stage [STAGES];
  logic                   direction_stage [STAGES-1];
  logic [STAGES-1:0]      valid_stage;

  // Take the quarter turn and steps 0 and 1 in one sum, with their signs found ahead of the
  // peak register. The quarter turn and step 0 give x1 = a x + b y and y1 = c x + e y, with
  // a, b, c and e of 1 or -1. Since 2 x1 is even, step 1 gives x2 = (2 x1 + y1) >>> 1 when
  // positive and (2 x1 - y1 + 1) >>> 1 when negative, and y2 likewise, and each such sum is
  // 3u + v over the inputs in one order or the other.
  logic signed [W-1:0] x_first;
  logic signed [W-1:0] y_first;

  always_comb begin
    logic signed [W-1:0] x;
    logic signed [W-1:0] y;
    logic                quarter_positive;
    logic                step_zero_positive;
    logic                step_one_positive;
    logic                a_negative;
    logic                b_negative;
    logic                c_negative;
    logic                e_negative;
    logic                a_equals_c;

    x = W'(signed'(x_in));
    y = W'(signed'(y_in));
    {quarter_positive, step_zero_positive, step_one_positive} = signs_in;
    a_negative = quarter_positive == step_zero_positive;
    b_negative = !quarter_positive;
    c_negative = quarter_positive;
    e_negative = quarter_positive == step_zero_positive;

    // Triple x where its coefficient, 2a + c or 2a - c in x2 and 2c - a or 2c + a in y2, is
    // 3 or -3, and y elsewhere.
    a_equals_c = a_negative == c_negative;
    x_first = triple_sum(x, y, a_equals_c == step_one_positive, a_negative, b_negative,
                         !step_one_positive) >>> 1;
    y_first = triple_sum(x, y, a_equals_c != step_one_positive, c_negative, e_negative,
                         step_one_positive) >>> 1;
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic signed [W-1:0]    x_next;
    logic signed [W-1:0]    y_next;
    logic [ANGLE_WIDTH-1:0] z_next;
    logic                   direction_next;
    logic                   load;

    always_comb begin
      logic signed [W-1:0]    x;
      logic signed [W-1:0]    y;
      logic signed [W-1:0]    x_old;
      logic [11:0]            direction;
      logic                   last_positive;
      logic [ANGLE_WIDTH-1:0] z_candidate [4];

      if (stage == 0) begin
        x = x_first;
        y = y_first;
      end else begin
        x = x_stage[stage-1];
        y = y_stage[stage-1];
      end

      // rotate towards y = 0
      direction = '0;
      for (int step = FIRST_STEP[stage]; step <= LAST_STEP[stage]; step++) begin
        x_old = x;
        direction[step] = !y[W-1];
        if (!y[W-1]) begin
          x = x + (y >>> step);
          y = y - (x_old >>> step);
        end else begin
          x = x - (y >>> step);
          y = y + (x_old >>> step);
        end
      end
      last_positive = !y[W-1];

      // Add the angle of the previous stage's last step here, from its registered sign,
      // together with that of this stage's first step, whose sign is known at the start.
      if (stage == 0) begin
        z_next = first_angles(signs_in);
      end else if (stage < STAGES - 1) begin
        z_next = z_stage[stage-1]
               + step_angles(LAST_STEP[stage-1], 2,
                             {2'b00, direction_stage[stage-1], direction[FIRST_STEP[stage]]});
      end else begin
        // Sum each choice of the signs of steps 10 and 11 from the start of the cycle, and
        // pick one when they are known, since the sign of step 11 comes last.
        for (int choice = 0; choice < 4; choice++) begin
          z_candidate[choice] = z_stage[stage-1]
                              + step_angles(8, 4, {direction_stage[stage-1], direction[9], 2'(choice)});
        end
        z_next = z_candidate[{direction[10], last_positive}];
      end

      x_next = x;
      y_next = y;
      direction_next = direction[LAST_STEP[stage]];
    end

    if (stage == 0) begin : g_first
      assign load = valid_in;
    end else begin : g_later
      assign load = valid_stage[stage-1];
    end

    // hold the data between measurements to save power
    always_ff @(posedge clk) begin
      if (load) begin
        z_stage[stage] <= z_next;
      end
    end

    if (stage < STAGES - 1) begin : g_rotation
      always_ff @(posedge clk) begin
        if (load) begin
          x_stage[stage] <= x_next;
          y_stage[stage] <= y_next;
          direction_stage[stage] <= direction_next;
        end
      end
    end
  end

  // track valid
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[STAGES-2:0], valid_in};
    end
  end

  assign valid_out = valid_stage[STAGES-1];
  assign angle = z_stage[STAGES-1];

endmodule
