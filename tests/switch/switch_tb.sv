// Rate switch testbench

`timescale 1ns/1fs

module switch_tb;

  localparam int SLOTS = fid_pkg::HYPOTHESES;
  localparam int SUPERFRAME_WORDS = 1792;
  localparam int OUTPUT_DELAY = 1869;
  localparam int BOUND_SUPERFRAMES = (16 + SLOTS - 1) / SLOTS + 1;
  localparam int BOUND_WORDS = BOUND_SUPERFRAMES * SUPERFRAME_WORDS;
  localparam real MIN_PULSE_NS = 0.560;
  localparam int MAX_LINES = 1 << 16;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_SEGMENTS = 16;
  localparam int CASES = 4;
  localparam int ACK_TIMEOUT = 100;
  localparam int IDLE_SWITCHES = 32;
  localparam int FAST_SWITCHES = 16;
  localparam int RANDOM_SWITCHES = 6;
  localparam int BUSY_CYCLES_AFTER = 64;
  localparam int CLEAR_CYCLES = 2;

  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] CONTROL_ADDRESS = 10'h001;
  localparam logic [9:0] RATE_ADDRESS = 10'h002;
  localparam logic [9:0] PATTERN_ADDRESS = 10'h040;
  localparam logic [31:0] BLOCK_ID = 32'h5AC1_F1D0;

  // ports
  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        reg_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tuser;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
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
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // probe both mux outputs at the cells' pins
  wire [1:0] probe;
  string probe_name [2] = '{"rate mux (OR2 output)", "scan mux (AO22 output)"};

`ifdef GATE_LEVEL
  assign probe[0] = dut.\u_clock_mux.u_join .Y;
  assign probe[1] = dut.\u_clock_mux.u_scan_select.u_select .Y;
