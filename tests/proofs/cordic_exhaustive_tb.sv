// Vectoring CORDIC against an earlier one, every input

module cordic_exhaustive_tb;
  import fid_pkg::*;

  localparam int VALUES = 1 << CORR_WIDTH;

  logic                   clk = 1'b0;
  logic                   reset_n = 1'b0;
  logic                   valid_in = 1'b0;
  logic [CORR_WIDTH-1:0]  x_in = '0;
  logic [CORR_WIDTH-1:0]  y_in = '0;
  logic [FIRST_SIGNS-1:0] signs;
  logic                   golden_valid;
  logic                   candidate_valid;
  logic [ANGLE_WIDTH-1:0] golden_angle;
  logic [ANGLE_WIDTH-1:0] candidate_angle;

  // The present CORDIC also takes the signs of its first steps, which the peak detector
  // registers beside the correlation.
  assign signs = cordic_first_signs(x_in, y_in);

  golden_fid_cordic_vector u_golden (
    .clk       (clk),
    .reset_n   (reset_n),
    .flush     (1'b0),
    .valid_in  (valid_in),
    .x_in      (x_in),
    .y_in      (y_in),
    .valid_out (golden_valid),
    .angle     (golden_angle)
  );

  fid_cordic_vector u_candidate (
    .clk       (clk),
    .reset_n   (reset_n),
    .flush     (1'b0),
    .valid_in  (valid_in),
    .x_in      (x_in),
    .y_in      (y_in),
    .signs_in  (signs),
    .valid_out (candidate_valid),
    .angle     (candidate_angle)
  );

  always #1 clk = ~clk;

  int     first_x;
  int     last_x;
  int     x;
  int     y;
  int     gap;
  logic   done = 1'b0;
  longint sent = 0;
  longint compared = 0;
  longint mismatches = 0;

  // Send each pair, leaving one idle cycle in seventeen so that the stages also hold.
  always @(posedge clk) begin
    if (reset_n && !done) begin
      if (gap == 16) begin
        gap <= 0;
        valid_in <= 1'b0;
      end else begin
        gap <= gap + 1;
        valid_in <= 1'b1;
        x_in <= CORR_WIDTH'(x);
        y_in <= CORR_WIDTH'(y);
        sent <= sent + 1;
        if (y == VALUES - 1) begin
          y <= 0;
          x <= x + 1;
          if ((x - first_x) % 1024 == 1023) begin
            $display("[exhaustive] %0d of %0d x values", x - first_x + 1, last_x - first_x + 1);
            $fflush;
          end
          if (x == last_x) done <= 1'b1;
        end else begin
          y <= y + 1;
        end
      end
    end else begin
      valid_in <= 1'b0;
    end
  end

  // compare every result
  always @(posedge clk) begin
    if (reset_n) begin
      if (golden_valid !== candidate_valid) begin
        mismatches++;
        if (mismatches <= 10) $display("  valid differs: golden %b, candidate %b", golden_valid, candidate_valid);
      end else if (golden_valid) begin
        compared++;
        if (golden_angle !== candidate_angle) begin
          mismatches++;
          if (mismatches <= 10) $display("  angle differs: golden %h, candidate %h", golden_angle, candidate_angle);
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("first_x=%d", first_x)) first_x = 0;
    if (!$value$plusargs("last_x=%d", last_x)) last_x = VALUES - 1;
    x = first_x;
    y = 0;
    gap = 0;
    $display("[exhaustive] x from %0d to %0d, every y", first_x, last_x);

    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    wait (done);
    repeat (10) @(negedge clk);

    if (mismatches == 0 && compared == sent)
      $display("PASS cordic_exhaustive: %0d angles equal", compared);
    else
      $display("FAIL cordic_exhaustive: %0d mismatches, %0d of %0d compared", mismatches, compared, sent);
    $finish;
  end

endmodule
