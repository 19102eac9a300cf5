// Earlier peak detector with signs found from its registered winner

module peak_detector_signs
  import fid_pkg::*;
(
  input  logic                       clk,
  input  logic [3:0][CORR_WIDTH-1:0] corr_i,
  input  logic [3:0][CORR_WIDTH-1:0] corr_q,
  input  logic [MAGNITUDE_WIDTH-1:0] threshold,
  output logic                       hit,
  output logic [1:0]                 offset,
  output logic [CORR_WIDTH-1:0]      peak_i,
  output logic [CORR_WIDTH-1:0]      peak_q,
  output logic [FIRST_SIGNS-1:0]     peak_signs
);

  fid_peak_detector u_peak_detector (
    .clk       (clk),
    .corr_i    (corr_i),
    .corr_q    (corr_q),
    .threshold (threshold),
    .hit       (hit),
    .offset    (offset),
    .peak_i    (peak_i),
    .peak_q    (peak_q)
  );

  assign peak_signs = cordic_first_signs(peak_i, peak_q);

endmodule
