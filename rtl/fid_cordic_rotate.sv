// Rotation CORDIC

module fid_cordic_rotate
  import fid_pkg::*;
(
  input  logic                          clk,
  input  logic [CORDIC_ROTATE_WIDTH-1:0] x_in,
  input  logic [CORDIC_ROTATE_WIDTH-1:0] y_in,
  input  logic [ROTATE_ANGLE_WIDTH-1:0]  angle_in,
  output logic [CORDIC_ROTATE_WIDTH-1:0] x_out,
  output logic [CORDIC_ROTATE_WIDTH-1:0] y_out
);

  localparam int W = CORDIC_ROTATE_WIDTH;
  localparam int A = ROTATE_ANGLE_WIDTH;
  localparam int STAGES = 10;

  localparam logic [A-1:0] QUARTER_TURN = A'(4096);

  // arctangent of 2^-i, a turn is 2^14
  localparam logic [A-1:0] ATAN [STAGES] = '{
    14'd2048, 14'd1209, 14'd639, 14'd324, 14'd163,
    14'd81, 14'd41, 14'd20, 14'd10, 14'd5
  };

  logic signed [W-1:0] x_stage [STAGES];
  logic signed [W-1:0] y_stage [STAGES];
  logic [A-1:0]        z_stage [STAGES-1];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic signed [W-1:0] x_next;
    logic signed [W-1:0] y_next;

    if (stage == 0) begin : g_first
      logic         quarter_positive;
      logic         step_positive;
      logic [A-1:0] z_quarter;
      logic [A-1:0] z_next;

      // Fold the quarter-turn step into step 0. Both signs come from the angle alone,
      // so each result is one sum of x and y.
      assign quarter_positive = !angle_in[A-1];
      assign z_quarter = quarter_positive ? angle_in - QUARTER_TURN : angle_in + QUARTER_TURN;
      assign step_positive = !z_quarter[A-1];
      assign z_next = step_positive ? z_quarter - ATAN[0] : z_quarter + ATAN[0];

      always_ff @(posedge clk) begin
        z_stage[0] <= z_next;
      end

      always_comb begin
        logic signed [W-1:0] x;
        logic signed [W-1:0] y;

        x = signed'(x_in);
        y = signed'(y_in);
        case ({quarter_positive, step_positive})
          2'b11: begin
            x_next = -y - x;
            y_next = x - y;
          end
          2'b10: begin
            x_next = x - y;
            y_next = x + y;
          end
          2'b01: begin
            x_next = y + x;
            y_next = y - x;
          end
          default: begin
            x_next = y - x;
            y_next = -x - y;
          end
        endcase
      end
    end else begin : g_step
      logic step_positive;

      // rotate by the arctangent towards z = 0
      assign step_positive = !z_stage[stage-1][A-1];

      always_comb begin
        if (step_positive) begin
          x_next = x_stage[stage-1] - (y_stage[stage-1] >>> stage);
          y_next = y_stage[stage-1] + (x_stage[stage-1] >>> stage);
        end else begin
          x_next = x_stage[stage-1] + (y_stage[stage-1] >>> stage);
          y_next = y_stage[stage-1] - (x_stage[stage-1] >>> stage);
        end
      end

      // the last step leaves no angle to carry
      if (stage < STAGES - 1) begin : g_angle
        always_ff @(posedge clk) begin
          if (step_positive) begin
            z_stage[stage] <= z_stage[stage-1] - ATAN[stage];
          end else begin
            z_stage[stage] <= z_stage[stage-1] + ATAN[stage];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      x_stage[stage] <= x_next;
      y_stage[stage] <= y_next;
    end
  end

  assign x_out = x_stage[STAGES-1];
  assign y_out = y_stage[STAGES-1];

endmodule
