// Magnitude and peak decision

module fid_peak_detector
  import fid_pkg::*;
(
  input  logic                             clk,
  input  logic [3:0][CORR_WIDTH-1:0]       corr_i,
  input  logic [3:0][CORR_WIDTH-1:0]       corr_q,
  input  logic [MAGNITUDE_WIDTH-1:0]       threshold,
  output logic                             hit,
  output logic [1:0]                       offset,
  output logic [CORR_WIDTH-1:0]            peak_i,
  output logic [CORR_WIDTH-1:0]            peak_q,
  output logic [FIRST_SIGNS-1:0]           peak_signs
);

  localparam int SQUARE_WIDTH = 2*CORR_WIDTH - 3;
  localparam int POWER_WIDTH = SQUARE_WIDTH + 1;

  typedef logic signed [2*CORR_WIDTH-1:0] product_t;

  logic [SQUARE_WIDTH-1:0]        square_i [4];
  logic [SQUARE_WIDTH-1:0]        square_q [4];
  logic [POWER_WIDTH-1:0]         power [4];
  logic [MAGNITUDE_WIDTH-1:0]     magnitude [4];
  logic [3:0][CORR_WIDTH-1:0]     delayed_i;
  logic [3:0][CORR_WIDTH-1:0]     delayed_q;
  logic                           greater [4][4];
  logic [3:0]                     best;
  logic [3:0]                     above;
  logic [FIRST_SIGNS-1:0]         signs [4];

  // Square each component. A correlation never passes 8,192 in magnitude, so a square
  // fits 27 bits and the power 28.
  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      square_i[o] <= SQUARE_WIDTH'(product_t'($signed(corr_i[o])) * product_t'($signed(corr_i[o])));
      square_q[o] <= SQUARE_WIDTH'(product_t'($signed(corr_q[o])) * product_t'($signed(corr_q[o])));
    end
    delayed_i <= corr_i;
    delayed_q <= corr_q;
  end

  // add the squares and drop seven bits
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      power[o] = POWER_WIDTH'(square_i[o]) + POWER_WIDTH'(square_q[o]);
      magnitude[o] = MAGNITUDE_WIDTH'(power[o][POWER_WIDTH-1:7]);
    end
  end

  // compare every pair of offsets and each offset with the threshold
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        greater[a][b] = magnitude[a] > magnitude[b];
      end
      above[a] = magnitude[a] > threshold;
    end
  end

  // Pick the largest magnitude. An offset wins over a lower one only when strictly greater,
  // so the lowest offset wins a tie.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      best[a] = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (b < a && !greater[a][b]) begin
          best[a] = 1'b0;
        end
        if (b > a && greater[b][a]) begin
          best[a] = 1'b0;
        end
      end
    end
  end

  // Find the signs of the vectoring CORDIC's first steps for each offset beside the
  // magnitude, so that the CORDIC's first stage starts with them known.
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      signs[o] = cordic_first_signs(delayed_i[o], delayed_q[o]);
    end
  end

  // register the winner
  always_ff @(posedge clk) begin
    hit <= |(best & above);
    offset <= {best[3] | best[2], best[3] | best[1]};
    peak_i <= ({CORR_WIDTH{best[0]}} & delayed_i[0])
            | ({CORR_WIDTH{best[1]}} & delayed_i[1])
            | ({CORR_WIDTH{best[2]}} & delayed_i[2])
            | ({CORR_WIDTH{best[3]}} & delayed_i[3]);
    peak_q <= ({CORR_WIDTH{best[0]}} & delayed_q[0])
            | ({CORR_WIDTH{best[1]}} & delayed_q[1])
            | ({CORR_WIDTH{best[2]}} & delayed_q[2])
            | ({CORR_WIDTH{best[3]}} & delayed_q[3]);
    peak_signs <= ({FIRST_SIGNS{best[0]}} & signs[0])
                | ({FIRST_SIGNS{best[1]}} & signs[1])
                | ({FIRST_SIGNS{best[2]}} & signs[2])
                | ({FIRST_SIGNS{best[3]}} & signs[3]);
  end

endmodule
