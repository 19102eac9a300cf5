// Vectoring CORDIC unit testbench

module fid_cordic_vector_tb;
  import fid_pkg::*;

  localparam int MAX_VECTORS = 65536;
  localparam int SPEC_LATENCY = 5;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic flush = 1'b0;
  logic valid_in = 1'b0;
  logic [CORR_WIDTH-1:0] x_in = '0;
  logic [CORR_WIDTH-1:0] y_in = '0;
  logic valid_out;
  logic [ANGLE_WIDTH-1:0] angle;
  logic [FIRST_SIGNS-1:0] signs;

  // Find the first signs as the peak detector does ahead of its register, with no cycle
  // between, so that the pair is checked against the model.
  assign signs = cordic_first_signs(x_in, y_in);

  fid_cordic_vector dut (
    .clk       (clk),
    .reset_n   (reset_n),
    .flush     (flush),
    .valid_in  (valid_in),
    .x_in      (x_in),
    .y_in      (y_in),
    .signs_in  (signs),
    .valid_out (valid_out),
    .angle     (angle)
  );

  always #1 clk = ~clk;

  logic [15:0] vector_x [MAX_VECTORS];
  logic [15:0] vector_y [MAX_VECTORS];
  logic [15:0] vector_angle [MAX_VECTORS];
  int vector_count = 0;
  int sent_cycle [MAX_VECTORS];
  int received = 0;
  int mismatches = 0;
  int latency_errors = 0;
  int cycle = 0;

  // Read the vectors written by the model
  task automatic read_vectors(string path);
    int file;
    string line;
    logic [47:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL fid_cordic_vector: cannot open %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 12 || line.substr(0, 1) == "//") continue;
      void'($sscanf(line, "%h", value));
      vector_x[vector_count] = value[47:32];
      vector_y[vector_count] = value[31:16];
      vector_angle[vector_count] = value[15:0];
      vector_count++;
    end
    $fclose(file);
  endtask

  // Check each result in order
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_n && valid_out) begin
      if (received >= vector_count) begin
        mismatches++;
        if (mismatches <= 10) $display("  extra result at cycle %0d", cycle);
      end else begin
        if (angle !== vector_angle[received]) begin
          mismatches++;
          if (mismatches <= 10)
            $display("  vector %0d: x %0d y %0d angle %h, expected %h", received,
                     $signed(vector_x[received]), $signed(vector_y[received]), angle, vector_angle[received]);
        end
        if (cycle - sent_cycle[received] != SPEC_LATENCY) begin
          latency_errors++;
          if (latency_errors <= 3)
            $display("  vector %0d: latency %0d cycles, expected %0d", received, cycle - sent_cycle[received],
                     SPEC_LATENCY);
        end
      end
      received <= received + 1;
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "cordic_vector.hex";
    read_vectors(path);
    $display("[cordic_vector] %0d vectors from %s", vector_count, path);

    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);

    // Send the vectors, leaving an idle cycle now and then
    for (int i = 0; i < vector_count; i++) begin
      if (i % 7 == 3) begin
        valid_in = 1'b0;
        @(negedge clk);
      end
      valid_in = 1'b1;
      x_in = vector_x[i][CORR_WIDTH-1:0];
      y_in = vector_y[i][CORR_WIDTH-1:0];
      sent_cycle[i] = cycle;
      @(negedge clk);
    end
    valid_in = 1'b0;
    repeat (20) @(negedge clk);

    if (mismatches == 0 && received == vector_count)
      $display("PASS fid_cordic_vector_angle: %0d angles bit-exact", received);
    else
      $display("FAIL fid_cordic_vector_angle: %0d mismatches, %0d of %0d results", mismatches, received,
               vector_count);
    if (latency_errors == 0 && received > 0)
      $display("PASS fid_cordic_vector_latency: %0d cycles", SPEC_LATENCY);
    else
      $display("FAIL fid_cordic_vector_latency: %0d results off %0d cycles", latency_errors, SPEC_LATENCY);
    $finish;
  end

endmodule
