// Core rate register

module fid_rate_register (
  input  logic clk,
  input  logic enable_a,
  input  logic enable_b,
  output logic rate
);

  logic enable_b_n;
  logic rate_n;
  logic rate_next;

  // Hold the rate while neither enable is high, 1 for B
  // The next rate is !enable_a & (enable_b | rate), built as one AOI21 that synthesis and
  // repair keep. The register's hold exception needs its input steady while the old
  // side's enable falls: with the other two inputs at their settled values the AOI21's
  // output does not move, where a mux mapping has a static hazard on its select.
  assign enable_b_n = !enable_b;
  assign rate_n = !rate;

  AOI21x1_ASAP7_75t_R u_gate (
    .A1 (enable_b_n),
    .A2 (rate_n),
    .B  (enable_a),
    .Y  (rate_next)
  );

  // One enable is high on every core edge but the old side's last, so no reset is needed
  always_ff @(posedge clk) begin
    rate <= rate_next;
  end

endmodule
