// Input stage

module fid_input
  import fid_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic [63:0]                 s_axis_tdata,
  input  logic                        s_axis_tvalid,
  output logic [63:0]                 word_data,
  output logic                        word_valid,
  output logic [WORD_INDEX_WIDTH-1:0] word_index
);

  // Leave the data flops without reset so that nothing stands ahead of them at the west edge.
  always_ff @(posedge clk) begin
    word_data <= s_axis_tdata;
  end

  // register valid and count words
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_index <= '0;
    end else begin
      word_valid <= s_axis_tvalid;
      if (word_valid) begin
        word_index <= word_index + 1'b1;
      end
    end
  end

endmodule
