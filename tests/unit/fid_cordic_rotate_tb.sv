// Rotation CORDIC unit testbench

module fid_cordic_rotate_tb;
  import fid_pkg::*;

  localparam int MAX_VECTORS = 65536;
  localparam int MAX_LATENCY = 16;

  logic clk = 1'b0;
  logic [CORDIC_ROTATE_WIDTH-1:0] x_in = '0;
  logic [CORDIC_ROTATE_WIDTH-1:0] y_in = '0;
  logic [ROTATE_ANGLE_WIDTH-1:0] angle_in = '0;
  logic [CORDIC_ROTATE_WIDTH-1:0] x_out;
  logic [CORDIC_ROTATE_WIDTH-1:0] y_out;

  fid_cordic_rotate dut (
    .clk      (clk),
    .x_in     (x_in),
    .y_in     (y_in),
    .angle_in (angle_in),
    .x_out    (x_out),
    .y_out    (y_out)
  );

  always #1 clk = ~clk;

  logic [15:0] vector_x [MAX_VECTORS];
  logic [15:0] vector_y [MAX_VECTORS];
  logic [15:0] vector_angle [MAX_VECTORS];
  logic [31:0] expected [MAX_VECTORS];
  logic [31:0] alternative [MAX_VECTORS];
  logic [31:0] observed [MAX_VECTORS + MAX_LATENCY];
  int vector_count = 0;

  // Read the vectors written by the model
  task automatic read_vectors(string path);
    int file;
    string line;
    logic [111:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL fid_cordic_rotate: cannot open %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 28 || line.substr(0, 1) == "//") continue;
      void'($sscanf(line, "%h", value));
      vector_x[vector_count] = value[111:96];
      vector_y[vector_count] = value[95:80];
      vector_angle[vector_count] = value[79:64];
      expected[vector_count] = value[63:32];
      alternative[vector_count] = value[31:0];
      vector_count++;
    end
    $fclose(file);
  endtask

  // Count mismatches for a latency guess
  function automatic int errors_at(int latency, bit use_alternative);
    int count = 0;
    for (int i = 0; i < vector_count; i++) begin
      if (observed[i + latency] !== (use_alternative ? alternative[i] : expected[i])) count++;
    end
    return count;
  endfunction

  initial begin
    string path;
    int best_latency;
    int best_errors;
    int alternative_errors;
    if (!$value$plusargs("vectors=%s", path)) path = "cordic_rotate.hex";
    read_vectors(path);
    $display("[cordic_rotate] %0d vectors from %s", vector_count, path);

    // Send one vector a cycle and record the outputs of every cycle before the next input
    repeat (4) @(negedge clk);
    for (int i = 0; i < vector_count + MAX_LATENCY; i++) begin
      if (i < vector_count) begin
        x_in = vector_x[i];
        y_in = vector_y[i];
        angle_in = vector_angle[i][ROTATE_ANGLE_WIDTH-1:0];
      end
      @(negedge clk);
      observed[i] = {x_out, y_out};
    end

    // The module has no valid flag, so find the latency that matches best. The angle port is
    // taken as the start value z of the iteration, which is minus the de-rotation angle.
    best_latency = 0;
    best_errors = vector_count + 1;
    for (int latency = 0; latency < MAX_LATENCY; latency++) begin
      int count;
      count = errors_at(latency, 1'b0);
      if (count < best_errors) begin
        best_errors = count;
        best_latency = latency;
      end
    end
    alternative_errors = vector_count + 1;
    for (int latency = 0; latency < MAX_LATENCY; latency++) begin
      int count;
      count = errors_at(latency, 1'b1);
      if (count < alternative_errors) alternative_errors = count;
    end
    $display("[cordic_rotate] results follow the input by %0d clock edges, %0d mismatches", best_latency + 1,
             best_errors);
    $display("[cordic_rotate] with the angle port as the de-rotation angle instead: %0d mismatches", alternative_errors);

    if (best_errors == 0) begin
      $display("PASS fid_cordic_rotate_xy: %0d results bit-exact, %0d clock edges", vector_count,
               best_latency + 1);
    end else begin
      for (int i = 0, shown = 0; i < vector_count && shown < 10; i++) begin
        if (observed[i + best_latency] !== expected[i]) begin
          shown++;
          $display("  vector %0d: x %0d y %0d z %0d gives x %0d y %0d, expected x %0d y %0d", i,
                   $signed(vector_x[i]), $signed(vector_y[i]), vector_angle[i],
                   $signed(observed[i + best_latency][31:16]), $signed(observed[i + best_latency][15:0]),
                   $signed(expected[i][31:16]), $signed(expected[i][15:0]));
        end
      end
      $display("FAIL fid_cordic_rotate_xy: %0d of %0d results differ", best_errors, vector_count);
    end
    $finish;
  end

endmodule
