// Superframe buffer

module fid_frame_buffer
  import fid_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic [63:0]                 word_data,
  input  logic                        word_valid,
  input  logic [WORD_INDEX_WIDTH-1:0] word_index,
  input  logic                        queue_clear,
  input  logic                        tag_push,
  input  logic [WORD_INDEX_WIDTH-1:0] tag_start_index,
  input  logic [1:0]                  tag_start_lane,
  input  logic [FORMAT_WIDTH-1:0]     tag_format,
  output logic [63:0]                 m_axis_tdata,
  output logic                        m_axis_tvalid,
  output logic                        m_axis_tlast,
  output logic [7:0]                  m_axis_tuser
);

  localparam int BANKS = 8;
  localparam int QUEUE_DEPTH = 4;
  localparam logic [WORD_INDEX_WIDTH-1:0] DELAY = WORD_INDEX_WIDTH'(BUFFER_DELAY);
  localparam logic [WORD_INDEX_WIDTH-1:0] LAST_COUNT = WORD_INDEX_WIDTH'(SUPERFRAME_WORDS);

  // access stage
  logic                        write_valid;
  logic [2:0]                  write_bank;
  logic [7:0]                  write_row;
  logic [63:0]                 write_data;
  logic [WORD_INDEX_WIDTH-1:0] read_index;
  logic                        primed;
  logic                        output_allowed;
  logic                        write_clk;

  // read stage
  logic                        read_valid;
  logic [2:0]                  read_bank;
  logic [WORD_INDEX_WIDTH-1:0] read_index_late;
  logic                        read_output;
  logic [63:0]                 bank_data [BANKS];
  logic [63:0]                 read_word;
  logic                        read_clk;

  // formatter stage
  logic                        format_valid;
  logic                        format_output;
  logic                        format_tagged;
  logic                        format_last;
  logic [1:0]                  format_lane;
  logic [FORMAT_WIDTH-1:0]     format_code;
  logic [63:0]                 previous_word;
  logic [127:0]                word_pair;
  logic                        output_clk;

  // superframe in progress
  logic                        active;
  logic [WORD_INDEX_WIDTH-1:0] frame_count;
  logic [1:0]                  frame_lane;
  logic [FORMAT_WIDTH-1:0]     frame_format;

  // tag queue
  logic [WORD_INDEX_WIDTH-1:0] queue_index [QUEUE_DEPTH];
  logic [1:0]                  queue_lane [QUEUE_DEPTH];
  logic [FORMAT_WIDTH-1:0]     queue_format [QUEUE_DEPTH];
  logic [1:0]                  queue_head;
  logic [1:0]                  queue_tail;
  logic [2:0]                  queue_count;
  logic [1:0]                  clear_guard;
  logic                        push;
  logic                        head_match;
  logic                        pop;
  logic                        start;

  // register the write and work out the read address
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      primed <= 1'b0;
      output_allowed <= 1'b0;
    end else begin
      write_valid <= word_valid;
      output_allowed <= word_valid && primed;
      if (word_valid && word_index == DELAY) begin
        primed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= word_index[2:0];
    write_row <= word_index[WORD_INDEX_WIDTH-1:3];
    read_index <= word_index - DELAY;
  end

  fid_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= word_data;
  end

  // Write one bank and read another. The delay is not a multiple of eight,
  // so the two never fall in the same bank.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       write_here;
    logic       read_here;
    logic [7:0] row;

    assign write_here = write_valid && (write_bank == bank);
    assign read_here = write_valid && (read_index[2:0] == bank);
    assign row = write_here ? write_row : read_index[WORD_INDEX_WIDTH-1:3];

    fid_sram u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (write_here || read_here),
      .write_enable (write_here),
      .address      (row),
      .write_data   (write_data),
      .read_data    (bank_data[bank])
    );
  end

  // follow the read through the SRAM cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_output <= 1'b0;
    end else begin
      read_valid <= write_valid;
      read_output <= output_allowed;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_index[2:0];
    read_index_late <= read_index;
  end

  // take the word from its bank
  fid_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= bank_data[read_bank];
  end

  // queue the tags; drop late pushes for two cycles after a clear
  assign push = tag_push && (clear_guard == 2'b00) && (queue_count != 3'(QUEUE_DEPTH));
  assign head_match = (queue_count != 3'd0) && (queue_index[queue_head] + 1'b1 == read_index_late);
  assign pop = read_valid && head_match;
  assign start = pop && !active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      clear_guard <= '0;
    end else if (queue_clear) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      clear_guard <= 2'b11;
    end else begin
      clear_guard <= {clear_guard[0], 1'b0};
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_index[queue_tail] <= tag_start_index;
      queue_lane[queue_tail] <= tag_start_lane;
      queue_format[queue_tail] <= tag_format;
    end
  end

  // Start a superframe on the read after its first word. A tag whose start
  // comes while another superframe is in progress is dropped.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      frame_count <= '0;
      frame_lane <= '0;
      frame_format <= '0;
      format_valid <= 1'b0;
      format_output <= 1'b0;
      format_tagged <= 1'b0;
      format_last <= 1'b0;
      format_lane <= '0;
      format_code <= '0;
    end else begin
      format_valid <= read_valid;
      format_output <= read_output;
      if (queue_clear) begin
        active <= 1'b0;
        format_tagged <= 1'b0;
        format_last <= 1'b0;
        format_lane <= frame_lane;
      end else if (read_valid) begin
        if (start) begin
          active <= 1'b1;
          frame_count <= WORD_INDEX_WIDTH'(1);
          frame_lane <= queue_lane[queue_head];
          frame_format <= queue_format[queue_head];
          format_tagged <= 1'b1;
          format_last <= 1'b0;
          format_lane <= queue_lane[queue_head];
          format_code <= queue_format[queue_head];
        end else if (active) begin
          frame_count <= frame_count + 1'b1;
          format_tagged <= 1'b1;
          format_last <= (frame_count + 1'b1 == LAST_COUNT);
          format_lane <= frame_lane;
          format_code <= frame_format;
          if (frame_count + 1'b1 == LAST_COUNT) begin
            active <= 1'b0;
          end
        end else begin
          format_tagged <= 1'b0;
          format_last <= 1'b0;
          format_lane <= frame_lane;
        end
      end
    end
  end

  // realign by the lane: lanes L..3 of the previous word, then 0..L-1 of this one
  fid_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (format_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  assign word_pair = {read_word, previous_word};

  always_ff @(posedge output_clk) begin
    previous_word <= read_word;
    m_axis_tdata <= word_pair[format_lane*16 +: 64];
  end

  // Output flags at the edge.
  // A rate change clears the formatter on its clearing edge, so the word that
  // leaves on that edge is the last one with the old flags. If that word, or the
  // last word before it when none leaves on the edge, belongs to a superframe
  // that has not ended, the superframe is cut: the first word that leaves on or
  // after the clearing edge ends it with tlast and tuser 0.
  logic flags_open;
  logic cut_word;
  logic cut_pending;

  assign flags_open = m_axis_tuser[7] && !m_axis_tlast;
  assign cut_word = cut_pending || (queue_clear && (format_tagged ? !format_last : flags_open));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
      cut_pending <= 1'b0;
    end else if (format_valid) begin
      cut_pending <= 1'b0;
      if (cut_word) begin
        m_axis_tlast <= 1'b1;
        m_axis_tuser <= 8'd0;
      end else begin
        m_axis_tlast <= format_last;
        m_axis_tuser <= format_tagged ? {1'b1, format_code} : 8'd0;
      end
    end else if (queue_clear && flags_open) begin
      cut_pending <= 1'b1;
    end
  end

  // Clear the valid flop asynchronously, so that it falls at reset even when
  // the core clock has stopped.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= format_output;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
