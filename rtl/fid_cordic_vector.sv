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

  // steps per cycle: the quarter turn with steps 0 and 1, then 3, 3, 2 and 2
  localparam int FIRST_STEP [STAGES] = '{1, 2, 5, 8, 10};
  localparam int LAST_STEP [STAGES] = '{1, 4, 7, 9, 11};

  logic signed [W-1:0]    x_stage [STAGES];
  logic signed [W-1:0]    y_stage [STAGES];
  logic [ANGLE_WIDTH-1:0] z_stage [STAGES];
  logic [11:0]            direction_stage [STAGES];
  logic [STAGES-1:0]      valid_stage;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic signed [W-1:0]    x_next;
    logic signed [W-1:0]    y_next;
    logic [ANGLE_WIDTH-1:0] z_next;
    logic [11:0]            direction_next;
    logic                   load;

    always_comb begin
      logic signed [W-1:0]    x;
      logic signed [W-1:0]    y;
      logic signed [W-1:0]    x_old;
      logic [ANGLE_WIDTH-1:0] z;
      logic                   quarter_positive;
      logic                   step_positive;

      if (stage == 0) begin
        x_old = W'(signed'(x_in));
        y = W'(signed'(y_in));

        // Fold the quarter-turn step into step 0, since after it y is -x or x and the
        // sign of step 0 is known from x alone. Each result is then one sum of x and y.
        quarter_positive = !y[W-1];
        step_positive = quarter_positive ? (x_old[W-1] || x_old == '0) : !x_old[W-1];
        case ({quarter_positive, step_positive})
          2'b11: begin
            x = y - x_old;
            y = -x_old - y;
          end
          2'b10: begin
            x = y + x_old;
            y = y - x_old;
          end
          2'b01: begin
            x = x_old - y;
            y = x_old + y;
          end
          default: begin
            x = -x_old - y;
            y = x_old - y;
          end
        endcase
        z = quarter_positive ? QUARTER_TURN : -QUARTER_TURN;
        z = step_positive ? z + ATAN[0] : z - ATAN[0];
      end else begin
        x = x_stage[stage-1];
        y = y_stage[stage-1];
        z = z_stage[stage-1];
      end

      // Add the angles of the previous stage's later steps here, from their registered
      // signs, so that no angle sum waits for the sign of the third step in a cycle.
      if (stage >= 2) begin
        for (int step = FIRST_STEP[stage-1]; step <= LAST_STEP[stage-1]; step++) begin
          z = direction_stage[stage-1][step] ? z + ATAN[step] : z - ATAN[step];
        end
      end

      // rotate towards y = 0
      direction_next = '0;
      for (int step = FIRST_STEP[stage]; step <= LAST_STEP[stage]; step++) begin
        x_old = x;
        direction_next[step] = !y[W-1];
        if (!y[W-1]) begin
          x = x + (y >>> step);
          y = y - (x_old >>> step);
        end else begin
          x = x - (y >>> step);
          y = y + (x_old >>> step);
        end
        if (stage == 0 || stage == STAGES - 1) begin
          z = direction_next[step] ? z + ATAN[step] : z - ATAN[step];
        end
      end

      x_next = x;
      y_next = y;
      z_next = z;
    end

    if (stage == 0) begin : g_first
      assign load = valid_in;
    end else begin : g_later
      assign load = valid_stage[stage-1];
    end

    // hold the data between measurements to save power
    always_ff @(posedge clk) begin
      if (load) begin
        x_stage[stage] <= x_next;
        y_stage[stage] <= y_next;
        z_stage[stage] <= z_next;
        direction_stage[stage] <= direction_next;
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
