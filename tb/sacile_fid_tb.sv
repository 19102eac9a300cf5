// Sacile-FID top-level testbench

`timescale 1ns/1ps

module sacile_fid_tb;

  // stream and buffer figures
  localparam int FRAME_WORDS = 1792;
  localparam int FRAME_SYMBOLS = 7168;
  localparam int DELAY_WORDS = 1869;
  localparam int PILOT_SPACING = 256;
  localparam int SLOTS = fid_pkg::HYPOTHESES;
  localparam int DWELL_COUNT = (16 + SLOTS - 1) / SLOTS;
  localparam int ACQUISITION_WORDS = (DWELL_COUNT + 1) * FRAME_WORDS;

  // register map
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_RATE = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_PEAK_THRESHOLD = 10'h004;
  localparam logic [9:0] ADDR_HEADER_THRESHOLD = 10'h005;
  localparam logic [9:0] ADDR_LOOP_GAINS = 10'h006;
  localparam logic [9:0] ADDR_SUPERFRAMES = 10'h007;
  localparam logic [9:0] ADDR_LOCK_LOSSES = 10'h008;
  localparam logic [9:0] ADDR_PILOT = 10'h009;
  localparam logic [9:0] ADDR_HEADER = 10'h00A;
  localparam logic [9:0] ADDR_CARRIER_PHASE = 10'h00B;
  localparam logic [9:0] ADDR_CARRIER_FREQ = 10'h00C;
  localparam logic [9:0] ADDR_PATTERN = 10'h040;
  localparam logic [31:0] BLOCK_ID = 32'h5AC1_F1D0;

  // A rate change clears on the new clock's edge 2, its first edge being edge 0.
  localparam int CLEAR_EDGE = 2;

  // bench limits
  localparam int MAX_LINES = 1 << 16;
  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_WINDOWS = 1024;
  localparam int ACK_TIMEOUT = 200;

  // ports
  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tuser;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sacile_fid dut (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name = "workload_a";
  string case_list = "";
  string case_root = "tests/cases";
  real   period_a = 1.25;
  real   period_b = 1.6;
  real   period_reg = 10.0;
  int    gap_percent = 0;
  int    watchdog_us = 150;

  // clocks, mutually asynchronous by their start offsets
  initial begin
    void'($value$plusargs("period_ns=%f", period_a));
    #0.11;
    forever #(period_a / 2.0) clk_a = ~clk_a;
  end

  initial begin
    #0.37;
    forever #(period_b / 2.0) clk_b = ~clk_b;
  end

  initial begin
    #2.9;
    forever #(period_reg / 2.0) reg_clk = ~reg_clk;
  end

  // Stop at the first failure. $finish would let the calling process run on
  // to its next wait, so $fatal ends the run at once.
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $fatal(1, "bench stopped");
  endfunction

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us of simulated time", watchdog_us));
  end

  // test case

  logic [67:0] case_stream [0:MAX_LINES-1];
  logic [63:0] case_patterns [0:15];
  logic [47:0] case_frames [0:MAX_FRAMES-1];
  logic [31:0] case_expected [0:6];
  logic [63:0] case_words [0:MAX_WORDS-1];
  string case_name;
  int    case_lines;
  int    case_word_count;
  int    case_frame_count;
  int    case_pattern;
  int    case_offset;
  int    case_tagged;
  bit    case_formats [0:127];
  int    case_joint;
  int    case_losses;

  // symbol code to point, (1+j)·j^m with m = 0, 1, 3, 2 for codes 0 to 3
  function automatic int code_i(input logic [1:0] code);
    return (code == 2'd0 || code == 2'd3) ? 1 : -1;
  endfunction

  function automatic int code_q(input logic [1:0] code);
    return (code == 2'd0 || code == 2'd1) ? 1 : -1;
  endfunction

  function automatic logic [15:0] symbol_at(input longint index);
    logic [63:0] word;
    word = case_words[int'(index >> 2)];
    return word[16 * int'(index & 3) +: 16];
  endfunction

  // Loop bounds kept in variables so that Verilator does not unroll the
  // pattern search into every caller, which makes the build take minutes.
  int pattern_count = 16;
  int pilot_length = 32;

  task automatic load_case(input string name);
    string folder;
    longint start;
    longint best;
    folder = {case_root, "/", name};
    case_name = name;
    for (int i = 0; i < MAX_LINES; i++) case_stream[i] = {4'hF, 64'h0};
    for (int i = 0; i < MAX_FRAMES; i++) case_frames[i] = '1;
    for (int h = 0; h < 16; h++) case_patterns[h] = 'x;
    $readmemh({folder, "/stream.hex"}, case_stream);
    $readmemh({folder, "/patterns.hex"}, case_patterns);
    $readmemh({folder, "/frames.hex"}, case_frames);

    // count lines and valid words
    case_lines = 0;
    case_word_count = 0;
    while (case_lines < MAX_LINES && case_stream[case_lines][67:64] != 4'hF) begin
      if (case_stream[case_lines][64]) begin
        case_words[case_word_count] = case_stream[case_lines][63:0];
        case_word_count++;
      end
      case_lines++;
    end
    if (case_lines == 0) fail($sformatf("case %s has no stream lines", folder));
    case_frame_count = 0;
    while (case_frame_count < MAX_FRAMES && case_frames[case_frame_count] != '1) case_frame_count++;
    if (case_frame_count == 0) fail($sformatf("case %s has no superframes", folder));
    for (int h = 0; h < 16; h++) begin
      if ($isunknown(case_patterns[h])) fail($sformatf("case %s has fewer than 16 patterns", folder));
    end

    // formats that the case commits
    case_tagged = 0;
    for (int f = 0; f < 128; f++) case_formats[f] = 1'b0;
    for (int i = 0; i < case_frame_count; i++) begin
      if (case_frames[i][14:8] != 0) begin
        case_tagged++;
        case_formats[case_frames[i][14:8]] = 1'b1;
      end
    end

    // find the channel's pattern from the first start pilot
    start = longint'(case_frames[0][47:16]);
    if ((start + 32) / 4 + 1 >= case_word_count) fail($sformatf("case %s: first superframe outside the stream", name));
    best = -1;
    case_pattern = 0;
    for (int h = 0; h < pattern_count; h++) begin
      longint sum_i;
      longint sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < pilot_length; k++) begin
        logic [15:0] symbol;
        logic [1:0] code;
        int vi;
        int vq;
        int pi;
        int pq;
        symbol = symbol_at(start + k);
        code = case_patterns[h][2 * k +: 2];
        vi = int'($signed(symbol[7:0]));
        vq = int'($signed(symbol[15:8]));
        pi = code_i(code);
        pq = code_q(code);
        sum_i += vi * pi + vq * pq;
        sum_q += vq * pi - vi * pq;
      end
      if (sum_i * sum_i + sum_q * sum_q > best) begin
        best = sum_i * sum_i + sum_q * sum_q;
        case_pattern = h;
      end
    end
    case_offset = int'((start + 3) & 3);
    read_case_notes(folder);
    $display("[tb] case %s: %0d lines, %0d valid words, %0d superframes (%0d tagged), pattern %0d, first start lane %0d",
             name, case_lines, case_word_count, case_frame_count, case_tagged, case_pattern, int'(start & 3));
  endtask

  // take the rate-switch joint and the number of lock losses from case.txt
  task automatic read_case_notes(input string folder);
    int file;
    string line;
    string key;
    int value;
    case_joint = -1;
    case_losses = 0;
    file = $fopen({folder, "/case.txt"}, "r");
    if (file == 0) return;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "rate_switch_word %d", value) == 1) case_joint = value;
      if (line.len() > 11 && line.substr(0, 10) == "loss_words ") begin
        for (int i = 11; i < line.len(); i++) begin
          if (line[i] >= "0" && line[i] <= "9" && (i == 11 || line[i - 1] == " ")) case_losses++;
        end
      end
    end
    $fclose(file);
  endtask

  // scoreboard

  // rate of the core clock as the bench drives it (0 for A)
  bit     rate_b = 1'b0;
  bit     checks_on = 1'b0;
  bit     counting = 1'b0;
  longint cycle = 0;

  // valid words taken since the last core reset
  logic [63:0] in_data [0:MAX_WORDS-1];
  longint      in_cycle [0:MAX_WORDS-1];
  int          in_count = 0;
  int          out_count = 0;
  int          input_base = 0;
  bit          align_first = 1'b0;
  longint      latency = -1;

  // tagged superframes in output word numbers
  int   window_count = 0;
  int   window_start [0:MAX_WINDOWS-1];
  int   window_lane [0:MAX_WINDOWS-1];
  int   window_format [0:MAX_WINDOWS-1];
  int   window_cut [0:MAX_WINDOWS-1];
  int   next_window = 0;
  int   active_window = -1;
  int   current_lane = 0;

  // word that ends a superframe cut by a rate change, and its lane when it
  // is the superframe's first word
  int   cut_word = -1;
  int   cut_lane = -1;

  // output words and changes seen around an aimed rate change
  bit      edge_watch = 1'b0;
  bit      watch_to_b = 1'b0;
  realtime old_last_change = -1.0;
  realtime new_first_change = -1.0;
  realtime clearing_change = -1.0;
  int      edge_word = -1;
  int      last_before = -1;
  int      watch_word = -1;
  logic [7:0] watch_user = '0;
  logic    watch_last = 1'b0;

  // acquisition
  bit   acquisition_pending = 1'b0;
  int   acquisition_start = 0;
  int   acquisition_worst = 0;

  // throughput over whole tagged superframes
  int     last_count = 0;
  longint first_last_cycle = 0;
  longint final_last_cycle = 0;
  int     locked_words = 0;
  int     tagged_frames_out = 0;
  int     total_output_words = 0;

  // clear what a core reset clears
  function automatic void scoreboard_reset();
    in_count = 0;
    out_count = 0;
    input_base = 0;
    window_count = 0;
    next_window = 0;
    active_window = -1;
    current_lane = 0;
    cut_word = -1;
    cut_lane = -1;
    acquisition_pending = 1'b0;
  endfunction

  // add the current case's tagged superframes, from the segment's first word on
  function automatic void add_windows(input int base);
    for (int i = 0; i < case_frame_count; i++) begin
      if (case_frames[i][14:8] != 0) begin
        if (window_count == MAX_WINDOWS) fail("too many tagged superframes for the bench's table");
        window_start[window_count] = base + int'(case_frames[i][47:16] >> 2);
        window_lane[window_count] = int'(case_frames[i][17:16]);
        window_format[window_count] = int'(case_frames[i][14:8]);
        window_cut[window_count] = 32'h7fff_ffff;
        window_count++;
      end
    end
  endfunction

  // A rate change clears the tag queue, so superframes written before it
  // leave untagged from the clearing edge on. The word on that edge, or the
  // last one before it when none leaves on it, decides the cut. Inside a
  // tagged superframe and short of its last word, the superframe ends with
  // tlast and tuser 0 on the first word at or after the edge. Both arguments
  // count output words since the last core reset.
  function automatic void clear_tags(input int first_after, input bit word_on_edge, input int written);
    int reference;
    int kept;
    reference = word_on_edge ? first_after : first_after - 1;
    kept = -1;
    cut_word = -1;
    cut_lane = -1;

    // find the superframe that the reference word belongs to
    for (int i = 0; i < window_count; i++) begin
      if (window_start[i] < written && window_start[i] < window_cut[i] && reference >= window_start[i]
          && reference < window_cut[i] && reference < window_start[i] + FRAME_WORDS) begin
        if (reference == window_start[i] + FRAME_WORDS - 1) begin
          if (word_on_edge) kept = i;
        end else begin
          cut_word = first_after;
          if (reference == window_start[i]) cut_lane = window_lane[i];
        end
      end
    end

    // untag the rest of every superframe written before the change
    for (int i = 0; i < window_count; i++) begin
      if (window_start[i] < written && window_cut[i] > first_after) begin
        window_cut[i] = i == kept ? first_after + 1 : first_after;
      end
    end
  endfunction

  // The core clock is stopped between the old clock's last edge and the new
  // clock's first, so an aimed change pauses the cycle count there.
  bit core_paused = 1'b0;

  // sample inputs on the selected rate clock
  task automatic take_input();
    if (core_paused) return;
    cycle++;
    if (counting && rst_n && s_axis_tvalid === 1'b1) begin
      if (in_count == MAX_WORDS) fail("run longer than the bench's word table");
      in_data[in_count] = s_axis_tdata;
      in_cycle[in_count] = cycle;
      in_count++;
      if (acquisition_pending && in_count - acquisition_start > ACQUISITION_WORDS) begin
        fail($sformatf("no locked output word within %0d valid words of the segment start (word %0d)",
                       ACQUISITION_WORDS, acquisition_start));
      end
    end
  endtask

  always @(posedge clk_a) if (!rate_b) take_input();
  always @(posedge clk_b) if (rate_b) take_input();

  // check one output word
  task automatic check_output();
    int o;
    int source;
    bit in_frame;
    logic [63:0] expected_data;
    logic [7:0] expected_user;
    logic expected_last;
    o = out_count;

    // Words offered while the core clock restarts may not be taken, so the
    // first output word can set where the core's count began.
    if (align_first && o == 0) begin
      input_base = -1;
      for (int j = 0; j < in_count && input_base < 0; j++) begin
        if (in_data[j] === m_axis_tdata) input_base = j;
      end
      if (input_base < 0 || input_base > 16) fail($sformatf("first output word %016x is not one of the first words offered", m_axis_tdata));
      $display("[tb] the core took its first word %0d words into the stream", input_base);
      align_first = 1'b0;
    end
    source = o + DELAY_WORDS + input_base;
    if (in_count <= source) begin
      fail($sformatf("output word %0d left after only %0d valid input words", o, in_count));
    end

    // latency from the input word that releases it, fixed for the whole run
    if (latency < 0) begin
      latency = cycle - in_cycle[source];
      $display("[tb] first output word: %0d cycles after input word %0d", latency, source);
      if (latency < 1) fail("output word left before the input word that releases it");
    end else if (cycle - in_cycle[source] != latency) begin
      fail($sformatf("output word %0d left %0d cycles after input word %0d, expected %0d",
                     o, cycle - in_cycle[source], source, latency));
    end

    // tag and lane from the expected superframes
    while (next_window < window_count && window_start[next_window] <= o) begin
      if (window_start[next_window] < window_cut[next_window]) begin
        active_window = next_window;
        current_lane = window_lane[next_window];
      end
      next_window++;
    end
    if (o == cut_word && cut_lane >= 0) current_lane = cut_lane;
    in_frame = active_window >= 0 && o < window_start[active_window] + FRAME_WORDS && o < window_cut[active_window];
    expected_user = in_frame ? {1'b1, 7'(window_format[active_window])} : 8'h00;
    expected_last = in_frame && o == window_start[active_window] + FRAME_WORDS - 1;
    if (o == cut_word) begin
      expected_user = 8'h00;
      expected_last = 1'b1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      int symbol;
      logic [63:0] word;
      symbol = 4 * (o + input_base) + current_lane + lane;
      word = in_data[symbol >> 2];
      expected_data[16 * lane +: 16] = word[16 * (symbol & 3) +: 16];
    end

    if ($isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) begin
      fail($sformatf("output word %0d has unknown bits", o));
    end
    if (m_axis_tdata !== expected_data) begin
      fail($sformatf("output word %0d data %016x, expected %016x (lane %0d)", o, m_axis_tdata, expected_data, current_lane));
    end
    if (m_axis_tuser !== expected_user) begin
      fail($sformatf("output word %0d tuser %02x, expected %02x", o, m_axis_tuser, expected_user));
    end
    if (m_axis_tlast !== expected_last) begin
      fail($sformatf("output word %0d tlast %0d, expected %0d", o, m_axis_tlast, expected_last));
    end

    // acquisition time in valid words from the segment start
    if (m_axis_tuser[7] && acquisition_pending) begin
      int elapsed;
      elapsed = in_count - acquisition_start;
      acquisition_pending = 1'b0;
      if (elapsed > acquisition_worst) acquisition_worst = elapsed;
      $display("[tb] lock flag on output word %0d, %0d valid words after the segment start (bound %0d)",
               o, elapsed, ACQUISITION_WORDS);
    end

    // record the words on either side of the clearing edge
    if (edge_watch) begin
      realtime rise;
      realtime half;
      rise = rate_b ? rise_b : rise_a;
      half = (rate_b ? period_b : period_a) / 2.0;
      if (clearing_change >= 0 && rise > clearing_change - half && rise < clearing_change + half) edge_word = o;
      else if (clearing_change < 0 || rise < clearing_change) last_before = o;
      if (o == watch_word) begin
        watch_user = m_axis_tuser;
        watch_last = m_axis_tlast;
      end
    end

    // whole superframes for the throughput figure
    if (in_frame) locked_words++;
    if (in_frame && m_axis_tlast) begin
      tagged_frames_out++;
      if (last_count == 0) first_last_cycle = cycle;
      final_last_cycle = cycle;
      last_count++;
    end
    out_count++;
    total_output_words++;
  endtask

  // words that leave while the clock switches under traffic are not checked
  bit data_unchecked = 1'b0;

  task automatic watch_output();
    if (!checks_on || data_unchecked || core_paused) return;
    if (m_axis_tvalid === 1'b1) check_output();
    else if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid unknown after reset");
  endtask

  always @(negedge clk_a) if (!rate_b) watch_output();
  always @(negedge clk_b) if (rate_b) watch_output();

  // m_axis_tvalid is cleared at once by rst_n and stays low through the reset
  always @(negedge rst_n) begin
    if (checks_on) begin
      #0.001;
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid still high 1 ps after rst_n fell");
    end
  end

  always @(m_axis_tvalid) begin
    if (checks_on && !rst_n && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid rose during the core reset");
  end

  // The core clock stops while both resets are held, so the other stream
  // outputs keep the values they had when the resets fell.
  bit outputs_held = 1'b0;

  always @(m_axis_tdata or m_axis_tuser or m_axis_tlast) begin
    if (outputs_held) begin
      fail($sformatf("m_axis changed to tdata %016x tuser %02x tlast %0d while both resets were held",
                     m_axis_tdata, m_axis_tuser, m_axis_tlast));
    end
  end

  // The core clock can't be probed at the ports, so the bench sees it only
  // through the output flops. Every output change must fall on a rising edge
  // of the selected rate clock, and two changes must be at least one period
  // apart. A runt pulse or an overlap of both rate clocks while no word is
  // moving stays invisible here, which is why the pulse widths at the mux
  // output are also measured on the netlist.
  realtime rise_a = 0;
  realtime rise_b = 0;
  realtime last_change = -100.0;
  bit      switching = 1'b0;
  int      output_changes = 0;

  always @(posedge clk_a) rise_a = $realtime;
  always @(posedge clk_b) rise_b = $realtime;

  always @(m_axis_tdata or m_axis_tlast or m_axis_tuser or m_axis_tvalid) begin
    if (checks_on && rst_n && counting) begin
      realtime edge_time;
      real period;
      edge_time = rate_b ? rise_b : rise_a;
      period = rate_b ? period_b : period_a;

      // either rate clock may own the core clock while it switches
      if (switching) begin
        edge_time = $realtime == rise_a ? rise_a : rise_b;
        period = period_a < period_b ? period_a : period_b;
      end
      if ($realtime != edge_time) begin
        fail($sformatf("m_axis changed at %0.3f ns, off the rising edge of clock %s at %0.3f ns",
                       $realtime, rate_b ? "B" : "A", edge_time));
      end
      if ($realtime != last_change && $realtime - last_change < period - 0.001) begin
        fail($sformatf("m_axis changed %0.3f ns after its previous change, under one period", $realtime - last_change));
      end
      last_change = $realtime;
      output_changes++;
    end
  end

  // register port

  bit register_busy = 1'b0;
  realtime register_release = 0;
  realtime request_time = 0;

  // the port's reset synchronizer delays the first access after a register reset
  always @(posedge reg_rst_n) register_release = $realtime;

  // reg_rdata is 0 while reg_ack is low, and no ack comes out of reset
  always @(negedge reg_clk) begin
    if (checks_on) begin
      if (reg_ack === 1'b0 && reg_rdata !== 32'h0) fail($sformatf("reg_rdata %08x while reg_ack is low", reg_rdata));
      if ($isunknown(reg_ack)) fail("reg_ack unknown after reset");
      if (!reg_rst_n && reg_ack !== 1'b0) fail("reg_ack high while reg_rst_n is low");
    end
  end

  // A core register access gets no reg_ack while rst_n is low. RATE answers
  // from the register domain through a core reset, and an acknowledge that was
  // already high as rst_n fell ended its access before the reset, so both are
  // let through.
  bit ack_before_core_reset = 1'b0;

  function automatic void check_ack_in_core_reset(input string sampled);
    if (!checks_on || rst_n !== 1'b0 || reg_rst_n !== 1'b1) return;
    if (reg_ack === 1'b0 || ack_before_core_reset || reg_addr === ADDR_RATE) return;
    fail($sformatf("reg_ack %b while rst_n is low, address %03x (%s)", reg_ack, reg_addr, sampled));
  endfunction

  always @(reg_ack or rst_n) begin
    if (rst_n === 1'b1) ack_before_core_reset = reg_ack === 1'b1;
    else if (reg_ack === 1'b0) ack_before_core_reset = 1'b0;
    check_ack_in_core_reset("on a change");
  end

  always @(posedge reg_clk or negedge reg_clk) check_ack_in_core_reset("on a register clock edge");

  task automatic register_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    while (register_busy) @(negedge reg_clk);
    register_busy = 1'b1;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_time = $realtime;

    // wait for the acknowledge
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) fail($sformatf("no reg_ack within %0d register clocks (address %03x)", ACK_TIMEOUT, address));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    if (address == ADDR_RATE && waited > 3 && $realtime - register_release > 6.0 * period_reg) begin
      fail($sformatf("RATE access took %0d register clocks", waited));
    end

    // close the handshake
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) fail($sformatf("reg_ack stuck high (address %03x)", address));
    end while (reg_ack !== 1'b0);
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    register_busy = 1'b0;
  endtask

  task automatic register_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [9:0] address, output logic [31:0] data);
    register_access(1'b0, address, data, data);
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %03x read %08x, expected %08x", what, address, value, expected));
  endtask

  task automatic load_patterns(input bit check);
    for (int h = 0; h < 16; h++) begin
      register_write(ADDR_PATTERN + 10'(2 * h), case_patterns[h][31:0]);
      register_write(ADDR_PATTERN + 10'(2 * h + 1), case_patterns[h][63:32]);
    end
    if (check) begin
      expect_register(ADDR_PATTERN + 10'(2 * case_pattern), case_patterns[case_pattern][31:0], "pattern read-back");
      expect_register(ADDR_PATTERN + 10'(2 * case_pattern + 1), case_patterns[case_pattern][63:32], "pattern read-back");
    end
  endtask

  // STATUS and counter checks

  int  status_reads = 0;
  int  status_locked_reads = 0;
  int  status_unlocked_after_lock = 0;
  logic [15:0] last_superframes = 0;

  function automatic void check_status(input logic [31:0] value);
    status_reads++;
    if (value[31:19] != 0 || value[15] != 0) fail($sformatf("STATUS %08x has bits set outside its fields", value));
    if (int'(value[18:16]) >= DWELL_COUNT) fail($sformatf("STATUS dwell %0d beyond the last dwell", value[18:16]));
    if (value[1]) begin
      if (value[8:2] == 7'h00 || value[8:2] == 7'h40) fail($sformatf("STATUS shows reserved format %02x committed", value[8:2]));
      if (!case_formats[value[8:2]]) fail($sformatf("STATUS shows format %02x committed, which the case never tags", value[8:2]));
    end
    if (value[0]) begin
      status_locked_reads++;
      if (int'(value[12:9]) != case_pattern) fail($sformatf("STATUS locked pattern %0d, expected %0d", value[12:9], case_pattern));
      if (int'(value[14:13]) != case_offset) fail($sformatf("STATUS locked offset %0d, expected %0d", value[14:13], case_offset));
    end else if (status_locked_reads > 0) begin
      status_unlocked_after_lock++;
    end
  endfunction

  task automatic read_status(output logic [31:0] value);
    register_read(ADDR_STATUS, value);
    check_status(value);
  endtask

  task automatic read_superframes();
    logic [31:0] value;
    register_read(ADDR_SUPERFRAMES, value);
    if (value[31:16] != 0) fail($sformatf("SUPERFRAMES %08x has bits set above 15", value));
    if (16'(value[15:0] - last_superframes) > 16'd8) begin
      fail($sformatf("SUPERFRAMES went from %0d to %0d between two reads", last_superframes, value[15:0]));
    end
    last_superframes = value[15:0];
  endtask

  // stream driver

  int  play_line = 0;
  int  segment_words = 0;
  bit  stream_abort = 1'b0;
  int  segment_count = 0;
  bit  segment_untagged = 1'b0;

  task automatic next_drive_edge();
    if (rate_b) @(negedge clk_b);
    else @(negedge clk_a);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_drive_edge();
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {$urandom, $urandom};
    end
  endtask

  // start the current case from its first line; a new acquisition follows
  // every reset and rate change, so its bound applies to every segment
  task automatic start_segment();
    play_line = 0;
    segment_words = 0;
    stream_abort = 1'b0;
    segment_count++;
    if (!segment_untagged) add_windows(in_count);
    acquisition_start = in_count;
    acquisition_pending = case_tagged > 0 && !segment_untagged;
    $display("[tb] segment %0d: case %s at rate %s from valid word %0d", segment_count, case_name, rate_b ? "B" : "A", in_count);
  endtask

  // play lines until the case ends, the segment reaches a word count or the stream is stopped
  task automatic play(input int stop_words);
    while (play_line < case_lines && segment_words < stop_words && !stream_abort) begin
      next_drive_edge();
      if (stream_abort) break;
      s_axis_tvalid = case_stream[play_line][64];
      s_axis_tdata = case_stream[play_line][63:0];
      if (case_stream[play_line][64]) segment_words++;
      play_line++;
      if (gap_percent > 0 && int'($urandom_range(99)) < gap_percent) begin
        next_drive_edge();
        s_axis_tvalid = 1'b0;
        s_axis_tdata = {$urandom, $urandom};
      end
    end
    next_drive_edge();
    s_axis_tvalid = 1'b0;
  endtask

  // wait until the segment has taken a number of valid words
  task automatic wait_words(input int words);
    while (segment_words < words) @(posedge clk_a);
  endtask

  // wait for more tagged superframes to leave
  task automatic wait_tagged_frames(input int frames);
    int target;
    target = tagged_frames_out + frames;
    while (tagged_frames_out < target) begin
      @(posedge clk_a);
      if (play_line >= case_lines) fail($sformatf("case %s ended before %0d more tagged superframes left", case_name, frames));
    end
  endtask

  // resets and rate

  task automatic enable_block();
    register_write(ADDR_CONTROL, 32'h1);
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after enable");
  endtask

  // Both resets fall after time 0, so that the asynchronous clears see an
  // edge even in a netlist that starts from random values.
  task automatic power_on();
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #5;
    checks_on = 1'b1;
    #60;
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    rate_b = 1'b0;
    #50;
    $display("[tb] power-on reset released");

    // identity and defaults
    expect_register(ADDR_ID, BLOCK_ID, "ID");
    expect_register(ADDR_RATE, 32'h0, "RATE after power-on");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after reset");
    expect_register(ADDR_PEAK_THRESHOLD, 32'd16384, "PEAK_THRESHOLD default");
    expect_register(ADDR_HEADER_THRESHOLD, 32'd3360, "HEADER_THRESHOLD default");
    expect_register(ADDR_LOOP_GAINS, 32'h0C01, "LOOP_GAINS default");
    expect_register(ADDR_SUPERFRAMES, 32'h0, "SUPERFRAMES after reset");
    expect_register(ADDR_LOCK_LOSSES, 32'h0, "LOCK_LOSSES after reset");
    expect_register(10'h3FF, 32'h0, "unlisted address");
    register_write(10'h3FF, 32'hFFFF_FFFF);
    expect_register(10'h3FF, 32'h0, "unlisted address after a write");
    expect_register(ADDR_PATTERN, 32'h0, "PATTERN after reset");

    // unlisted bits read 0 and read-only registers ignore writes
    register_write(ADDR_PEAK_THRESHOLD, 32'hFFFF_FFFF);
    expect_register(ADDR_PEAK_THRESHOLD, 32'h003F_FFFF, "PEAK_THRESHOLD field");
    register_write(ADDR_HEADER_THRESHOLD, 32'hFFFF_FFFF);
    expect_register(ADDR_HEADER_THRESHOLD, 32'h0003_FFFF, "HEADER_THRESHOLD field");
    register_write(ADDR_LOOP_GAINS, 32'hFFFF_FFFF);
    expect_register(ADDR_LOOP_GAINS, 32'h0000_0F0F, "LOOP_GAINS fields");
    register_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, BLOCK_ID, "ID after a write");
    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
    register_write(ADDR_PATTERN + 10'd31, 32'hA5C3_0FF0);
    expect_register(ADDR_PATTERN + 10'd31, 32'hA5C3_0FF0, "PATTERN 15 upper word");
    register_write(ADDR_RATE, 32'hFFFF_FFFE);
    expect_register(ADDR_RATE, 32'h0, "RATE with select 0");

    // put the defaults back
    register_write(ADDR_PEAK_THRESHOLD, 32'd16384);
    register_write(ADDR_HEADER_THRESHOLD, 32'd3360);
    register_write(ADDR_LOOP_GAINS, 32'h0C01);
    expect_register(ADDR_LOOP_GAINS, 32'h0C01, "LOOP_GAINS restored");
  endtask

  // Pause the stream around a rate change. The new clock takes over a few
  // cycles after the synchronizers, well inside the 200 ns wait.
  task automatic change_rate(input bit to_b);
    int change_word;
    $display("[tb] rate change to %s at valid word %0d", to_b ? "B" : "A", in_count);
    idle(24);
    change_word = in_count - input_base;
    switching = 1'b1;
    register_write(ADDR_RATE, {31'b0, to_b});
    #200;
    rate_b = to_b;
    clear_tags(change_word - DELAY_WORDS, 1'b0, change_word);
    acquisition_start = in_count;
    acquisition_pending = 1'b1;
    idle(24);
    switching = 1'b0;
    expect_register(ADDR_RATE, {31'b0, to_b}, "RATE after a change");
  endtask

  // core reset alone, with valid words offered during it
  task automatic core_reset_alone(input bit waiting_access);
    $display("[tb] rst_n alone at valid word %0d, rate %s", in_count, rate_b ? "B" : "A");
    stream_abort = 1'b1;
    counting = 1'b0;
    rst_n = 1'b0;
    scoreboard_reset();

    // offer valid words that must not be taken
    fork
      begin
        repeat (40) begin
          next_drive_edge();
          s_axis_tvalid = 1'b1;
          s_axis_tdata = {$urandom, $urandom};
        end
        next_drive_edge();
        s_axis_tvalid = 1'b0;
      end
      begin
        // the register domain and the rate keep running
        expect_register(ADDR_RATE, {31'b0, rate_b}, "RATE during rst_n");
      end
    join

    if (waiting_access) begin
      // a core register access raised in reset waits for its end
      fork
        begin
          logic [31:0] id;
          register_read(ADDR_ID, id);
          if (id !== BLOCK_ID) fail($sformatf("ID read across rst_n gave %08x", id));
          if (!rst_n) fail("core register access acknowledged during rst_n");
        end
        begin
          #300;
          rst_n = 1'b1;
        end
      join
    end else begin
      #100;
      @(posedge reg_clk);
      #1.3;
      rst_n = 1'b1;

      // access in the first register cycle after the reset ends
      register_write(ADDR_PATTERN + 10'(2 * case_pattern), case_patterns[case_pattern][31:0]);
    end
    load_patterns(1'b1);
    expect_register(ADDR_RATE, {31'b0, rate_b}, "RATE after rst_n");
    enable_block();
    idle(16);
    counting = 1'b1;
  endtask

  // register reset alone while the core streams on, locked
  task automatic register_reset_alone();
    logic [31:0] value;
    $display("[tb] reg_rst_n alone at valid word %0d, rate %s", in_count, rate_b ? "B" : "A");
    while (register_busy) @(negedge reg_clk);
    register_busy = 1'b1;

    // cut an ID read through the bridge before it can answer
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    @(posedge reg_clk);
    #3.1;
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    reg_req = 1'b0;

    // a disabling write raised in reset must not be taken
    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = ADDR_CONTROL;
    reg_wdata = 32'h0;
    reg_req = 1'b1;
    repeat (12) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack during reg_rst_n");
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    @(negedge reg_clk);
    @(posedge reg_clk);
    #2.3;
    reg_rst_n = 1'b1;
    register_busy = 1'b0;

    // request in the first cycle after the reset ends, then the bridge again
    expect_register(ADDR_RATE, {31'b0, rate_b}, "RATE right after reg_rst_n");
    expect_register(ADDR_LOOP_GAINS, 32'h0C01, "first bridge read after reg_rst_n");
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after reg_rst_n");
    read_status(value);
    if (!value[0]) fail("comb lock lost over reg_rst_n");
  endtask

  // both resets together: the core clock stops and the rate returns to A
  task automatic both_resets();
    $display("[tb] both resets at valid word %0d, rate %s", in_count, rate_b ? "B" : "A");
    stream_abort = 1'b1;
    counting = 1'b0;
    while (register_busy) @(negedge reg_clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scoreboard_reset();
    $display("[tb] m_axis tuser %02x tlast %0d as both resets fall", m_axis_tuser, m_axis_tlast);
    fork
      idle(4);
      begin
        #0.001;
        outputs_held = 1'b1;
      end
    join
    #200;
    rate_b = 1'b0;
    @(posedge reg_clk);
    #4.7;
    outputs_held = 1'b0;
    $display("[tb] m_axis kept its values while both resets were held");
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // request in the first cycle after both resets end
    expect_register(ADDR_RATE, 32'h0, "RATE after both resets");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after both resets");
    load_patterns(1'b1);
    enable_block();
    idle(16);
    counting = 1'b1;
  endtask

  // scenarios

  string cases [$];

  function automatic void split_cases();
    int first;
    first = 0;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list[i] == ",") begin
        if (i > first) cases.push_back(case_list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  task automatic need_cases(input int count);
    if (cases.size() < count) fail($sformatf("test %s needs %0d cases in +cases=, got %0d", test_name, count, cases.size()));
  endtask

  // bring the block up on a case and start streaming it
  task automatic first_segment(input bit at_b);
    if (at_b) begin
      counting = 1'b1;
      change_rate(1'b1);
    end
    load_patterns(1'b1);
    enable_block();
    counting = 1'b1;
    idle(8);
    start_segment();
  endtask

  task automatic print_throughput();
    real figure;
    if (last_count < 2) fail("fewer than two tagged superframes left, so no throughput figure");
    figure = real'(FRAME_SYMBOLS) * real'(last_count - 1) / real'(final_last_cycle - first_last_cycle);
    $display("[tb] %0d whole superframes over %0d core clocks", last_count - 1, final_last_cycle - first_last_cycle);
    $display("FIGURE symbols_per_clock %0.3f", figure);
  endtask

  // sustained stream at one rate
  task automatic run_workload(input bit at_b);
    need_cases(1);
    load_case(cases[0]);
    first_segment(at_b);
    play(MAX_WORDS);
    idle(32);
    repeat (4) expect_register(ADDR_SUPERFRAMES, 32'(case_tagged), "SUPERFRAMES after the case");
    print_throughput();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // A to B at the case's joint, on to its end, then back to A from its start
  task automatic run_rate_switch();
    need_cases(1);
    load_case(cases[0]);
    if (case_joint < 0) fail($sformatf("case %s gives no rate_switch_word", case_name));
    first_segment(1'b0);
    play(case_joint);
    change_rate(1'b1);
    play(MAX_WORDS);
    idle(32);
    change_rate(1'b0);
    start_segment();
    play(case_joint);
    idle(32);

    // both ways under traffic at every phase of clock B
    core_reset_alone(1'b0);
    for (int phase = 0; phase < 4; phase++) begin
      switch_under_traffic(1'b1, phase);
      switch_under_traffic(1'b0, phase);
    end
    expect_register(ADDR_RATE, 32'h0, "RATE after the switches under traffic");
  endtask

  // each reset alone under traffic at one rate, with accesses around them
  task automatic run_resets(input bit at_b);
    need_cases(1);
    load_case(cases[0]);
    first_segment(at_b);

    // core reset before the first locked word, with an access waiting across it
    fork
      play(MAX_WORDS);
      begin
        wait_words(1500);
        core_reset_alone(1'b1);
      end
    join
    start_segment();

    // register reset once the tags flow, then a core reset with an access right after
    fork
      play(MAX_WORDS);
      begin
        wait_tagged_frames(1);
        register_reset_alone();
        wait_words(segment_words + 600);
        core_reset_alone(1'b0);
      end
    join
    start_segment();
    play(MAX_WORDS);
    idle(32);
    if (!at_b) cut_read_by_core_reset(7.0);
  endtask

  // Rate switches with words leaving while the core clock moves over. The
  // words taken during the switch are not defined, so their data go unchecked
  // and a core reset starts the count again; the output edge checks run
  // throughout. The write lands on a register clock edge whose count is given
  // modulo 4, which sets the phase of clock B against it.
  int reg_edges = 0;

  always @(posedge reg_clk) reg_edges++;

  task automatic stream_random();
    while (!stream_abort) begin
      next_drive_edge();
      if (stream_abort) break;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {$urandom, $urandom};
      segment_words++;
    end
    next_drive_edge();
    s_axis_tvalid = 1'b0;
  endtask

  task automatic switch_under_traffic(input bit to_b, input int edge_phase);
    int changes;
    stream_abort = 1'b0;
    segment_words = 0;
    fork
      stream_random();
      begin
        // fill the delay line so that words leave through the switch
        wait_words(DELAY_WORDS + 64);
        do @(negedge reg_clk); while ((reg_edges + 3) % 4 != edge_phase);
        $display("[tb] rate change to %s under traffic, register clock edge %0d", to_b ? "B" : "A", reg_edges + 3);
        changes = output_changes;
        data_unchecked = 1'b1;
        switching = 1'b1;
        register_write(ADDR_RATE, {31'b0, to_b});
        #200;
        rate_b = to_b;
        wait_words(segment_words + 64);
        switching = 1'b0;
        $display("[tb] %0d output changes on clock edges through the switch", output_changes - changes);
        core_reset_alone(1'b0);
        data_unchecked = 1'b0;
      end
    join
  endtask

  // rate changes aimed at a superframe

  // Words played up to an aimed target leave on the old clock's last two edges
  // and on each edge of the new clock before the clearing edge.
  localparam int HOLD_WORDS = 2 + CLEAR_EDGE;
  localparam int CUT_SCENARIOS = 16;
  localparam real EDGE_TOLERANCE = 0.0005;

  // old clock's last edge and the clearing edge after a RATE request, for a
  // change to A (0) and to B (1)
  real last_old_delay [2] = '{-1.0, -1.0};
  real clear_delay [2] = '{-1.0, -1.0};

  // The first change on an edge of the new clock marks its first edge, and the
  // clearing edge comes CLEAR_EDGE periods later.
  always @(m_axis_tdata or m_axis_tvalid or m_axis_tlast or m_axis_tuser) begin
    if (edge_watch && new_first_change < 0) begin
      if ($realtime == (watch_to_b ? rise_b : rise_a)) begin
        new_first_change = $realtime;
        clearing_change = $realtime + CLEAR_EDGE * (watch_to_b ? period_b : period_a);
      end else if ($realtime == (watch_to_b ? rise_a : rise_b)) begin
        old_last_change = $realtime;
      end
    end
  end

  function automatic void start_edge_watch(input bit to_b);
    watch_to_b = to_b;
    old_last_change = -1.0;
    new_first_change = -1.0;
    clearing_change = -1.0;
    edge_word = -1;
    last_before = -1;
    watch_word = -1;
    edge_watch = 1'b1;
  endfunction

  // Raise every RATE request of the test at one phase of the register clock,
  // which also fixes its phase against both rate clocks, so that each
  // hand-over takes the same time to the picosecond.
  task automatic align_request();
    do @(negedge reg_clk); while (reg_edges % 4 != 0);
  endtask

  // Measure the old clock's last edge and the clearing edge once each way.
  // Random words on every edge make each core clock edge show at the output.
  // Words offered while the core clock is stopped are lost, so a core reset
  // follows.
  task automatic measure_clearing_edges();
    stream_abort = 1'b0;
    segment_words = 0;
    data_unchecked = 1'b1;
    fork
      stream_random();
      begin
        for (int direction = 1; direction >= 0; direction--) begin
          wait_words(segment_words + DELAY_WORDS + 64);
          align_request();
          switching = 1'b1;
          start_edge_watch(1'(direction));
          register_write(ADDR_RATE, 32'(direction));
          #200;
          rate_b = 1'(direction);
          wait_words(segment_words + 64);
          edge_watch = 1'b0;
          switching = 1'b0;
          if (old_last_change < 0 || new_first_change < 0) begin
            fail($sformatf("no output change on the %s clock's edges through a change under traffic",
                           old_last_change < 0 ? "old" : "new"));
          end
          last_old_delay[direction] = old_last_change - request_time;
          clear_delay[direction] = clearing_change - request_time;
          $display("[tb] change to %s: old clock's last edge %0.3f ns, clearing edge %0.3f ns after the RATE request",
                   direction ? "B" : "A", last_old_delay[direction], clear_delay[direction]);
        end
        core_reset_alone(1'b0);
        data_unchecked = 1'b0;
      end
    join
  endtask

  // drive the case's next valid word, passing over its idle lines
  function automatic void drive_next_word();
    while (play_line < case_lines && case_stream[play_line][64] !== 1'b1) play_line++;
    if (play_line >= case_lines) fail($sformatf("case %s ended inside an aimed rate change", case_name));
    s_axis_tvalid = 1'b1;
    s_axis_tdata = case_stream[play_line][63:0];
    segment_words++;
    play_line++;
  endfunction

  // Change the rate so that output word target leaves on the clearing edge,
  // or, with on_edge 0, on the old clock's last edge with none on the
  // clearing edge. A word leaves a fixed number of core cycles after the
  // input word that releases it, so the case is played up to two words short
  // of that word and held while RATE is requested. The request fixes both
  // edges, and the remaining words then go on the old clock's last edges.
  // With long_gap the words after target wait for the new clock.
  task automatic aimed_change(input bit to_b, input int target, input bit on_edge, input bit long_gap);
    int      release_word;
    int      edges;
    int      first_valid;
    int      last_valid;
    int      after;
    int      written;
    real     period_old;
    real     period_new;
    realtime hold_start;
    realtime last_old;
    realtime clearing;
    release_word = target + DELAY_WORDS + input_base;
    period_old = to_b ? period_a : period_b;
    period_new = to_b ? period_b : period_a;

    // play up to the hold
    forever begin
      next_drive_edge();
      if (in_count >= release_word - HOLD_WORDS || play_line >= case_lines) break;
      s_axis_tvalid = case_stream[play_line][64];
      s_axis_tdata = case_stream[play_line][63:0];
      if (case_stream[play_line][64]) segment_words++;
      play_line++;
    end
    s_axis_tvalid = 1'b0;
    if (latency < 1) fail("no output word before an aimed change, so no latency to aim with");
    if (in_count != release_word - HOLD_WORDS) fail($sformatf("case %s ended %0d words short of an aimed change", case_name, release_word - in_count));
    hold_start = $realtime;
    switching = 1'b1;
    start_edge_watch(to_b);

    fork
      begin
        align_request();
        register_write(ADDR_RATE, {31'b0, to_b});
      end
      begin
        // hold until the request rises
        do begin
          next_drive_edge();
          s_axis_tvalid = 1'b0;
        end while (request_time <= hold_start);
        last_old = request_time + last_old_delay[to_b];
        clearing = request_time + clear_delay[to_b];

        // old clock edges from the coming one to its last
        edges = 0;
        while ($realtime + period_old * (edges + 0.5) < last_old + EDGE_TOLERANCE) edges++;
        if (edges == 0 || $realtime + period_old * (edges - 0.5) < last_old - EDGE_TOLERANCE) begin
          fail($sformatf("measured last edge %0.3f ns is not an edge of the old clock", last_old));
        end

        // the word that releases target goes latency edges ahead of the one it leaves on
        last_valid = edges + (on_edge ? 1 : 0) + CLEAR_EDGE - int'(latency);
        first_valid = last_valid - HOLD_WORDS;
        if (first_valid < 1) fail($sformatf("only %0d old clock edges between the RATE request and the hand-over", edges));
        after = on_edge ? edges - last_valid : long_gap ? 0 : edges - last_valid - 1;
        written = release_word + 1 + after - input_base;
        clear_tags(on_edge ? target : target + 1, on_edge, written);
        watch_word = on_edge ? target : target + 1;

        // drop the superframes of the case that are never played
        while (window_count > next_window && window_start[window_count - 1] >= written) window_count--;

        for (int position = 1; position <= edges; position++) begin
          if (position > 1) next_drive_edge();
          if (position >= first_valid && position <= last_valid) drive_next_word();
          else if (position > last_valid && (on_edge || !long_gap && position > last_valid + 1)) drive_next_word();
          else s_axis_tvalid = 1'b0;
        end

        // count no edges while the core clock is stopped
        next_drive_edge();
        s_axis_tvalid = 1'b0;
        #(period_old / 4.0);
        core_paused = 1'b1;
        #(clearing - (CLEAR_EDGE + 0.25) * period_new - $realtime);
        rate_b = to_b;
        core_paused = 1'b0;
      end
    join
    idle(24);
    edge_watch = 1'b0;
    switching = 1'b0;

    // the change must have hit its target
    if (clearing_change < 0 || (clearing_change - clearing > EDGE_TOLERANCE) || (clearing - clearing_change > EDGE_TOLERANCE)) begin
      fail($sformatf("clearing edge at %0.3f ns, aimed at %0.3f ns", clearing_change, clearing));
    end
    if ((old_last_change - last_old > EDGE_TOLERANCE) || (last_old - old_last_change > EDGE_TOLERANCE)) begin
      fail($sformatf("old clock's last output change at %0.3f ns, aimed at %0.3f ns", old_last_change, last_old));
    end
    if (on_edge && edge_word != target) begin
      fail($sformatf("aimed output word %0d on the clearing edge, but word %0d left on it and word %0d before it",
                     target, edge_word, last_before));
    end
    if (!on_edge && (last_before != target || edge_word >= 0)) begin
      fail($sformatf("aimed output word %0d before the clearing edge, but word %0d left on it and word %0d before it",
                     target, edge_word, last_before));
    end
  endtask

  function automatic string place_name(input int place);
    case (place)
      0: return "the word before the superframe";
      1: return "its first word";
      2: return "its middle word";
      default: return "its last word";
    endcase
  endfunction

  // RATE writes timed so that the clearing edge falls before, on the first,
  // the middle and the last word of the first tagged superframe, each with
  // and without a word leaving on it, both ways. The rate_switch run goes on
  // with these, test=rate_cut runs them alone and +scenario=N runs one.
  task automatic run_rate_cut();
    int only;
    int frame;
    int target;
    int offsets [4] = '{-1, 0, FRAME_WORDS / 2 - 1, FRAME_WORDS - 1};
    bit to_b;
    bit on_edge;
    only = -1;
    void'($value$plusargs("scenario=%d", only));
    need_cases(1);
    load_case(cases[0]);
    load_patterns(1'b1);
    enable_block();
    counting = 1'b1;
    idle(8);
    measure_clearing_edges();

    for (int scenario = 0; scenario < CUT_SCENARIOS; scenario++) begin
      if (only >= 0 && scenario != only) continue;
      to_b = scenario % 2 == 0;
      on_edge = (scenario / 2) % 2 == 0;
      if (rate_b == to_b) change_rate(!to_b);

      // the case's first tagged superframe is the target
      frame = window_count;
      start_segment();
      if (window_count == frame) fail($sformatf("case %s tags no superframe", case_name));
      target = window_start[frame] + offsets[scenario / 4];
      if (on_edge) begin
        $display("[tb] scenario %0d: %s, %s on the clearing edge (output word %0d)", scenario,
                 to_b ? "A to B" : "B to A", place_name(scenario / 4), target);
      end else begin
        $display("[tb] scenario %0d: %s, %s last before the clearing edge (output word %0d)", scenario,
                 to_b ? "A to B" : "B to A", place_name(scenario / 4), target);
      end
      aimed_change(to_b, target, on_edge, !to_b);
      $display("[tb] scenario %0d: clearing edge %0.3f ns after the request; superframe words counted from 1 around it: %0d before, %s on it",
               scenario, clear_delay[to_b], last_before - window_start[frame] + 1,
               edge_word < 0 ? "none" : $sformatf("%0d", edge_word - window_start[frame] + 1));
      $display("[tb] scenario %0d: first word at or after the clearing edge: output word %0d, tuser %02x, tlast %0d",
               scenario, watch_word, watch_user, watch_last);
    end

    // let the last words of the old stream leave
    start_segment();
    play(DELAY_WORDS + 64);
    idle(32);
    expect_register(ADDR_RATE, {31'b0, rate_b}, "RATE after the aimed changes");
  endtask

  // one case after another, each after a core reset, cut short after some tagged superframes
  task automatic run_sequence();
    int frames;
    frames = 0;
    void'($value$plusargs("frames=%d", frames));
    need_cases(1);
    for (int i = 0; i < cases.size(); i++) begin
      load_case(cases[i]);
      if (i == 0) begin
        first_segment(1'b0);
      end else begin
        core_reset_alone(1'b0);
        start_segment();
      end
      if (frames > 0) begin
        fork
          play(MAX_WORDS);
          begin
            wait_tagged_frames(frames);
            wait_words(segment_words + PILOT_SPACING);
            stream_abort = 1'b1;
          end
        join
      end else begin
        play(MAX_WORDS);
      end
      idle(32);
    end
  endtask

  // STATUS read back to back through lock, loss and regain, with the locked pattern rewritten
  task automatic run_lock();
    logic [31:0] value;
    logic [31:0] losses;
    need_cases(1);
    load_case(cases[0]);
    first_segment(1'b0);
    fork
      play(MAX_WORDS);
      begin
        // poll until comb lock
        value = 0;
        while (!value[0]) begin
          if (play_line >= case_lines) fail("STATUS never showed comb lock");
          read_status(value);
          read_superframes();
        end
        $display("[tb] STATUS shows comb lock at segment word %0d", segment_words);

        // the locked slot keeps its copy of a rewritten pattern
        register_write(ADDR_PATTERN + 10'(2 * case_pattern), ~case_patterns[case_pattern][31:0]);
        register_write(ADDR_PATTERN + 10'(2 * case_pattern + 1), ~case_patterns[case_pattern][63:32]);
        wait_words(segment_words + 5 * PILOT_SPACING);
        read_status(value);
        if (!value[0]) fail("comb lock lost after the locked pattern was rewritten");
        register_write(ADDR_PATTERN + 10'(2 * case_pattern), case_patterns[case_pattern][31:0]);
        register_write(ADDR_PATTERN + 10'(2 * case_pattern + 1), case_patterns[case_pattern][63:32]);
        $display("[tb] pattern %0d rewritten and restored under lock by segment word %0d", case_pattern, segment_words);

        // poll to the end of the case
        while (play_line < case_lines) begin
          read_status(value);
          read_superframes();
        end
      end
    join
    idle(32);
    $display("[tb] %0d STATUS reads, %0d locked, %0d unlocked after the first lock",
             status_reads, status_locked_reads, status_unlocked_after_lock);
    register_read(ADDR_LOCK_LOSSES, losses);
    $display("[tb] LOCK_LOSSES %0d, case expects %0d", losses, case_losses);
    if (losses !== case_losses) fail($sformatf("LOCK_LOSSES %0d, expected %0d", losses, case_losses));
    if (case_losses > 0 && status_unlocked_after_lock == 0) fail("STATUS never showed the loss of comb lock");
    expect_register(ADDR_SUPERFRAMES, 32'(case_tagged), "SUPERFRAMES after the case");

    // restart reads 0 and drops the lock; enable 0 clears lock and format
    read_status(value);
    if (value[1:0] != 2'b11) fail($sformatf("STATUS %08x at the end of the case, expected lock and a committed format", value));
    register_write(ADDR_CONTROL, 32'h3);
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after a restart");
    read_status(value);
    if (value[0] || value[18:16] != 0) fail($sformatf("STATUS %08x after a restart, expected no lock at dwell 0", value));
    register_write(ADDR_CONTROL, 32'h0);
    read_status(value);
    if (value[1:0] != 2'b00) fail($sformatf("STATUS %08x after enable 0, expected lock and format cleared", value));
  endtask

  // both resets together under traffic at rate B
  task automatic run_both_resets();
    need_cases(1);
    load_case(cases[0]);
    first_segment(1'b1);
    fork
      play(MAX_WORDS);
      begin
        wait_tagged_frames(1);
        wait_words(segment_words + 300);
        both_resets();
      end
    join
    start_segment();
    play(MAX_WORDS);
    idle(32);
    change_rate(1'b1);
    short_both_resets();
  endtask

  // exact monitor values

  localparam int PEAK_EDGE_WORDS = 600;
  localparam int HEADER_EDGE_WORDS = 900;

  task automatic load_expected();
    for (int i = 0; i < 7; i++) case_expected[i] = 'x;
    $readmemh({case_root, "/", case_name, "/expected.hex"}, case_expected);
    for (int i = 0; i < 7; i++) begin
      if ($isunknown(case_expected[i])) fail($sformatf("case %s has no complete expected.hex", case_name));
    end
    $display("[tb] case %s: pilot magnitude %0d, header metric %0d", case_name, case_expected[4], case_expected[1][17:0]);
  endtask

  task automatic set_thresholds(input logic [31:0] peak, input logic [31:0] header);
    register_write(ADDR_PEAK_THRESHOLD, peak);
    register_write(ADDR_HEADER_THRESHOLD, header);
    expect_register(ADDR_PEAK_THRESHOLD, peak, "PEAK_THRESHOLD");
    expect_register(ADDR_HEADER_THRESHOLD, header, "HEADER_THRESHOLD");
  endtask

  // read the monitors back to back once the stream has stopped
  task automatic expect_monitors();
    expect_register(ADDR_PILOT, case_expected[0], "PILOT");
    expect_register(ADDR_HEADER, case_expected[1], "HEADER");
    expect_register(ADDR_CARRIER_PHASE, case_expected[2], "CARRIER_PHASE");
    expect_register(ADDR_CARRIER_FREQ, case_expected[3], "CARRIER_FREQ");
    expect_register(ADDR_ID, BLOCK_ID, "ID after the monitors");
    expect_register(ADDR_PILOT, case_expected[0], "PILOT after ID");
  endtask

  function automatic logic [31:0] probe_word(input int word, input bit inverted);
    logic [31:0] value;
    value = {8'(word), 8'(8'hA5 ^ word), 16'(16'h1D2B * (word + 1))};
    return inverted ? ~value : value;
  endfunction

  // every pattern word holds its own value and resets to 0
  task automatic check_pattern_file();
    for (int word = 0; word < 32; word++) begin
      expect_register(ADDR_PATTERN + 10'(word), word == 31 ? 32'hA5C3_0FF0 : 32'h0, "PATTERN after reset");
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 32; i++) begin
        int word;
        word = pass ? 31 - i : i;
        register_write(ADDR_PATTERN + 10'(word), probe_word(word, pass));
      end
      for (int word = 0; word < 32; word++) begin
        expect_register(ADDR_PATTERN + 10'(word), probe_word(word, pass), "PATTERN after a write to every word");
      end
    end
    $display("[tb] pattern file: reset values and 64 distinct writes read back");
  endtask

  // Clean cases. Where every pilot is alike, thresholds just below the exact
  // values lock and pass, and at them nothing does.
  task automatic run_exact();
    logic [31:0] value;
    logic [31:0] header;
    bit uniform;
    need_cases(1);
    check_pattern_file();
    for (int i = 0; i < cases.size(); i++) begin
      load_case(cases[i]);
      load_expected();
      uniform = case_expected[6][0];
      if (i == 0) begin
        load_patterns(1'b1);
        enable_block();
        counting = 1'b1;
      end else begin
        core_reset_alone(1'b0);
        expect_register(ADDR_PILOT, 32'h0, "PILOT after rst_n");
        expect_register(ADDR_HEADER, 32'h0, "HEADER after rst_n");
        expect_register(ADDR_CARRIER_PHASE, 32'h0, "CARRIER_PHASE after rst_n");
        expect_register(ADDR_CARRIER_FREQ, 32'h0, "CARRIER_FREQ after rst_n");
      end
      register_write(ADDR_LOOP_GAINS, case_expected[5]);
      if (uniform) set_thresholds(case_expected[4] - 1, case_expected[1][17:0] - 1);
      idle(8);
      start_segment();
      play(MAX_WORDS);
      idle(32);
      expect_monitors();
      expect_register(ADDR_SUPERFRAMES, 32'(case_tagged), "SUPERFRAMES after the case");
      read_status(value);
      if (value[1:0] != 2'b11) fail($sformatf("STATUS %08x at the end of the case, expected lock and a committed format", value));
      if (!uniform) begin
        $display("[tb] case %s: monitors exact", case_name);
        continue;
      end

      // peak threshold at the pilot magnitude
      core_reset_alone(1'b0);
      set_thresholds(case_expected[4], 32'd3360);
      segment_untagged = 1'b1;
      idle(8);
      start_segment();
      play(PEAK_EDGE_WORDS);
      idle(32);
      read_status(value);
      if (value[0]) fail("comb lock with PEAK_THRESHOLD at the pilot magnitude");
      expect_register(ADDR_PILOT, 32'h0, "PILOT without comb lock");

      // header threshold at the header metric, stopped before the next candidate's header
      core_reset_alone(1'b0);
      set_thresholds(case_expected[4] - 1, case_expected[1][17:0]);
      idle(8);
      start_segment();
      play(HEADER_EDGE_WORDS);
      idle(32);
      read_status(value);
      if (value[1:0] != 2'b01) fail($sformatf("STATUS %08x with HEADER_THRESHOLD at the metric, expected lock and no format", value));
      header = case_expected[1];
      header[25] = 1'b0;
      expect_register(ADDR_HEADER, header, "HEADER with HEADER_THRESHOLD at the metric");
      segment_untagged = 1'b0;
      $display("[tb] case %s: monitors exact, thresholds strict", case_name);
    end
  endtask

  // A read that the core has taken before rst_n returns the value read before
  // the reset, and one still waiting returns the value after it.
  task automatic cut_read_by_core_reset(input real cut_ns);
    logic [31:0] value;
    int waited;
    register_write(ADDR_HEADER_THRESHOLD, 32'd3361);
    expect_register(ADDR_ID, BLOCK_ID, "ID ahead of a cut read");
    $display("[tb] HEADER_THRESHOLD read cut by rst_n %0.2f ns after the bridge request", cut_ns);
    while (register_busy) @(negedge reg_clk);
    register_busy = 1'b1;
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = ADDR_HEADER_THRESHOLD;
    reg_req = 1'b1;

    // the bridge raises its request on the third edge and the core reads six core cycles later
    repeat (3) @(posedge reg_clk);
    #(cut_ns);
    stream_abort = 1'b1;
    counting = 1'b0;
    rst_n = 1'b0;
    scoreboard_reset();
    #100;
    rst_n = 1'b1;

    // wait for the acknowledge after the reset
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) fail("no reg_ack for a read cut by rst_n");
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    reg_req = 1'b0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b0) @(negedge reg_clk);
    reg_addr = '0;
    register_busy = 1'b0;
    $display("[tb] read cut by rst_n returned %0d", value);
    if (value !== 32'd3361 && value !== 32'd3360) fail($sformatf("read cut by rst_n returned %08x", value));
    expect_register(ADDR_HEADER_THRESHOLD, 32'd3360, "HEADER_THRESHOLD after rst_n");
  endtask

  // cut reads with rst_n falling at every point of the access
  task automatic run_cut_read();
    real cut_ns;
    enable_block();
    cut_ns = 1.0;
    while (cut_ns < 9.9) begin
      cut_read_by_core_reset(cut_ns);
      enable_block();
      cut_ns += 0.25;
    end
  endtask

  // core register accesses cut by rst_n

  localparam logic [3:0] TAG_HELD = 4'hA;
  localparam logic [3:0] TAG_WRITE = 4'h5;
  localparam logic [3:0] TAG_OTHER = 4'hF;

  real cut_phases [3] = '{0.0, 0.3, 0.7};
  int  cut_index = 0;

  function automatic logic [31:0] core_reset_value(input logic [9:0] address);
    if (address == ADDR_PEAK_THRESHOLD) return 32'd16384;
    if (address == ADDR_HEADER_THRESHOLD) return 32'd3360;
    fail($sformatf("no reset value for register %03x", address));
    return 32'h0;
  endfunction

  // A tag at the top of the field and the cut's number below it keep every
  // value of one cut apart from the others, from the last cut's and from both
  // reset values, so that a stale or misrouted word shows.
  function automatic logic [31:0] cut_value(input logic [9:0] address, input logic [3:0] tag, input int index);
    int shift;
    shift = address == ADDR_PEAK_THRESHOLD ? 18 : 14;
    return (32'(tag) << shift) | 32'(index & 16'h0FFF);
  endfunction

  function automatic string access_name(input bit write);
    return write ? "write" : "read";
  endfunction

  // Cut one access by rst_n a number of register clocks after reg_req rises,
  // and tell whether the core had taken it before the reset.
  task automatic cut_access(input bit write, input logic [9:0] target, input real cut_clocks, output bit taken);
    logic [9:0] other;
    logic [31:0] held_value;
    logic [31:0] write_data;
    logic [31:0] reset_value;
    logic [31:0] value;
    realtime cut_time;
    bit acked_before_cut;
    string outcome;
    int waited;
    other = target == ADDR_PEAK_THRESHOLD ? ADDR_HEADER_THRESHOLD : ADDR_PEAK_THRESHOLD;
    held_value = cut_value(target, TAG_HELD, cut_index);
    write_data = cut_value(target, TAG_WRITE, cut_index);
    reset_value = core_reset_value(target);
    cut_index++;

    // set both registers and read the other one last, so that the bridge holds its word
    register_write(target, held_value);
    register_write(other, cut_value(other, TAG_OTHER, cut_index - 1));
    expect_register(target, held_value, "target ahead of a cut access");
    expect_register(other, cut_value(other, TAG_OTHER, cut_index - 1), "other register ahead of a cut access");

    // raise the access
    while (register_busy) @(negedge reg_clk);
    register_busy = 1'b1;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = target;
    reg_wdata = write_data;
    reg_req = 1'b1;
    cut_time = $realtime + cut_clocks * period_reg;
    acked_before_cut = 1'b0;

    fork
      // hold rst_n low for 300 ns from the cut
      begin
        #(cut_clocks * period_reg);
        stream_abort = 1'b1;
        counting = 1'b0;
        rst_n = 1'b0;
        scoreboard_reset();
        #300;
        rst_n = 1'b1;
      end

      // close the handshake as a host does
      begin
        waited = 0;
        do begin
          @(negedge reg_clk);
          waited++;
          if (waited > ACK_TIMEOUT) fail($sformatf("no reg_ack for a %s of %03x cut by rst_n", access_name(write), target));
        end while (reg_ack !== 1'b1);
        acked_before_cut = $realtime <= cut_time;
        value = reg_rdata;
        reg_req = 1'b0;
        waited = 0;
        do begin
          @(negedge reg_clk);
          waited++;
          if (waited > ACK_TIMEOUT) fail($sformatf("reg_ack stuck high after a cut access to %03x", target));
        end while (reg_ack !== 1'b0);
        reg_we = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        register_busy = 1'b0;
      end
    join

    // A taken write is cleared by the reset and one still waiting lands after
    // it. A taken read returns the value before the reset and one still
    // waiting the reset value.
    if (write) begin
      if (value !== 32'h0) fail($sformatf("reg_rdata %08x during the acknowledge of a cut write", value));
      register_read(target, value);
      if (value !== reset_value && value !== write_data) begin
        fail($sformatf("register %03x read %08x after a write of %08x cut by rst_n, expected %08x or %08x",
                       target, value, write_data, reset_value, write_data));
      end
      taken = value === reset_value;
    end else begin
      if (value !== held_value && value !== reset_value) begin
        fail($sformatf("read of %03x cut by rst_n returned %08x, expected %08x or %08x",
                       target, value, held_value, reset_value));
      end
      taken = value === held_value;
      expect_register(target, reset_value, "target after the core reset");
    end
    expect_register(other, core_reset_value(other), "other register after the core reset");
    if (acked_before_cut && !taken) fail($sformatf("access to %03x acknowledged before rst_n but completed after it", target));
    outcome = "waited for the reset";
    if (taken) outcome = "taken before the reset";
    if (acked_before_cut) outcome = "done before the reset";
    $display("[tb] rate %s, %s of %03x cut %0.3f register clocks after reg_req: %s, %08x",
             rate_b ? "B" : "A", access_name(write), target, cut_clocks, outcome, value);
  endtask

  // Sweep the cut over eight register clocks. The core takes an access at one
  // point, give or take a core clock, and these cuts are at least 3 ns apart,
  // so once a cut finds the access taken no later cut may find it waiting.
  task automatic cut_sweep(input bit write, input logic [9:0] target);
    bit taken;
    real cut_clocks;
    real last_waiting;
    real first_taken;
    int fine_taken;
    int fine_waiting;
    last_waiting = -1.0;
    first_taken = -1.0;
    for (int clocks = 1; clocks <= 8; clocks++) begin
      for (int step = 0; step < 3; step++) begin
        cut_clocks = clocks + cut_phases[step];
        cut_access(write, target, cut_clocks, taken);
        if (taken && first_taken < 0) first_taken = cut_clocks;
        if (!taken && first_taken >= 0) begin
          fail($sformatf("%s of %03x cut at %0.1f register clocks waited for the reset, after an earlier cut found it taken",
                         access_name(write), target, cut_clocks));
        end
        if (!taken) last_waiting = cut_clocks;
      end
    end

    // both sides of the core's take must be reached, or the sweep tests half
    if (first_taken < 0 || last_waiting < 0) begin
      fail($sformatf("%s cuts of %03x all %s, so the sweep missed one side of the core's take",
                     access_name(write), target, first_taken < 0 ? "waited" : "were taken"));
    end

    // Step the cut by 0.25 ns between the last waiting and the first taken cut,
    // where rst_n meets the take in one core cycle. Cuts within 1 ns of a rising
    // register clock edge are left out, because in a netlist an acknowledge
    // clocked on that edge reaches the port after the clock tree and flop
    // delays, and a reset falling in between can't hold it back.
    fine_taken = 0;
    fine_waiting = 0;
    cut_clocks = last_waiting + 0.025;
    while (cut_clocks < first_taken - 0.01) begin
      real from_edge;
      from_edge = cut_clocks - $floor(cut_clocks) - 0.5;
      if (from_edge > 0.1 || from_edge < -0.1) begin
        cut_access(write, target, cut_clocks, taken);
        if (taken) fine_taken++;
        else fine_waiting++;
      end
      cut_clocks += 0.025;
    end
    $display("[tb] rate %s, %s of %03x: taken between %0.1f and %0.1f register clocks, %0d finer cuts taken and %0d waiting",
             rate_b ? "B" : "A", access_name(write), target, last_waiting, first_taken, fine_taken, fine_waiting);
  endtask

  task automatic run_reset_cut_access();
    for (int at_b = 0; at_b < 2; at_b++) begin
      if (at_b == 1) change_rate(1'b1);
      $display("[tb] core register accesses cut by rst_n at rate %s", rate_b ? "B" : "A");
      cut_sweep(1'b1, ADDR_PEAK_THRESHOLD);
      cut_sweep(1'b0, ADDR_PEAK_THRESHOLD);
      cut_sweep(1'b1, ADDR_HEADER_THRESHOLD);
      cut_sweep(1'b0, ADDR_HEADER_THRESHOLD);
    end
    expect_register(ADDR_RATE, 32'h1, "RATE after the cut accesses");
  endtask

  // both resets for a few nanoseconds between two register clock edges
  task automatic short_both_resets();
    $display("[tb] 3 ns pulse of both resets at rate %s", rate_b ? "B" : "A");
    stream_abort = 1'b1;
    counting = 1'b0;
    while (register_busy) @(negedge reg_clk);
    @(posedge reg_clk);
    #2.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scoreboard_reset();
    #3.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // stream from the first cycle, which only a core clock from A alone takes whole
    rate_b = 1'b0;
    counting = 1'b1;
    align_first = 1'b1;
    fork
      begin
        repeat (DELAY_WORDS + 200) begin
          next_drive_edge();
          s_axis_tvalid = 1'b1;
          s_axis_tdata = {$urandom, $urandom};
        end
        idle(32);
      end
      begin
        expect_register(ADDR_RATE, 32'h0, "RATE after a short pulse of both resets");
        expect_register(ADDR_CONTROL, 32'h0, "CONTROL after a short pulse of both resets");
        expect_register(ADDR_ID, BLOCK_ID, "ID after a short pulse of both resets");
      end
    join
    if (out_count < 150) fail($sformatf("only %0d output words after a short pulse of both resets", out_count));
  endtask

  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("gaps=%d", gap_percent));
    split_cases();
    $display("[tb] test %s, cases %s, clock A %0.3f ns, P = %0d, acquisition bound %0d words",
             test_name, case_list, period_a, SLOTS, ACQUISITION_WORDS);

    power_on();
    case (test_name)
      "workload_a": run_workload(1'b0);
      "throughput_b": run_workload(1'b1);
      "rate_switch": begin
        run_rate_switch();
        run_rate_cut();
      end
      "resets_a": run_resets(1'b0);
      "resets_b": run_resets(1'b1);
      "sequence": run_sequence();
      "lock": run_lock();
      "both_resets": run_both_resets();
      "exact": run_exact();
      "cut_read": begin
        run_cut_read();
        run_reset_cut_access();
      end
      "reset_cut_access": run_reset_cut_access();
      "rate_cut": run_rate_cut();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // every valid word has left but the last 1,869
    if (out_count != (in_count - input_base > DELAY_WORDS ? in_count - input_base - DELAY_WORDS : 0)) begin
      fail($sformatf("%0d output words for %0d valid input words since the last core reset", out_count, in_count));
    end
    $display("[tb] %0d segments, %0d output words checked, %0d of them locked, %0d tagged superframes",
             segment_count, total_output_words, locked_words, tagged_frames_out);
    $display("[tb] worst acquisition %0d valid words, %0d output changes on clock edges",
             acquisition_worst, output_changes);
    $display("BENCH PASS");
    $finish;
  end

endmodule
