// Reset synchronizer

module fid_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // let the tester drive reset directly
  // Built from kit cells, so that synthesis adds no consensus term through which the
  // asynchronous reset would reach the released reset in functional mode.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_bypass_inverter (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (async_reset_n),
    .A2 (scan_mode),
    .B1 (second_stage),
    .B2 (functional_mode),
    .Y  (reset_n)
  );

endmodule
