// Framing miter

module framing_harness (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        s_axis_tvalid,
  input  logic        comb_lock,
  input  logic        header_done,
  input  logic        header_pass,
  input  logic [6:0]  header_format,
  input  logic [10:0] header_start_index,
  input  logic [1:0]  header_start_lane
);

  // word count shared by both copies
  logic        word_valid;
  logic [10:0] word_index;
  logic [63:0] word_data;

  fid_input word_counter (
    .clk (clk), .reset_n (reset_n), .s_axis_tdata (64'd0), .s_axis_tvalid (s_axis_tvalid),
    .word_data (word_data), .word_valid (word_valid), .word_index (word_index)
  );

  // golden and mutant, side by side
  logic        golden_push;
  logic [10:0] golden_start_index;
  logic [1:0]  golden_start_lane;
  logic [6:0]  golden_format;
  logic        golden_committed;
  logic [6:0]  golden_committed_format;

  logic        mutant_push;
  logic [10:0] mutant_start_index;
  logic [1:0]  mutant_start_lane;
  logic [6:0]  mutant_format;
  logic        mutant_committed;
  logic [6:0]  mutant_committed_format;

  fid_framing golden (
    .clk (clk), .reset_n (reset_n), .comb_lock (comb_lock),
    .word_valid (word_valid), .word_index (word_index),
    .header_done (header_done), .header_pass (header_pass), .header_format (header_format),
    .header_start_index (header_start_index), .header_start_lane (header_start_lane),
    .tag_push (golden_push), .tag_start_index (golden_start_index),
    .tag_start_lane (golden_start_lane), .tag_format (golden_format),
    .committed (golden_committed), .committed_format (golden_committed_format)
  );

  mutant_fid_framing mutant (
    .clk (clk), .reset_n (reset_n), .comb_lock (comb_lock),
    .word_valid (word_valid), .word_index (word_index),
    .header_done (header_done), .header_pass (header_pass), .header_format (header_format),
    .header_start_index (header_start_index), .header_start_lane (header_start_lane),
    .tag_push (mutant_push), .tag_start_index (mutant_start_index),
    .tag_start_lane (mutant_start_lane), .tag_format (mutant_format),
    .committed (mutant_committed), .committed_format (mutant_committed_format)
  );

  // start from a reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

`ifdef LANE_RULE
  // One start lane under each comb lock, since the lane follows the locked offset.
  logic       lane_known = 1'b0;
  logic [1:0] lane;

  always_ff @(posedge clk) begin
    if (!reset_n || !comb_lock) begin
      lane_known <= 1'b0;
    end else if (header_done) begin
      lane_known <= 1'b1;
      lane <= header_start_lane;
    end
  end

  always_comb begin
    if (reset_n && comb_lock && header_done && lane_known) begin
      assume (header_start_lane == lane);
    end
  end
`endif

`ifdef HEADER_TIMING
  // A header is decoded fewer than 256 valid words after its first word. It spans 16 words
  // and waits in the 16-word line, and the decode pipeline is a fixed number of cycles.
  logic [10:0] header_age;

  assign header_age = word_index - header_start_index;

  always_comb begin
    if (header_done) begin
      assume (header_age < 11'd256);
    end
  end

  // Count valid words from the first word of the header that started the frame. The offset
  // is the count when the frame was taken.
  logic [11:0] distance;
  logic [8:0]  offset;

  always_ff @(posedge clk) begin
    if (reset_n && comb_lock && !golden.held && header_done && header_pass && golden.agree_with_kept) begin
      distance <= 12'(header_age) + 12'(word_valid);
      offset <= 9'(header_age) + 9'(word_valid);
    end else if (word_valid && distance != 12'hfff) begin
      distance <= distance + 12'd1;
    end
  end

  // Under a frame the kept candidate is at most two expected headers old and has not yet
  // expired only while fewer than 2,047 words have passed. The second expected header lies
  // more than 2,047 words after the kept one, so a second decision, and with it a third miss,
  // comes only after the candidate has expired.
  always_comb begin
    if (started && golden.held && golden.kept_age != 11'h7ff) begin
      assert (offset <= 9'd256);
      assert (distance == 12'(golden.kept_age) + 12'(offset));
      assert (distance[10:0] == word_index - golden.kept_index);
      assert ((golden.expected_index - golden.kept_index == 11'd1792
               && golden.deadline_index - golden.kept_index == 11'd1856
               && distance <= 12'd1856 && golden.misses == 2'd0)
              || (golden.expected_index - golden.kept_index == 11'd1536
                  && golden.deadline_index - golden.kept_index == 11'd1600
                  && distance >= 12'd1792 && golden.misses != 2'd2));
    end
  end
`endif

`ifdef SAME_STATE
  // The copies differ only in the changed register, so their state is the same where it is
  // in use. These invariants make the induction close at a small depth.
  always_comb begin
    if (started) begin
`ifdef HEADER_TIMING
      // The changed copy may keep a candidate that the golden copy dropped, once it has expired.
      if (golden.kept_valid) begin
        assert (mutant.kept_valid);
      end
      if (mutant.kept_valid && !golden.kept_valid) begin
        assert (golden.kept_age == 11'h7ff && !golden.held);
      end
`else
      assert (mutant.kept_valid == golden.kept_valid);
`endif
      assert (mutant.kept_age == golden.kept_age);
      assert (mutant.held == golden.held);
      assert (mutant.misses == golden.misses);
      assert (mutant.previous_pass == golden.previous_pass);
      if (golden.kept_valid) begin
        assert (mutant.kept_index == golden.kept_index);
        assert (mutant.kept_lane == golden.kept_lane);
        assert (mutant.kept_format == golden.kept_format);
      end
      if (golden.held) begin
        assert (mutant.frame_index == golden.frame_index);
        assert (mutant.frame_lane == golden.frame_lane);
        assert (mutant.expected_index == golden.expected_index);
        assert (mutant.deadline_index == golden.deadline_index);
        assert (mutant.previous_format == golden.previous_format);
      end
    end
  end
`endif

`ifdef SEARCH_TAG_FORMAT
  // In search the changed copy last wrote the tag format with the kept format.
  always_comb begin
    if (started && !mutant.held && mutant.kept_valid) begin
      assert (mutant.tag_format == mutant.kept_format);
    end
  end
`endif

`ifdef LANE_RULE
  // Under a frame the frame lane is the lane of every header.
  always_comb begin
    if (started && golden.held) begin
      assert (lane_known && golden.frame_lane == lane);
    end
  end
`endif

  // compare the tags and the committed format
  always_comb begin
    if (started) begin
      assert (mutant_push == golden_push);
      if (golden_push) begin
        assert (mutant_start_index == golden_start_index);
        assert (mutant_start_lane == golden_start_lane);
        assert (mutant_format == golden_format);
      end
      assert (mutant_committed == golden_committed);
      assert (mutant_committed_format == golden_committed_format);
    end
  end

  // Reach a commit and its tag. Under the header timing that takes a superframe of words,
  // too deep for the search, so only a passing header is reached there.
  always_comb begin
    if (started) begin
`ifdef HEADER_TIMING
      cover (reset_n && comb_lock && header_done && header_pass && word_valid);
`else
      cover (golden_push && golden_committed);
`endif
    end
  end

endmodule