`else
  assign probe[0] = dut.u_clock_mux.u_join.Y;
  assign probe[1] = dut.u_clock_mux.u_scan_select.u_select.Y;
`endif

  wire core_clock = probe[1];

  // The seed draws clk_b's start and an offset of up to 200 ppm from 1.6 ns, and
  // reg_clk's start and an offset of up to 1,000 ppm from 10 ns. The rate clocks
  // then drift through every phase relation, and so does each RATE write against
  // both of them; at exactly 10 ns every write would land at one phase of clk_a.
  real period_a = 1.25;
  real period_b = 1.6;
  real period_reg = 10.0;
  real offset_b = 0.45;
  real offset_reg = 3.3;
  bit  rate_b = 1'b0;

  initial begin
    offset_b = 0.001 * $urandom_range(1600);
    offset_reg = 0.001 * $urandom_range(10000);
    period_b = 1.6 * (1.0 + 1.0e-6 * (real'($urandom_range(400)) - 200.0));
    period_reg = 10.0 * (1.0 + 1.0e-6 * (real'($urandom_range(2000)) - 1000.0));
    $display("[switch] clk_b period %0.6f ns from %0.3f ns, reg_clk period %0.6f ns from %0.3f ns", period_b,
             offset_b, period_reg, offset_reg);
    fork
      begin
        #0.2;
        forever #(period_a / 2.0) clk_a = ~clk_a;
      end
      begin
        #(offset_b);
        forever #(period_b / 2.0) clk_b = ~clk_b;
      end
      begin
        #(offset_reg);
        forever #(period_reg / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #1.7;
        forever #5.0 scan_clk = ~scan_clk;
      end
    join
  end

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("[switch] pass  %s", what);
    end else begin
      failed++;
      $display("[switch] FAIL  %s", what);
    end
  endfunction

  task automatic finish_run();
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("rate switch simulation failed");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    int watchdog_us;
    watchdog_us = 600;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("[switch] run still going after %0d us", watchdog_us);
    failed++;
    finish_run();
  end

  // last edges of the rate clocks
  realtime rise_a = -1.0;
  realtime fall_a = -1.0;
  realtime rise_b = -1.0;
  realtime fall_b = -1.0;

  always @(posedge clk_a) rise_a = $realtime;
  always @(negedge clk_a) fall_a = $realtime;
  always @(posedge clk_b) rise_b = $realtime;
  always @(negedge clk_b) fall_b = $realtime;

  // Annotate the netlist's delays when the run names an SDF file (+sdf=FILE, with
  // +sdf_delays=MINIMUM or MAXIMUM). A mux edge then follows its source edge by the
  // clock path's delay, and the outputs follow the core clock by the tree's, so edges
  // are matched within these windows instead of at the same time.
  realtime clock_window = 0.0;
  realtime output_window = 0.0;
  realtime phase_tolerance = 0.002;
  string   sdf_file = "";
  string   sdf_delays = "MAXIMUM";

`ifdef GATE_LEVEL
  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      void'($value$plusargs("sdf_delays=%s", sdf_delays));
      $sdf_annotate(sdf_file, dut, , , sdf_delays);
      clock_window = 0.2;
      output_window = 0.6;
      phase_tolerance = 0.05;
      $display("[switch] delays annotated from %s (%s), clock window %0.3f ns, output window %0.3f ns",
               sdf_file, sdf_delays, clock_window, output_window);
    end
  end
`endif

  function automatic bit follows(input realtime source_edge, input realtime window);
    return source_edge >= 0.0 && $realtime >= source_edge && $realtime - source_edge <= window;
  endfunction

  // last rising edges at the join's inputs, the gated sources
  realtime join_rise_a = -1.0;
  realtime join_rise_b = -1.0;

`ifdef GATE_LEVEL
  always @(posedge dut.\u_clock_mux.u_join .A) join_rise_a = $realtime;
  always @(posedge dut.\u_clock_mux.u_join .B) join_rise_b = $realtime;
`else
  always @(posedge dut.u_clock_mux.u_join.A) join_rise_a = $realtime;
  always @(posedge dut.u_clock_mux.u_join.B) join_rise_b = $realtime;
`endif

  // pulse widths and edge sources at both mux outputs
  bit       pulse_watch = 1'b0;
  realtime  shortest_high [2] = '{1.0e9, 1.0e9};
  realtime  shortest_low [2] = '{1.0e9, 1.0e9};
  realtime  last_high [2] = '{0.0, 0.0};
  realtime  last_low [2] = '{0.0, 0.0};
  int       phases [2] = '{0, 0};
  int       short_pulses [2] = '{0, 0};
  int       unknown_values [2] = '{0, 0};
  int       edges_checked [2] = '{0, 0};
  int       foreign_edges [2] = '{0, 0};
  realtime  least_lag [2] = '{1.0e9, 1.0e9};
  realtime  largest_lag [2] = '{-1.0, -1.0};

  for (genvar n = 0; n < 2; n++) begin : g_pulse
    logic    previous = 1'bx;
    realtime edge_time = 0.0;
    bit      started = 1'b0;

    always @(probe[n]) begin
      realtime width;
      realtime lag;
      bit      own_edge;
      bit      from_a;
      bit      from_b;
      if (!pulse_watch) begin
        previous = probe[n];
        edge_time = $realtime;
        started = 1'b0;
      end else if ($isunknown(probe[n])) begin
        unknown_values[n]++;
        if (unknown_values[n] <= 5) begin
          $display("[switch] %s is %b at %0.3f ns", probe_name[n], probe[n], $realtime);
        end
        previous = probe[n];
        started = 1'b0;
      end else if (probe[n] !== previous) begin
        width = $realtime - edge_time;

        // every edge must be an edge of the same direction of one source
        if (!$isunknown(previous)) begin
          edges_checked[n]++;
          if (probe[n]) begin
            from_a = follows(rise_a, clock_window);
            from_b = follows(rise_b, clock_window);
            lag = $realtime - (from_a ? rise_a : rise_b);
          end else begin
            from_a = follows(fall_a, clock_window);
            from_b = follows(fall_b, clock_window);
            lag = $realtime - (from_a ? fall_a : fall_b);
          end
          own_edge = from_a || from_b;

          // delay from the source port, where only one source can have made the edge
          if (from_a != from_b) begin
            if (lag < least_lag[n]) least_lag[n] = lag;
            if (lag > largest_lag[n]) largest_lag[n] = lag;
          end
          if (!own_edge) begin
            foreign_edges[n]++;
            if (foreign_edges[n] <= 5) begin
              $display("[switch] %s %s at %0.3f ns matches no edge of clk_a or clk_b", probe_name[n],
                       probe[n] ? "rises" : "falls", $realtime);
            end
          end
        end

        // skip the phase that was running when the watch began
        if (started) begin
          phases[n]++;
          if (previous) begin
            last_high[n] = width;
            if (width < shortest_high[n]) shortest_high[n] = width;
          end else begin
            last_low[n] = width;
            if (width < shortest_low[n]) shortest_low[n] = width;
          end
          if (width < MIN_PULSE_NS - 1.0e-6) begin
            short_pulses[n]++;
            if (short_pulses[n] <= 5) begin
              $display("[switch] short %s phase of %0.3f ns at %s, ending %0.3f ns",
                       previous ? "high" : "low", width, probe_name[n], $realtime);
            end
          end
        end
        started = !$isunknown(previous);
        previous = probe[n];
        edge_time = $realtime;
      end
    end
  end

  // core clock edges, the source of each and the hand-overs
  int      core_cycles = 0;
  realtime core_rise = -1.0;
  bit      core_from_b = 1'b0;
  int      handovers = 0;
  int      handover_cycle = -1;
  realtime handover_time = 0.0;

  // stream outputs change only at a core clock edge, or at the clear while rst_n is low
  int      output_moves = 0;
  int      stray_output_moves = 0;
  realtime largest_output_lag = 0.0;

  always @(m_axis_tdata or m_axis_tvalid or m_axis_tlast or m_axis_tuser) begin
    if (pulse_watch && rst_n === 1'b1) begin
      output_moves++;
      if ($realtime - core_rise > largest_output_lag) largest_output_lag = $realtime - core_rise;
      if (!follows(core_rise, output_window)) begin
        stray_output_moves++;
        if (stray_output_moves <= 5) begin
          $display("[switch] m_axis changes at %0.3f ns, %0.3f ns after the last core clock edge", $realtime,
                   $realtime - core_rise);
        end
      end
    end
  end

  // test cases, one after another in flat memories
  logic [64:0] lines [MAX_LINES];
  int          line_word [MAX_LINES];
  logic [47:0] frames [MAX_FRAMES];
  logic [63:0] patterns [CASES][16];
  int          case_first_line [CASES];
  int          case_lines [CASES];
  int          case_first_frame [CASES];
  int          case_frames [CASES];
  int          case_switch_line [CASES];
  string       case_name [CASES];
  int          loaded_cases = 0;
  int          free_line = 0;
  int          free_frame = 0;

  task automatic load_case(input string folder, output int id);
    int    file;
    string text;
    int    value;
    int    valid;
    logic [63:0] case_patterns [16];
    id = loaded_cases;
    loaded_cases++;
    case_name[id] = folder;
    case_first_line[id] = free_line;
    case_first_frame[id] = free_frame;
    case_switch_line[id] = -1;
    $readmemh({folder, "/stream.hex"}, lines, free_line);
    $readmemh({folder, "/frames.hex"}, frames, free_frame);
    $readmemh({folder, "/patterns.hex"}, case_patterns);
    while (free_line < MAX_LINES && !$isunknown(lines[free_line])) free_line++;
    while (free_frame < MAX_FRAMES && !$isunknown(frames[free_frame])) free_frame++;
    case_lines[id] = free_line - case_first_line[id];
    case_frames[id] = free_frame - case_first_frame[id];
    for (int h = 0; h < 16; h++) begin
      patterns[id][h] = case_patterns[h];
    end

    // number the valid words as the case does
    valid = 0;
    for (int line = case_first_line[id]; line < free_line; line++) begin
      line_word[line] = valid;
      valid += lines[line][64];
    end

    file = $fopen({folder, "/case.txt"}, "r");
    if (file == 0) begin
      $display("[switch] cannot open %s/case.txt", folder);
      failed++;
      finish_run();
    end
    while ($fgets(text, file)) begin
      if ($sscanf(text, "rate_switch_line %d", value) == 1) case_switch_line[id] = value;
    end
    $fclose(file);
    if (case_lines[id] == 0 || case_frames[id] == 0) begin
      $display("[switch] case %s: %0d lines, %0d superframes", folder, case_lines[id], case_frames[id]);
      failed++;
      finish_run();
    end
    for (int h = 0; h < 16; h++) begin
      if ($isunknown(case_patterns[h]) || case_patterns[h] !== patterns[0][h]) begin
        $display("[switch] case %s has other patterns than %s", folder, case_name[0]);
        failed++;
        finish_run();
      end
    end
    $display("[switch] case %s: %0d lines, %0d valid words, %0d superframes", folder, case_lines[id], valid,
             case_frames[id]);
  endtask

  function automatic int frame_word(input int frame);
    return int'(frames[frame][47:16] >> 2);
  endfunction

  function automatic int frame_lane(input int frame);
    return int'(frames[frame][17:16]);
  endfunction

  // case superframe that starts at a word and lane, or -1
  function automatic int find_frame(input int id, input int word, input int lane);
    for (int f = case_first_frame[id]; f < case_first_frame[id] + case_frames[id]; f++) begin
      if (frame_word(f) == word && frame_lane(f) == lane) return f;
    end
    return -1;
  endfunction

  // stream player: a range of lines, then random valid words while padding
  bit  playing = 1'b0;
  bit  padding = 1'b0;
  int  play_case = -1;
  int  play_next = 0;
  int  play_end = 0;
  int  wire_case = -1;
  int  wire_word = -1;

  // source that takes over at the hand-over
  bit  switch_armed = 1'b0;
  int  next_case = -1;
  int  next_line = 0;
  int  next_end = 0;
  int  late_swaps = 0;

  function automatic void present_word();
    if (playing && play_next < play_end) begin
      s_axis_tvalid = lines[play_next][64];
      s_axis_tdata = lines[play_next][63:0];
      wire_case = play_case;
      wire_word = line_word[play_next];
      play_next++;
    end else if (playing && padding) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {$urandom, $urandom};
      wire_case = -1;
      wire_word = -1;
    end else begin
      s_axis_tvalid = 1'b0;
      wire_case = -1;
      wire_word = -1;
    end
  endfunction

  function automatic void take_next_source();
    switch_armed = 1'b0;
    play_case = next_case;
    play_next = next_line;
    play_end = next_end;
    present_word();
  endfunction

  // Drive on the falling core clock edge, so that every rising edge takes a word.
  bit  swap_late = 1'b0;

  always @(negedge core_clock) begin
    if (swap_late) begin
      swap_late = 1'b0;
      take_next_source();
    end else begin
      present_word();
    end
  end

  // At the first rising edge of the old clock that does not reach the core, the
  // hand-over has begun and the word on the wire has not been taken, so the new
  // segment's first line replaces it before the new clock's first edge.
  always @(negedge clk_a) begin
    if (switch_armed && !core_from_b && rise_a > core_rise) take_next_source();
  end

  always @(negedge clk_b) begin
    if (switch_armed && core_from_b && rise_b > core_rise) take_next_source();
  end

  // segments, each from a reset or a switch
  int  segment = -1;
  int  segment_start [MAX_SEGMENTS];
  int  segment_case [MAX_SEGMENTS];
  int  segment_first_word [MAX_SEGMENTS];
  int  segment_first_line [MAX_SEGMENTS];
  bit  segment_rate_b [MAX_SEGMENTS];
  int  relock_words [MAX_SEGMENTS];
  int  relock_output [MAX_SEGMENTS];
  int  stale_locked [MAX_SEGMENTS];
  int  cuts [MAX_SEGMENTS];
  string segment_what [MAX_SEGMENTS];

  // words taken
  logic [63:0] taken_data [MAX_WORDS];
  int          taken_cycle [MAX_WORDS];
  int          taken_epoch [MAX_WORDS];
  int          taken_segment [MAX_WORDS];
  int          taken_case [MAX_WORDS];
  int          taken_word [MAX_WORDS];
  int          words_taken = 0;

  // traffic check around each switch
  bit  busy_watch = 1'b0;
  int  busy_until = 0;
  int  idle_in_switch = 0;

  always @(posedge core_clock) begin
    bit from_a;
    bit from_b;
    from_a = follows(rise_a, clock_window);
    from_b = follows(rise_b, clock_window);
    if (from_a && from_b) begin
      from_a = join_rise_a > join_rise_b;
      from_b = !from_a;
    end
    core_cycles++;
    core_rise = $realtime;

    // a source change is a hand-over; the new segment starts with this edge's word
    if (pulse_watch && from_a != from_b && from_b != core_from_b) begin
      core_from_b = from_b;
      handovers++;
      handover_cycle = core_cycles;
      handover_time = $realtime;
      if (switch_armed) begin
        late_swaps++;
        swap_late = 1'b1;
        $display("[switch] hand-over at %0.3f ns came before the old clock missed an edge", $realtime);
      end
      if (busy_watch && segment < MAX_SEGMENTS - 1) begin
        segment++;
        segment_start[segment] = words_taken;
        segment_case[segment] = next_case;
        segment_first_line[segment] = next_line;
        segment_first_word[segment] = line_word[next_line];
        segment_rate_b[segment] = from_b;
        relock_words[segment] = -1;
        relock_output[segment] = -1;
        stale_locked[segment] = 0;
        cuts[segment] = 0;
        busy_until = core_cycles + BUSY_CYCLES_AFTER;
      end
    end

    if (busy_watch && s_axis_tvalid !== 1'b1) idle_in_switch++;
    if (busy_watch && handover_cycle >= 0 && core_cycles >= busy_until && busy_until > 0) begin
      busy_watch = 1'b0;
    end

    if (rst_n === 1'b1 && s_axis_tvalid === 1'b1) begin
      if (words_taken < MAX_WORDS) begin
        taken_data[words_taken] = s_axis_tdata;
        taken_cycle[words_taken] = core_cycles;
        taken_epoch[words_taken] = handovers;
        taken_segment[words_taken] = segment;
        taken_case[words_taken] = wire_case;
        taken_word[words_taken] = wire_word;
      end
      words_taken++;
    end
  end

  // output checks
  int  words_out = 0;
  int  latency = -1;
  int  latency_errors = 0;
  int  early_words = 0;
  int  data_errors = 0;
  int  user_errors = 0;
  int  frame_errors = 0;
  int  start_errors = 0;
  int  bad_cuts = 0;
  int  total_cuts = 0;
  int  total_stale = 0;
  int  early_locked = 0;
  int  tagged_frames = 0;
  bit  in_frame = 1'b0;
  int  frame_count = 0;
  int  frame_format = 0;
  int  lane = 0;
  int  open_frame = -1;
  int  open_segment = -1;
  bit  frame_seen [int];

  function automatic logic [63:0] realigned(input int index, input int use_lane);
    logic [127:0] pair;
    pair = {taken_data[index + 1], taken_data[index]};
    return pair[16 * use_lane +: 64];
  endfunction

  function automatic void report(inout int count, input string text);
    count++;
    if (count <= 5) $display("[switch] %s", text);
  endfunction

  // Sample the outputs half a cycle after the edge that sets them, so that a
  // netlist's flop outputs never race the sample.
  always @(negedge core_clock) begin
    if (pulse_watch && rst_n === 1'b1 && m_axis_tvalid === 1'b1) check_output();
  end

  // lane of a superframe that the case tags and that starts at output word j, or -1
  function automatic int tagged_start_lane(input int j);
    int frame;
    if (taken_case[j] < 0) return -1;
    for (int l = 0; l < 4; l++) begin
      frame = find_frame(taken_case[j], taken_word[j], l);
      if (frame >= 0 && frames[frame][14:8] != 0) return l;
    end
    return -1;
  endfunction

  function automatic void check_output();
    int  j;
    int  gap;
    int  found;
    int  frame;
    bit  locked;
    bit  in_window;
    bit  ends_cut;
    j = words_out;
    words_out++;
    if (j + OUTPUT_DELAY >= words_taken || j + OUTPUT_DELAY + 1 >= MAX_WORDS) begin
      report(early_words, $sformatf("output word %0d leaves with only %0d words taken", j, words_taken));
      return;
    end

    // fixed latency from the word that pushes it out
    gap = core_cycles - taken_cycle[j + OUTPUT_DELAY];
    if (latency < 0) begin
      latency = gap;
      $display("[switch] first output word %0d cycles after word %0d was taken", gap, OUTPUT_DELAY);
    end else if (gap != latency) begin
      report(latency_errors, $sformatf("output word %0d leaves %0d cycles after word %0d was taken, not %0d",
                                       j, gap, j + OUTPUT_DELAY, latency));
    end

    locked = m_axis_tuser[7] === 1'b1;

    // The clearing edge comes within the new clock's first two cycles. A tagged
    // superframe that the word on it continues or starts ends there with tlast
    // and tuser 0, unless the word is the superframe's last, which leaves tagged.
    in_window = handover_cycle >= 0 && core_cycles - handover_cycle < CLEAR_CYCLES;
    ends_cut = 1'b0;
    if (in_window && m_axis_tlast === 1'b1 && m_axis_tuser === 8'h00) begin
      if (in_frame && frame_count + 1 < SUPERFRAME_WORDS) ends_cut = 1'b1;
      if (!in_frame && tagged_start_lane(j) >= 0) begin
        ends_cut = 1'b1;
        lane = tagged_start_lane(j);
        frame_count = 0;
      end
    end

    // words taken before a switch leave unlocked once the clearing edge has passed
    if (locked && taken_epoch[j] != handovers && !ends_cut) begin
      if (in_window) begin
        early_locked++;
        $display("[switch] output word %0d, taken before the switch, leaves locked in its cycle %0d", j,
                 core_cycles - handover_cycle);
      end else begin
        total_stale++;
        stale_locked[segment]++;
        if (total_stale <= 5) begin
          $display("[switch] output word %0d, taken before the switch at %0.3f ns, leaves locked at %0.3f ns", j,
                   handover_time, $realtime);
        end
      end
    end

    if (ends_cut) begin
      total_cuts++;
      if (segment >= 0) cuts[segment]++;
      $display("[switch] tagged superframe cut after %0d words: output word %0d in cycle %0d of the new clock has tlast, tuser 00",
               frame_count, j, core_cycles - handover_cycle);
      in_frame = 1'b0;
    end else if (locked) begin
      if (!in_frame) begin
        // start of a tagged superframe: find its lane from the data
        found = -1;
        for (int l = 0; l < 4; l++) begin
          if (found < 0 && m_axis_tdata === realigned(j, l)) found = l;
        end
        frame = -1;
        if (found >= 0 && taken_case[j] >= 0) frame = find_frame(taken_case[j], taken_word[j], found);
        if (frame < 0) begin
          report(start_errors, $sformatf("tagged superframe at output word %0d (lane %0d, case word %0d) starts on no superframe of the case",
                                         j, found, taken_word[j]));
        end else if (m_axis_tuser[6:0] != frames[frame][6:0] || m_axis_tuser[6:0] == 7'h00) begin
          report(start_errors, $sformatf("superframe at case word %0d leaves with format %02x, its header carries %02x",
                                         taken_word[j], m_axis_tuser[6:0], frames[frame][6:0]));
        end
        open_frame = frame;
        open_segment = taken_segment[j];
        if (found >= 0) lane = found;
        in_frame = 1'b1;
        frame_count = 0;
        frame_format = m_axis_tuser[6:0];
        tagged_frames++;

        // relock of the segment whose word this is
        if (taken_segment[j] >= 0 && relock_words[taken_segment[j]] < 0) begin
          relock_words[taken_segment[j]] = words_taken - segment_start[taken_segment[j]];
          relock_output[taken_segment[j]] = j - segment_start[taken_segment[j]];
          $display("[switch] segment %0d: lock flag back after %0d valid words (%0.2f superframes) at %0.1f ns, on its word %0d",
                   taken_segment[j], relock_words[taken_segment[j]],
                   real'(relock_words[taken_segment[j]]) / SUPERFRAME_WORDS, $realtime, j - segment_start[taken_segment[j]]);
        end
      end
      frame_count++;
      if (m_axis_tuser[6:0] != frame_format) begin
        report(frame_errors, $sformatf("output word %0d: format %02x inside a superframe of %02x", j,
                                       m_axis_tuser[6:0], frame_format));
      end
      if (m_axis_tlast !== (frame_count == SUPERFRAME_WORDS)) begin
        report(frame_errors, $sformatf("output word %0d: tlast %b on word %0d of a tagged superframe", j,
                                       m_axis_tlast, frame_count));
      end
      if (frame_count >= SUPERFRAME_WORDS || m_axis_tlast === 1'b1) begin
        in_frame = 1'b0;
        if (frame_count == SUPERFRAME_WORDS && m_axis_tlast === 1'b1 && open_frame >= 0) begin
          frame_seen[open_segment * MAX_FRAMES + open_frame] = 1'b1;
        end
      end
    end else begin
      if (in_frame) begin
        // a tagged superframe ends early only with tlast and tuser 0 at a switch
        total_cuts++;
        if (segment >= 0) cuts[segment]++;
        report(bad_cuts, $sformatf("tagged superframe ends early after %0d words at output word %0d (tuser %02x, tlast %b), %0d cycles after the last switch",
                                   frame_count, j, m_axis_tuser, m_axis_tlast, core_cycles - handover_cycle));
        in_frame = 1'b0;
      end
      if (m_axis_tuser !== 8'h00 || m_axis_tlast !== 1'b0) begin
        report(user_errors, $sformatf("untagged output word %0d has tuser %02x, tlast %b", j, m_axis_tuser,
                                      m_axis_tlast));
      end
    end

    if (m_axis_tdata !== realigned(j, lane)) begin
      report(data_errors, $sformatf("output word %0d is %016x, not %016x (lane %0d)", j, m_axis_tdata,
                                    realigned(j, lane), lane));
    end
  endfunction

  // register access, four-phase on reg_clk
  realtime request_phase_a = 0.0;
  realtime request_phase_b = 0.0;

  task automatic register_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    // phase of the edge that takes the request against both rate clocks
    @(posedge reg_clk);
    request_phase_a = $realtime - rise_a;
    request_phase_b = $realtime - rise_b;

    // wait for the acknowledge
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $display("[switch] no reg_ack for address %03x", address);
        failed++;
        finish_run();
      end
    end
    read_data = reg_rdata;

    // close the handshake
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $display("[switch] reg_ack stuck high for address %03x", address);
        failed++;
        finish_run();
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic register_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [9:0] address, output logic [31:0] data);
    register_access(1'b0, address, data, data);
  endtask

  // first superframe that the case tags from a valid word on, relative to that word
  function automatic int first_tagged(input int id, input int from_word);
    for (int f = case_first_frame[id]; f < case_first_frame[id] + case_frames[id]; f++) begin
      if (frames[f][14:8] != 0 && frame_word(f) >= from_word) return frame_word(f) - from_word;
    end
    return -1;
  endfunction

  // lines of a case from a line index on, skipping a leading idle stretch
  function automatic int first_valid_line(input int id, input int line);
    int index;
    index = case_first_line[id] + line;
    while (index < case_first_line[id] + case_lines[id] && lines[index][64] !== 1'b1) index++;
    return index;
  endfunction

  // phases of the RATE writes
  realtime least_phase_a = 1.0e9;
  realtime most_phase_a = -1.0;
  realtime least_phase_b = 1.0e9;
  realtime most_phase_b = -1.0;

  // play a segment from reset, with the scan starting at its first word
  task automatic start_after_reset(input int id, input int first, input int last, input string what);
    segment++;
    segment_start[segment] = words_taken;
    segment_case[segment] = id;
    segment_first_line[segment] = first;
    segment_first_word[segment] = line_word[first];
    segment_rate_b[segment] = rate_b;
    segment_what[segment] = what;
    relock_words[segment] = -1;
    relock_output[segment] = -1;
    stale_locked[segment] = 0;
    cuts[segment] = 0;
    describe_segment();
    play_case = id;
    play_next = first;
    play_end = last;
    padding = 1'b1;
    playing = 1'b1;
  endtask

  task automatic describe_segment();
    int first_tag;
    first_tag = first_tagged(segment_case[segment], segment_first_word[segment]);
    $display("[switch] segment %0d at rate %s: %s, from valid word %0d", segment, segment_rate_b[segment] ? "B" : "A",
             segment_what[segment], segment_start[segment]);
    if (first_tag >= 0) begin
      $display("[switch] the case tags a superframe starting %0d valid words into the segment, so the lock flag should return on word %0d",
               first_tag, first_tag);
    end
  endtask

  // Write RATE near the end of a late-pattern stream, while its second tagged
  // superframe leaves, or anywhere past the first tagged superframe of either
  // stream of the two-stream case.
  function automatic int write_line(input int first, input int mixed, input int part_two);
    int id;
    for (int c = 0; c < loaded_cases; c++) begin
      if (first >= case_first_line[c] && first < case_first_line[c] + case_lines[c]) id = c;
    end
    if (id != mixed) return case_first_line[id] + case_lines[id] - 250 + $urandom_range(100);
    if (first == case_first_line[mixed]) return first + 3000 + $urandom_range(part_two - 3200);
    return first + 3000 + $urandom_range(case_lines[mixed] - part_two - 3200);
  endfunction

  task automatic wait_for_line(input int line);
    while (play_next < line) @(negedge core_clock);
  endtask

  // switch with the stream running and start the next segment at the new clock's first edge
  task automatic switch_under_traffic(input int id, input int first, input int last, input string what);
    bit      to_b;
    int      handovers_before;
    int      waited;
    real     expected;
    realtime started;
    to_b = !rate_b;
    next_case = id;
    next_line = first;
    next_end = last;
    handovers_before = handovers;

    // random delay before the write
    #(0.001 * $urandom_range(10000));
    started = $realtime;
    busy_watch = 1'b1;
    busy_until = 0;
    switch_armed = 1'b1;
    register_write(RATE_ADDRESS, {31'b0, to_b});

    // the hand-over takes a few cycles of each clock
    waited = 0;
    while (handovers == handovers_before && waited < 1000) begin
      #1;
      waited++;
    end
    check(handovers == handovers_before + 1, $sformatf("RATE = %0d at %0.1f ns: core clock hands over to clk_%s once", to_b,
                                             started, to_b ? "b" : "a"));
    if (handovers == handovers_before) finish_run();
    rate_b = to_b;
    segment_what[segment] = what;
    $display("[switch] RATE = %0d written at %0.3f ns after clk_a and %0.3f ns after clk_b; hand-over %0.1f ns after the write began",
             to_b, request_phase_a, request_phase_b, handover_time - started);
    least_phase_a = request_phase_a < least_phase_a ? request_phase_a : least_phase_a;
    most_phase_a = request_phase_a > most_phase_a ? request_phase_a : most_phase_a;
    least_phase_b = request_phase_b < least_phase_b ? request_phase_b : least_phase_b;
    most_phase_b = request_phase_b > most_phase_b ? request_phase_b : most_phase_b;
    describe_segment();

    // let the new clock settle and look at its phases
    while (busy_watch) @(negedge core_clock);
    expected = (to_b ? period_b : period_a) / 2.0;
    check(last_high[1] > expected - phase_tolerance && last_high[1] < expected + phase_tolerance
          && last_low[1] > expected - phase_tolerance && last_low[1] < expected + phase_tolerance,
          $sformatf("core clock runs from clk_%s after the switch", to_b ? "b" : "a"));
  endtask

  // Every superframe that the case tags and that has left whole before the
  // segment ended must have left tagged.
  task automatic check_segment(input int s, input int end_index);
    int id;
    int missing;
    int expected;
    int index;
    id = segment_case[s];
    missing = 0;
    expected = 0;
    for (int f = case_first_frame[id]; f < case_first_frame[id] + case_frames[id]; f++) begin
      index = segment_start[s] + frame_word(f) - segment_first_word[s];
      if (frames[f][14:8] != 0 && frame_word(f) >= segment_first_word[s]
          && index + SUPERFRAME_WORDS + OUTPUT_DELAY + 8 < end_index) begin
        expected++;
        if (!frame_seen.exists(s * MAX_FRAMES + f)) begin
          missing++;
          $display("[switch] segment %0d: superframe at case word %0d did not leave tagged", s, frame_word(f));
        end
      end
    end
    check(missing == 0, $sformatf("segment %0d: %0d of the case's tagged superframes that left whole left tagged", s,
                                  expected - missing));
    if (relock_words[s] < 0) begin
      $display("[switch] no locked output word in the segment's %0d valid words", end_index - segment_start[s]);
    end
    check(relock_words[s] >= 0 && relock_words[s] <= BOUND_WORDS,
          $sformatf("segment %0d: lock flag within %0d valid words (%0d superframes at P = %0d)", s, BOUND_WORDS,
                    BOUND_SUPERFRAMES, SLOTS));
    expected = first_tagged(id, segment_first_word[s]);
    check(relock_output[s] == expected,
          $sformatf("segment %0d: first locked word is segment word %0d, the case's first tagged superframe (%0d)", s,
                    relock_output[s], expected));
  endtask

  // run
  initial begin
    string       late_folder [2];
    string       mixed_folder;
    string       slowest_folder;
    int          late [2];
    int          mixed;
    int          slowest;
    int          part_two;
    logic [31:0] value;
    late_folder[0] = "tests/cases/slowest_lock_pattern15";
    late_folder[1] = "tests/cases/slowest_lock_pattern14";
    mixed_folder = "tests/cases/rate_switch";
    slowest_folder = "tests/cases/slowest_place_pattern15";
    load_case(late_folder[0], late[0]);
    load_case(late_folder[1], late[1]);
    load_case(mixed_folder, mixed);
    load_case(slowest_folder, slowest);
    if (case_switch_line[mixed] <= 0) begin
      $display("[switch] case %s has no rate switch line", mixed_folder);
      failed++;
      finish_run();
    end
    part_two = first_valid_line(mixed, case_switch_line[mixed]) - case_first_line[mixed];

    // Assert the resets after time 0, so that the reset flops see a falling edge.
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #20;
    pulse_watch = 1'b1;
    #60;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #100;
    $display("[switch] resets released at %0.1f ns", $realtime);

    // identity, patterns and enable
    register_read(ID_ADDRESS, value);
    check(value === BLOCK_ID, $sformatf("ID reads %08x", value));
    for (int h = 0; h < 16; h++) begin
      register_write(PATTERN_ADDRESS + 10'(2 * h), patterns[0][h][31:0]);
      register_write(PATTERN_ADDRESS + 10'(2 * h + 1), patterns[0][h][63:32]);
    end
    register_write(CONTROL_ADDRESS, 32'h1);
    $display("[switch] patterns loaded, block enabled at %0.1f ns", $realtime);

    // Play the slowest place from reset at rate A. Its pilots come within a word of a
    // dwell boundary, so it needs the fixed word 0 that only a reset gives.
    repeat (8) @(negedge core_clock);
    start_after_reset(slowest, case_first_line[slowest], case_first_line[slowest] + case_lines[slowest],
                      "pattern 15 at the slowest place, from reset");

    // late patterns after a switch each way
    wait_for_line(write_line(segment_first_line[segment], mixed, part_two));
    switch_under_traffic(late[1], case_first_line[late[1]], case_first_line[late[1]] + case_lines[late[1]],
                         "pattern 14 after a switch to B");
    check_segment(segment - 1, segment_start[segment]);
    wait_for_line(write_line(segment_first_line[segment], mixed, part_two));
    switch_under_traffic(late[0], case_first_line[late[0]], case_first_line[late[0]] + case_lines[late[0]],
                         "pattern 15 after a switch to A");
    check_segment(segment - 1, segment_start[segment]);

    // switches at random places of the two-stream case
    for (int i = 0; i < RANDOM_SWITCHES; i++) begin
      wait_for_line(write_line(segment_first_line[segment], mixed, part_two));
      if (segment_first_line[segment] == case_first_line[mixed]) begin
        switch_under_traffic(mixed, case_first_line[mixed] + part_two, case_first_line[mixed] + case_lines[mixed],
                             "second stream of the two-stream case");
      end else begin
        switch_under_traffic(mixed, case_first_line[mixed], case_first_line[mixed] + part_two,
                             "first stream of the two-stream case");
      end
      check_segment(segment - 1, segment_start[segment]);
    end

    // run the last segment out and stop the stream
    padding = 1'b0;
    wait_for_line(play_end);
    repeat (4) @(negedge core_clock);
    playing = 1'b0;
    repeat (32) @(negedge core_clock);
    check_segment(segment, words_taken);

    // switch without traffic, each write at another phase of the rate clocks
    $display("[switch] %0d switches without traffic", IDLE_SWITCHES);
    for (int i = 0; i < IDLE_SWITCHES; i++) begin
      #(0.001 * $urandom_range(7000));
      register_write(RATE_ADDRESS, {31'b0, !rate_b});
      #300;
      rate_b = !rate_b;
    end

    // switch back to back, as fast as the register port takes writes
    $display("[switch] %0d back-to-back switches", FAST_SWITCHES);
    for (int i = 0; i < FAST_SWITCHES; i++) begin
      #(0.001 * $urandom_range(700));
      register_write(RATE_ADDRESS, {31'b0, !rate_b});
      rate_b = !rate_b;
    end
    #300;
    repeat (16) @(negedge core_clock);
    check(last_high[1] > period_a / 2.0 - phase_tolerance && last_high[1] < period_a / 2.0 + phase_tolerance,
          "core clock runs from clk_a after the last switch");

    // stream summary
    $display("[switch] %0d words in, %0d out, %0d tagged superframes, %0d cut at a switch", words_taken, words_out,
             tagged_frames, total_cuts);
    check(words_taken < MAX_WORDS && words_out == words_taken - OUTPUT_DELAY,
          $sformatf("every word taken after the first %0d left exactly once (%0d in, %0d out)", OUTPUT_DELAY,
                    words_taken, words_out));
    check(early_words == 0 && latency_errors == 0,
          $sformatf("every output word left %0d cycles after the word %0d behind it was taken (%0d did not)", latency,
                    OUTPUT_DELAY, early_words + latency_errors));
    check(data_errors == 0, $sformatf("output data is the input realigned by the superframe's lane (%0d words wrong)",
                                      data_errors));
    check(user_errors == 0 && frame_errors == 0 && start_errors == 0,
          $sformatf("tagged superframes start on a case superframe with its format, 1,792 words and tlast (%0d, %0d, %0d errors)",
                    start_errors, frame_errors, user_errors));
    check(bad_cuts == 0,
          $sformatf("a tagged superframe ends early only with tlast and tuser 00 in the first %0d cycles of a switch (%0d did not)",
                    CLEAR_CYCLES,
                    bad_cuts));
    check(total_stale == 0,
          $sformatf("no word taken before a switch leaves locked after the clearing edge (%0d did; %0d in the first %0d cycles)",
                    total_stale, early_locked, CLEAR_CYCLES));
    check(idle_in_switch == 0 && late_swaps == 0,
          $sformatf("s_axis_tvalid high on every core clock edge through each switch under traffic (%0d were not, %0d late)",
                    idle_in_switch, late_swaps));
    check(output_moves > 1000 && stray_output_moves == 0,
          $sformatf("m_axis changes only at a rising core clock edge (%0d of %0d changes did not)",
                    stray_output_moves, output_moves));
    $display("[switch] m_axis changes up to %0.3f ns after a rising core clock edge", largest_output_lag);
    $display("[switch] RATE writes under traffic at %0.3f to %0.3f ns after clk_a and %0.3f to %0.3f ns after clk_b",
             least_phase_a, most_phase_a, least_phase_b, most_phase_b);

    // pulse summary
    for (int n = 0; n < 2; n++) begin
      $display("[switch] %s: %0d phases, shortest high %0.4f ns, shortest low %0.4f ns", probe_name[n],
               phases[n], shortest_high[n], shortest_low[n]);
      $display("[switch] %s: edges %0.4f to %0.4f ns after the source clock's edge", probe_name[n],
               least_lag[n], largest_lag[n]);
      if (sdf_file != "") begin
        check(least_lag[n] > 0.0 && largest_lag[n] <= clock_window,
              $sformatf("%s: edges delayed by the annotated clock path", probe_name[n]));
      end
      check(phases[n] > 1000 && unknown_values[n] == 0,
            $sformatf("%s known and toggling after reset", probe_name[n]));
      check(short_pulses[n] == 0 && shortest_high[n] >= MIN_PULSE_NS - 1.0e-6
            && shortest_low[n] >= MIN_PULSE_NS - 1.0e-6,
            $sformatf("%s: no phase shorter than %0.3f ns (%0d were)", probe_name[n], MIN_PULSE_NS,
                      short_pulses[n]));
      check(edges_checked[n] > 1000 && foreign_edges[n] == 0,
            $sformatf("%s: every edge is an edge of clk_a or clk_b (%0d of %0d were not)", probe_name[n],
                      foreign_edges[n], edges_checked[n]));
    end
    for (int s = 0; s <= segment; s++) begin
      $display("[switch] segment %0d (%s, rate %s) relock: %0d valid words, %0.2f superframes, bound %0d; first locked word %0d, %0d words by the plan's count",
               s, segment_what[s], segment_rate_b[s] ? "B" : "A", relock_words[s],
               real'(relock_words[s]) / SUPERFRAME_WORDS, BOUND_WORDS, relock_output[s],
               relock_output[s] + OUTPUT_DELAY);
    end
    finish_run();
  end

endmodule
