// Header decision bound

module header_decision_check
  import fid_pkg::*;
(
  input logic                        clk,
  input logic                        reset_n,
  input logic                        word_valid,
  input logic [WORD_INDEX_WIDTH-1:0] word_index,
  input logic                        header_taken,
  input logic                        header_done,
  input logic [WORD_INDEX_WIDTH-1:0] header_start_index
);

  localparam int DECISION_WORDS = 62;

  // distance of the newest valid word from the superframe start word
  logic [WORD_INDEX_WIDTH-1:0] newest_index;
  logic [WORD_INDEX_WIDTH-1:0] distance;

  assign newest_index = word_valid ? word_index : word_index - 1'b1;
  assign distance = newest_index - header_start_index;

  // A header is open from its last word leaving the line until header_done. A header
  // whose window closed earlier was dropped by the decoder and gives no decision.
  logic open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open <= 1'b0;
    end else if (header_taken) begin
      open <= 1'b1;
    end else if (header_done) begin
      open <= 1'b0;
    end
  end

  // report each new latest decision
  int headers = 0;
  int latest = -1;

  always @(posedge clk) begin
    if (reset_n && header_done && open) begin
      headers++;
      if (int'(distance) > latest) begin
        latest = int'(distance);
        $display("[header] header %0d decided %0d words after its start word %0d (latest so far)",
                 headers, latest, header_start_index);
      end
    end
  end

  // Fail the run on a late or missing decision. The check runs in every cycle of an
  // open header, so a header_done that never comes fails at word 63. The messages
  // print sampled values, since an action block runs after the edge's updates.
  decided_in_time: assert property (@(posedge clk) disable iff (!reset_n)
    open |-> distance <= WORD_INDEX_WIDTH'(DECISION_WORDS))
  else begin
    $display("BENCH FAIL header_done not within %0d words of the superframe start word %0d: word %0d is %0d words on",
             DECISION_WORDS, $sampled(header_start_index), $sampled(newest_index), $sampled(distance));
    $fatal(1, "bench stopped");
  end

  decided_once: assert property (@(posedge clk) disable iff (!reset_n)
    header_done |-> open)
  else begin
    $display("BENCH FAIL header_done without a header taken from the line (start word %0d)",
             $sampled(header_start_index));
    $fatal(1, "bench stopped");
  end

endmodule

bind fid_header_decoder header_decision_check u_header_decision_check (
  .clk                (clk),
  .reset_n            (reset_n),
  .word_valid         (word_valid),
  .word_index         (word_index),
  .header_taken       (last_take),
  .header_done        (header_done),
  .header_start_index (header_start_index)
);
