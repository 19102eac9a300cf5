// Core clock mux

module fid_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rate_select,
  input  logic power_on_reset_n,
  output logic core_clk,
  output logic enable_a,
  output logic enable_b
);

  logic reset_a_n;
  logic reset_b_n;
  logic select_in_a;
  logic want_a;
  logic want_b;
  logic enable_b_seen_by_a;
  logic enable_a_seen_by_b;
  logic gated_a;
  logic gated_b;
  logic rate_clk;

  // release the power-on reset in each rate domain
  fid_reset_sync u_reset_sync_a (
    .clk           (clk_a),
    .async_reset_n (power_on_reset_n),
    .scan_mode     (scan_mode),
    .reset_n       (reset_a_n)
  );

  fid_reset_sync u_reset_sync_b (
    .clk           (clk_b),
    .async_reset_n (power_on_reset_n),
    .scan_mode     (scan_mode),
    .reset_n       (reset_b_n)
  );

  // bring the select and the other side's enable into clk_a
  fid_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00),
    .ASYNC_RESET (1'b1)
  ) u_sync_a (
    .clk      (clk_a),
    .reset_n  (reset_a_n),
    .data_in  ({rate_select, enable_b}),
    .data_out ({select_in_a, enable_b_seen_by_a})
  );

  assign want_a = !select_in_a;

  // bring the select and the other side's enable into clk_b
  fid_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00),
    .ASYNC_RESET (1'b1)
  ) u_sync_b (
    .clk      (clk_b),
    .reset_n  (reset_b_n),
    .data_in  ({rate_select, enable_a}),
    .data_out ({want_b, enable_a_seen_by_b})
  );

  // Raise a side only once the other side is seen low. The interlock holds as
  // long as the select does not turn back within about 15 ns, which the
  // register port's handshake rules out (a write takes at least 40 ns).
  always_ff @(posedge clk_a or negedge reset_a_n) begin
    if (!reset_a_n) begin
      enable_a <= 1'b0;
    end else begin
      enable_a <= want_a && !enable_b_seen_by_a;
    end
  end

  always_ff @(posedge clk_b or negedge reset_b_n) begin
    if (!reset_b_n) begin
      enable_b <= 1'b0;
    end else begin
      enable_b <= want_b && !enable_a_seen_by_b;
    end
  end

  // gate each source; the latch in the cell keeps every pulse whole
  fid_clock_gate u_gate_a (
    .clk       (clk_a),
    .enable    (enable_a),
    .scan_en   (1'b0),
    .gated_clk (gated_a)
  );

  fid_clock_gate u_gate_b (
    .clk       (clk_b),
    .enable    (enable_b),
    .scan_en   (1'b0),
    .gated_clk (gated_b)
  );

  // join the gated sources
  OR2x2_ASAP7_75t_R u_join (
    .A (gated_a),
    .B (gated_b),
    .Y (rate_clk)
  );

  // select the scan clock in test
  fid_clock_select u_scan_select (
    .functional_clk (rate_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_clk)
  );

endmodule
