// Rate switch testbench

`timescale 1ns/1fs

module switch_tb;

  localparam int SLOTS = fid_pkg::HYPOTHESES;
  localparam int SUPERFRAME_WORDS = 1792;
  localparam int BOUND_SUPERFRAMES = (16 + SLOTS - 1) / SLOTS + 1;
  localparam int BOUND_WORDS = BOUND_SUPERFRAMES * SUPERFRAME_WORDS;
  localparam real MIN_PULSE_NS = 0.560;
  localparam int MAX_LINES = 1 << 16;
  localparam int ACK_TIMEOUT = 100;
  localparam int SEGMENTS = 3;
  localparam int IDLE_SWITCHES = 32;
  localparam int FAST_SWITCHES = 16;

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

  // The seed draws clk_b's start and an offset of up to 200 ppm from 1.6 ns, so
  // that the two rate clocks drift through every phase relation during the run.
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
    $display("[switch] clk_b period %0.6f ns from %0.3f ns, reg_clk from %0.3f ns", period_b, offset_b, offset_reg);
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
    watchdog_us = 300;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("[switch] run still going after %0d us", watchdog_us);
    failed++;
    finish_run();
  end

  // pulse widths at both mux outputs
  bit       pulse_watch = 1'b0;
  realtime  shortest_high [2] = '{1.0e9, 1.0e9};
  realtime  shortest_low [2] = '{1.0e9, 1.0e9};
  realtime  last_high [2] = '{0.0, 0.0};
  realtime  last_low [2] = '{0.0, 0.0};
  int       phases [2] = '{0, 0};
  int       short_pulses [2] = '{0, 0};
  int       unknown_values [2] = '{0, 0};

  for (genvar n = 0; n < 2; n++) begin : g_pulse
    logic    previous = 1'bx;
    realtime edge_time = 0.0;
    bit      started = 1'b0;

    always @(probe[n]) begin
      realtime width;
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

  // count valid words in and out
  int  words_taken = 0;
  int  words_out = 0;
  int  segment_start [SEGMENTS];
  int  relock_words [SEGMENTS];
  realtime relock_time [SEGMENTS];
  int  stale_locked [SEGMENTS];
  int  segment = -1;
  bit  waiting_lock = 1'b0;

  always @(posedge core_clock) begin
    if (rst_n && s_axis_tvalid === 1'b1) begin
      words_taken++;
    end
  end

  // Sample the outputs half a cycle after the edge that sets them, so that a
  // netlist's flop outputs never race the sample.
  always @(negedge core_clock) begin
    if (m_axis_tvalid === 1'b1 && segment >= 0) begin
      if (m_axis_tuser[7] === 1'b1) begin
        if (words_out < segment_start[segment]) begin
          stale_locked[segment]++;
        end else if (waiting_lock) begin
          waiting_lock = 1'b0;
          relock_words[segment] = words_taken - segment_start[segment];
          relock_time[segment] = $realtime;
          $display("[switch] lock flag back after %0d valid words (%0.2f superframes) at %0.1f ns",
                   relock_words[segment], real'(relock_words[segment]) / SUPERFRAME_WORDS, $realtime);
        end
      end
      words_out++;
    end
  end

  // test case
  logic [67:0] stream [MAX_LINES];
  logic [63:0] patterns [16];
  logic [47:0] frames [256];
  int          lines;
  int          switch_line = -1;

  task automatic load_case(input string folder);
    int file;
    string text;
    int value;
    $readmemh({folder, "/stream.hex"}, stream);
    $readmemh({folder, "/patterns.hex"}, patterns);
    $readmemh({folder, "/frames.hex"}, frames);
    lines = 0;
    while (lines < MAX_LINES && !$isunknown(stream[lines])) lines++;
    file = $fopen({folder, "/case.txt"}, "r");
    if (file == 0) begin
      $display("[switch] cannot open %s/case.txt", folder);
      failed++;
      finish_run();
    end
    while ($fgets(text, file)) begin
      if ($sscanf(text, "rate_switch_line %d", value) == 1) switch_line = value;
    end
    $fclose(file);
    if (lines == 0 || switch_line <= 0 || switch_line >= lines) begin
      $display("[switch] case %s: %0d lines, switch line %0d", folder, lines, switch_line);
      failed++;
      finish_run();
    end
    for (int h = 0; h < 16; h++) begin
      if ($isunknown(patterns[h])) begin
        $display("[switch] case %s has fewer than 16 patterns", folder);
        failed++;
        finish_run();
      end
    end
    $display("[switch] case %s: %0d lines, switch at line %0d", folder, lines, switch_line);
  endtask

  // register access, four-phase on reg_clk
  task automatic register_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    // wait for the acknowledge
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $display("[switch] no reg_ack for address %03x", address);
        failed++;
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;

    // close the handshake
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

  // stream driver, one line a cycle of the selected rate clock
  task automatic drive_edge();
    if (rate_b) @(negedge clk_b);
    else @(negedge clk_a);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive_edge();
      s_axis_tvalid = 1'b0;
    end
  endtask

  task automatic play(input int first, input int last);
    for (int line = first; line < last; line++) begin
      drive_edge();
      s_axis_tvalid = stream[line][64];
      s_axis_tdata = stream[line][63:0];
      if (line % 4096 == 0 && line != first) begin
        $display("[switch] line %0d, %0d valid words taken, %0d out", line, words_taken, words_out);
      end
    end
    drive_edge();
    s_axis_tvalid = 1'b0;
  endtask

  // first superframe that the case tags from a given valid word on
  function automatic int first_tagged(input int from_word);
    for (int i = 0; i < 256; i++) begin
      if (!$isunknown(frames[i]) && frames[i][14:8] != 0 && int'(frames[i][47:16] >> 2) >= from_word) begin
        return int'(frames[i][47:16] >> 2) - from_word;
      end
    end
    return -1;
  endfunction

  task automatic start_segment(input string what, input int first_line);
    int valid_before;
    int tagged_start;
    segment++;
    segment_start[segment] = words_taken;
    relock_words[segment] = -1;
    stale_locked[segment] = 0;
    waiting_lock = 1'b1;
    $display("[switch] segment %0d at rate %s: %s, from valid word %0d", segment, rate_b ? "B" : "A", what,
             words_taken);
    valid_before = 0;
    for (int line = 0; line < first_line; line++) valid_before += stream[line][64];
    tagged_start = first_tagged(valid_before);
    if (tagged_start >= 0) begin
      $display("[switch] the case tags a superframe starting %0d valid words into the segment", tagged_start);
    end
  endtask

  task automatic end_segment();
    string what;
    what = $sformatf("segment %0d: lock flag within %0d valid words (%0d superframes at P = %0d)",
                     segment, BOUND_WORDS, BOUND_SUPERFRAMES, SLOTS);
    if (relock_words[segment] < 0) begin
      $display("[switch] no locked output word in the segment's %0d valid words",
               words_taken - segment_start[segment]);
    end
    check(relock_words[segment] >= 0 && relock_words[segment] <= BOUND_WORDS, what);
    check(stale_locked[segment] == 0,
          $sformatf("segment %0d: no word taken before it leaves locked (%0d did)", segment,
                    stale_locked[segment]));
    waiting_lock = 1'b0;
  endtask

  // switch during the pause and check that the core clock follows
  task automatic change_rate(input bit to_b);
    real expected;
    $display("[switch] RATE = %0d at %0.1f ns", to_b, $realtime);
    idle(16);
    register_write(RATE_ADDRESS, {31'b0, to_b});
    #300;
    rate_b = to_b;
    idle(16);
    expected = (to_b ? period_b : period_a) / 2.0;
    $display("[switch] core clock phases now %0.3f ns high, %0.3f ns low", last_high[1], last_low[1]);
    check(last_high[1] > expected - 0.002 && last_high[1] < expected + 0.002
          && last_low[1] > expected - 0.002 && last_low[1] < expected + 0.002,
          $sformatf("core clock runs from clk_%s after the switch", to_b ? "b" : "a"));
  endtask

  // run
  initial begin
    string folder;
    logic [31:0] value;
    folder = "tests/cases/rate_switch";
    void'($value$plusargs("case=%s", folder));
    load_case(folder);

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
      register_write(PATTERN_ADDRESS + 10'(2 * h), patterns[h][31:0]);
      register_write(PATTERN_ADDRESS + 10'(2 * h + 1), patterns[h][63:32]);
    end
    register_write(CONTROL_ADDRESS, 32'h1);
    $display("[switch] patterns loaded, block enabled at %0.1f ns", $realtime);

    // first part at rate A
    idle(8);
    start_segment("first part from reset", 0);
    play(0, switch_line);
    end_segment();

    // second part at rate B
    change_rate(1'b1);
    start_segment("second part", switch_line);
    play(switch_line, lines);
    end_segment();

    // replay the second part at rate A
    change_rate(1'b0);
    start_segment("second part again", switch_line);
    play(switch_line, lines);
    end_segment();
    idle(32);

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
    idle(16);
    check(last_high[1] > period_a / 2.0 - 0.001 && last_high[1] < period_a / 2.0 + 0.001,
          "core clock runs from clk_a after the last switch");

    // pulse summary
    for (int n = 0; n < 2; n++) begin
      $display("[switch] %s: %0d phases, shortest high %0.3f ns, shortest low %0.3f ns", probe_name[n],
               phases[n], shortest_high[n], shortest_low[n]);
      check(phases[n] > 1000 && unknown_values[n] == 0,
            $sformatf("%s known and toggling after reset", probe_name[n]));
      check(short_pulses[n] == 0 && shortest_high[n] >= MIN_PULSE_NS - 1.0e-6
            && shortest_low[n] >= MIN_PULSE_NS - 1.0e-6,
            $sformatf("%s: no phase shorter than %0.3f ns (%0d were)", probe_name[n], MIN_PULSE_NS,
                      short_pulses[n]));
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      $display("[switch] segment %0d relock: %0d valid words, bound %0d", s, relock_words[s], BOUND_WORDS);
    end
    finish_run();
  end

endmodule
