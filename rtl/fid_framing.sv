// Framing and format agreement

module fid_framing
  import fid_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        comb_lock,
  input  logic                        word_valid,
  input  logic [WORD_INDEX_WIDTH-1:0] word_index,
  input  logic                        header_done,
  input  logic                        header_pass,
  input  logic [FORMAT_WIDTH-1:0]     header_format,
  input  logic [WORD_INDEX_WIDTH-1:0] header_start_index,
  input  logic [1:0]                  header_start_lane,
  output logic                        tag_push,
  output logic [WORD_INDEX_WIDTH-1:0] tag_start_index,
  output logic [1:0]                  tag_start_lane,
  output logic [FORMAT_WIDTH-1:0]     tag_format,
  output logic                        committed,
  output logic [FORMAT_WIDTH-1:0]     committed_format
);

  localparam logic [WORD_INDEX_WIDTH-1:0] SUPERFRAME_STEP = WORD_INDEX_WIDTH'(SUPERFRAME_WORDS);
  localparam logic [WORD_INDEX_WIDTH-1:0] DEADLINE_STEP = WORD_INDEX_WIDTH'(HEADER_DEADLINE);
  localparam logic [WORD_INDEX_WIDTH-1:0] AGE_LIMIT = '1;

  // search state
  logic                        kept_valid;
  logic [WORD_INDEX_WIDTH-1:0] kept_index;
  logic [1:0]                  kept_lane;
  logic [FORMAT_WIDTH-1:0]     kept_format;
  logic [WORD_INDEX_WIDTH-1:0] kept_age;

  // held state
  logic                        held;
  logic [WORD_INDEX_WIDTH-1:0] frame_index;
  logic [1:0]                  frame_lane;
  logic [WORD_INDEX_WIDTH-1:0] expected_index;
  logic [WORD_INDEX_WIDTH-1:0] deadline_index;
  logic                        previous_pass;
  logic [FORMAT_WIDTH-1:0]     previous_format;
  logic [1:0]                  misses;

  logic                        agree_with_kept;
  logic                        expected_header;
  logic                        expected_pass;
  logic                        deadline;
  logic                        decide;
  logic                        new_format;

  // match a passing header one superframe after the kept one
  assign agree_with_kept = kept_valid
                           && (kept_age != AGE_LIMIT)
                           && (header_start_index == kept_index + SUPERFRAME_STEP)
                           && (header_start_lane == kept_lane)
                           && (header_format == kept_format);

  // decide the expected header when it is decoded or overdue
  assign expected_header = header_done
                           && (header_start_index == expected_index)
                           && (header_start_lane == frame_lane);
  assign expected_pass = expected_header && header_pass;
  assign deadline = word_valid && (word_index == deadline_index);
  assign decide = held && (expected_header || deadline);
  assign new_format = previous_pass
                      && expected_pass
                      && (header_format == previous_format)
                      && (header_format != committed_format);

  always_ff @(posedge clk) begin
    if (!reset_n || !comb_lock) begin
      kept_valid <= 1'b0;
      kept_age <= '0;
      held <= 1'b0;
      committed <= 1'b0;
      committed_format <= '0;
      misses <= '0;
      previous_pass <= 1'b0;
      tag_push <= 1'b0;
    end else begin
      tag_push <= 1'b0;

      // age the kept candidate so that a wrapped index cannot match it
      if (word_valid && kept_age != AGE_LIMIT) begin
        kept_age <= kept_age + 1'b1;
      end

      if (!held) begin
        if (header_done && header_pass) begin
          kept_valid <= 1'b1;
          kept_index <= header_start_index;
          kept_lane <= header_start_lane;
          kept_format <= header_format;
          kept_age <= '0;

          // commit and tag the kept superframe at once
          if (agree_with_kept) begin
            held <= 1'b1;
            committed <= 1'b1;
            committed_format <= header_format;
            misses <= '0;
            previous_pass <= 1'b1;
            previous_format <= header_format;
            frame_index <= header_start_index;
            frame_lane <= header_start_lane;
            expected_index <= header_start_index + SUPERFRAME_STEP;
            deadline_index <= header_start_index + SUPERFRAME_STEP + DEADLINE_STEP;
            tag_push <= 1'b1;
            tag_start_index <= kept_index;
            tag_start_lane <= kept_lane;
            tag_format <= header_format;
          end
        end
      end else if (decide) begin
        previous_pass <= expected_pass;
        previous_format <= header_format;
        frame_index <= expected_index;
        expected_index <= expected_index + SUPERFRAME_STEP;
        deadline_index <= deadline_index + SUPERFRAME_STEP;

        // return to search on the third miss in a row
        if (expected_pass) begin
          misses <= '0;
        end else if (misses == 2'(FRAME_MISS_LIMIT - 1)) begin
          held <= 1'b0;
          kept_valid <= 1'b0;
          committed <= 1'b0;
          committed_format <= '0;
        end else begin
          misses <= misses + 2'd1;
        end

        // tag the superframe that this header closes
        tag_push <= 1'b1;
        tag_start_index <= frame_index;
        tag_start_lane <= frame_lane;
        tag_format <= new_format ? header_format : committed_format;

        if (new_format) begin
          committed_format <= header_format;
        end
      end
    end
  end

endmodule
