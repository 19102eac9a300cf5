// Vectoring CORDIC idle hold testbench

module fid_cordic_vector_idle_tb;
  import fid_pkg::*;

  localparam int MAX_VECTORS = 65536;
  localparam int STAGES = 5;
  localparam int STATE_WIDTH = 2 * CORDIC_VECTOR_WIDTH + 1 + ANGLE_WIDTH;
  localparam int GAP_KINDS = 9;
  localparam int GAP_LENGTHS [GAP_KINDS] = '{1, 2, 3, 4, 5, 6, 7, 11, 24};
  localparam int FLUSH_EVERY = 10;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic flush = 1'b0;
  logic valid_in = 1'b0;
  logic [CORR_WIDTH-1:0] x_in = '0;
  logic [CORR_WIDTH-1:0] y_in = '0;
  logic [FIRST_SIGNS-1:0] signs;
  logic valid_out;
  logic [ANGLE_WIDTH-1:0] angle;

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

  // Read the vectors written by the model
  task automatic read_vectors(string path);
    int file;
    string line;
    logic [47:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL fid_cordic_vector_idle: cannot open %s", path);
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

  // Fill idle inputs from a fixed sequence, so that both simulators see the same
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Follow valid and the vector number through the stages
  logic [STAGES-1:0] shadow_valid = '0;
  int shadow_id [STAGES];
  int current_id = 0;
  int sent = 0;
  int dropped = 0;

  always @(posedge clk) begin
    if (!reset_n || flush) begin
      if (reset_n) dropped += $countones(shadow_valid[STAGES-2:0]) + int'(valid_in);
      shadow_valid <= '0;
    end else begin
      shadow_valid <= {shadow_valid[STAGES-2:0], valid_in};
    end
    shadow_id[0] <= current_id;
    for (int stage = 1; stage < STAGES; stage++) begin
      shadow_id[stage] <= shadow_id[stage-1];
    end
  end

  // Check each result against its vector, and valid against the shadow
  logic checking = 1'b0;
  int received = 0;
  int mismatches = 0;

  always @(negedge clk) begin
    if (checking) begin
      if (valid_out !== shadow_valid[STAGES-1]) begin
        mismatches++;
        if (mismatches <= 10) $display("  valid_out %b where %b is expected at %0t", valid_out,
                                       shadow_valid[STAGES-1], $time);
      end else if (valid_out) begin
        if (angle !== vector_angle[shadow_id[STAGES-1]]) begin
          mismatches++;
          if (mismatches <= 10)
            $display("  vector %0d: angle %h, expected %h", shadow_id[STAGES-1], angle,
                     vector_angle[shadow_id[STAGES-1]]);
        end
        received++;
      end
    end
  end

  // Watch every stage register. A stage may change only at an edge where a valid
  // measurement enters it. The stage's next value is sampled too, to count the idle
  // edges at which a wrongful load would have shown.
  int idle_edges [STAGES];
  int exposed_edges [STAGES];
  int idle_changes [STAGES];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_watch
    logic [STATE_WIDTH-1:0] state;
    logic [STATE_WIDTH-1:0] next_state;
    logic [STATE_WIDTH-1:0] previous;
    logic                   load;
    logic                   exposed;

    if (stage < STAGES - 1) begin : g_rotation
      assign state = {dut.x_stage[stage], dut.y_stage[stage], dut.direction_stage[stage], dut.z_stage[stage]};
      assign next_state = {dut.g_stage[stage].x_next, dut.g_stage[stage].y_next,
                           dut.g_stage[stage].direction_next, dut.g_stage[stage].z_next};
    end else begin : g_angle
      assign state = STATE_WIDTH'(dut.z_stage[stage]);
      assign next_state = STATE_WIDTH'(dut.g_stage[stage].z_next);
    end

    // sample ahead of the edge
    always @(posedge clk) begin
      previous = state;
      exposed = next_state != state;
      if (stage == 0) begin
        load = valid_in;
      end else begin
        load = shadow_valid[stage > 0 ? stage - 1 : 0];
      end
    end

    // compare after it
    always @(negedge clk) begin
      if (checking && !load) begin
        idle_edges[stage]++;
        if (exposed === 1'b1) exposed_edges[stage]++;
        if (state !== previous) begin
          idle_changes[stage]++;
          if (idle_changes[stage] <= 3)
            $display("  stage %0d changed at an idle edge at %0t: %h to %h", stage, $time, previous, state);
        end
      end
    end
  end

  // Send a measurement, or fill the inputs of an idle cycle
  task automatic send(int index, bit with_flush);
    valid_in = 1'b1;
    flush = with_flush;
    x_in = vector_x[index][CORR_WIDTH-1:0];
    y_in = vector_y[index][CORR_WIDTH-1:0];
    current_id = index;
    sent++;
    @(negedge clk);
    flush = 1'b0;
  endtask

  task automatic idle_cycle(bit with_flush);
    logic [31:0] value;
    value = next_random();
    valid_in = 1'b0;
    flush = with_flush;
    x_in = value[CORR_WIDTH-1:0];
    y_in = value[16 +: CORR_WIDTH];
    @(negedge clk);
    flush = 1'b0;
  endtask

  initial begin
    string path;
    string suffix;
    int index;
    int bursts;
    int length;
    int gap;
    int flush_at;
    int flushes;
    int exposed_stages;
    int changes;
    bit held;

    if (!$value$plusargs("vectors=%s", path)) path = "cordic_vector.hex";
    if (!$value$plusargs("suffix=%s", suffix)) suffix = "";
    read_vectors(path);
    $display("[cordic_idle] %0d vectors from %s", vector_count, path);
    for (int stage = 0; stage < STAGES; stage++) begin
      idle_edges[stage] = 0;
      exposed_edges[stage] = 0;
      idle_changes[stage] = 0;
    end

    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;
    repeat (3) idle_cycle(1'b0);

    // Send bursts of one to four vectors with gaps between them. Every tenth burst
    // flushes the pipeline with its last vector or in one of the next three cycles.
    // The stage that takes the last vector at the flush keeps it, and the stage after
    // it must not take it.
    index = 0;
    bursts = 0;
    flushes = 0;
    while (index < vector_count) begin
      length = 1 + int'(next_random() % 4);
      gap = GAP_LENGTHS[bursts % GAP_KINDS];
      flush_at = gap;
      if (bursts % FLUSH_EVERY == FLUSH_EVERY - 1) begin
        flush_at = (bursts / FLUSH_EVERY) % (STAGES - 1) - 1;
        if (flush_at >= gap) flush_at = gap - 1;
        flushes++;
      end
      for (int burst = 0; burst < length && index < vector_count; burst++) begin
        send(index, flush_at < 0 && (burst == length - 1 || index == vector_count - 1));
        index++;
      end
      for (int cycle = 0; cycle < gap; cycle++) begin
        idle_cycle(cycle == flush_at);
      end
      bursts++;
      if (bursts % 2000 == 0) $display("[cordic_idle] %0d of %0d vectors sent", index, vector_count);
    end
    repeat (30) idle_cycle(1'b0);
    checking = 1'b0;
    $display("[cordic_idle] %0d bursts, gaps of 1 to %0d cycles, %0d flushes dropped %0d vectors",
             bursts, GAP_LENGTHS[GAP_KINDS-1], flushes, dropped);

    // Require every stage to have seen idle edges where a load would have changed it
    changes = 0;
    exposed_stages = 0;
    for (int stage = 0; stage < STAGES; stage++) begin
      $display("[cordic_idle] stage %0d: %0d idle edges, %0d with a different next value, %0d changes",
               stage, idle_edges[stage], exposed_edges[stage], idle_changes[stage]);
      changes += idle_changes[stage];
      if (exposed_edges[stage] > 0) exposed_stages++;
    end
    held = changes == 0 && exposed_stages == STAGES;

    if (held)
      $display("PASS fid_cordic_vector_idle_hold%s: no stage changed at an idle edge", suffix);
    else if (changes > 0)
      $display("FAIL fid_cordic_vector_idle_hold%s: %0d stage changes at idle edges", suffix, changes);
    else
      $display("FAIL fid_cordic_vector_idle_hold%s: only %0d of %0d stages were tested with a different next value",
               suffix, exposed_stages, STAGES);
    if (mismatches == 0 && received > 0 && received == sent - dropped)
      $display("PASS fid_cordic_vector_idle_angle%s: %0d angles bit-exact across the gaps", suffix, received);
    else
      $display("FAIL fid_cordic_vector_idle_angle%s: %0d mismatches, %0d results for %0d vectors sent and %0d dropped",
               suffix, mismatches, received, sent, dropped);
    $finish;
  end

endmodule
