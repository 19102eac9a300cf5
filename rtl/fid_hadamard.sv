// Streaming Hadamard transform

module fid_hadamard
  import fid_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    group_valid,
  input  logic [3:0]              group_index,
  input  logic [4*SOFT_WIDTH-1:0] group_soft,
  input  logic [BIN_WIDTH-1:0]    threshold,
  output logic                    done,
  output logic                    pass,
  output logic [FORMAT_WIDTH-1:0] format,
  output logic [BIN_WIDTH-1:0]    metric
);

  localparam int BINS = 64;
  localparam int PARTIAL_WIDTH = SOFT_WIDTH + 2;
  localparam int BATCH = 32;
  localparam int LEVELS = 5;

  // add the four symbols with the signs of row r of the 4-point transform
  function automatic logic signed [PARTIAL_WIDTH-1:0] partial_sum(logic [1:0] row, logic [4*SOFT_WIDTH-1:0] values);
    logic signed [PARTIAL_WIDTH-1:0] sum;
    sum = '0;
    for (int symbol = 0; symbol < 4; symbol++) begin
      if (^(row & 2'(symbol))) begin
        sum = sum - PARTIAL_WIDTH'(signed'(values[symbol*SOFT_WIDTH +: SOFT_WIDTH]));
      end else begin
        sum = sum + PARTIAL_WIDTH'(signed'(values[symbol*SOFT_WIDTH +: SOFT_WIDTH]));
      end
    end
    return sum;
  endfunction

  // four-point transforms of the group
  logic                            transform_valid;
  logic                            transform_first;
  logic                            transform_last;
  logic signed [PARTIAL_WIDTH-1:0] partial [4];
  logic [15:0]                     flip;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transform_valid <= 1'b0;
    end else begin
      transform_valid <= group_valid;
    end
  end

  // The group inputs hold between groups, so these registers need no load enable.
  always_ff @(posedge clk) begin
    transform_first <= group_index == 4'd0;
    transform_last <= group_index == 4'd15;
    for (int row = 0; row < 4; row++) begin
      partial[row] <= partial_sum(2'(row), group_soft);
    end
    for (int high = 0; high < 16; high++) begin
      flip[high] <= ^(4'(high) & group_index);
    end
  end

  // accumulate the bins behind their own clock gate
  logic                        accumulator_clk;
  logic signed [BIN_WIDTH-1:0] accumulator [BINS];

  fid_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (transform_valid),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int row = 0; row < BINS; row++) begin
      logic signed [BIN_WIDTH-1:0] base;
      logic signed [BIN_WIDTH-1:0] term;
      base = transform_first ? '0 : accumulator[row];
      term = BIN_WIDTH'(partial[row % 4]);
      if (flip[row / 4]) begin
        accumulator[row] <= base - term;
      end else begin
        accumulator[row] <= base + term;
      end
    end
  end

  // search the bins in two batches of 32
  logic search_first;
  logic search_second;
  logic search_load;

  assign search_load = search_first | search_second;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      search_first <= 1'b0;
      search_second <= 1'b0;
    end else begin
      search_first <= transform_valid & transform_last;
      search_second <= search_first;
    end
  end

  // run the search pipeline on its own gated clock, only while it holds a batch
  logic [LEVELS:0]        level_valid;
  logic [LEVELS:0]        level_second;
  logic                   search_clk;
  logic [BIN_WIDTH-1:0]   magnitude [LEVELS+1][BATCH];
  logic [BATCH-1:0]       negative [LEVELS+1];      // a packed word per level, so every tool names its bits alike
  logic [LEVELS-1:0]      position [LEVELS+1][BATCH];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level_valid <= '0;
      level_second <= '0;
    end else begin
      level_valid <= {level_valid[LEVELS-1:0], search_load};
      level_second <= {level_second[LEVELS-1:0], search_second};
    end
  end

  fid_clock_gate u_search_clock_gate (
    .clk       (clk),
    .enable    (search_load | (|level_valid[LEVELS-1:0])),
    .scan_en   (scan_en),
    .gated_clk (search_clk)
  );

  // take magnitudes
  always_ff @(posedge search_clk) begin
    for (int entry = 0; entry < BATCH; entry++) begin
      logic signed [BIN_WIDTH-1:0] value;
      value = search_second ? accumulator[entry + BATCH] : accumulator[entry];
      negative[0][entry] <= value < 0;
      magnitude[0][entry] <= value < 0 ? BIN_WIDTH'(-value) : BIN_WIDTH'(value);
      position[0][entry] <= '0;
    end
  end

  // Keep the lower bin unless the upper one is strictly larger, so that a tie goes to the lowest index.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int ENTRIES = BATCH >> level;

    always_ff @(posedge search_clk) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (magnitude[level-1][2*entry+1] > magnitude[level-1][2*entry]) begin
          magnitude[level][entry] <= magnitude[level-1][2*entry+1];
          negative[level][entry] <= negative[level-1][2*entry+1];
          position[level][entry] <= position[level-1][2*entry+1] | LEVELS'(1 << (level - 1));
        end else begin
          magnitude[level][entry] <= magnitude[level-1][2*entry];
          negative[level][entry] <= negative[level-1][2*entry];
          position[level][entry] <= position[level-1][2*entry];
        end
      end
    end
  end

  // keep the first batch and decide on the second
  logic [BIN_WIDTH-1:0] best_magnitude;
  logic                 best_negative;
  logic [LEVELS-1:0]    best_position;
  logic                 best_above;
  logic                 best_reserved;
  logic                 winner_above;
  logic                 second_wins;

  assign winner_above = magnitude[LEVELS][0] > threshold;
  assign second_wins = magnitude[LEVELS][0] > best_magnitude;

  always_ff @(posedge clk) begin
    if (level_valid[LEVELS] && !level_second[LEVELS]) begin
      best_magnitude <= magnitude[LEVELS][0];
      best_negative <= negative[LEVELS][0];
      best_position <= position[LEVELS][0];
      best_above <= winner_above;
      best_reserved <= position[LEVELS][0] == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= level_valid[LEVELS] & level_second[LEVELS];
    end
  end

  // Row 0 is reserved, and it can only win from the first batch.
  always_ff @(posedge clk) begin
    if (level_valid[LEVELS] && level_second[LEVELS]) begin
      if (second_wins) begin
        pass <= winner_above;
        format <= {negative[LEVELS][0], 1'b1, position[LEVELS][0]};
        metric <= magnitude[LEVELS][0];
      end else begin
        pass <= best_above & !best_reserved;
        format <= {best_negative, 1'b0, best_position};
        metric <= best_magnitude;
      end
    end
  end

endmodule
