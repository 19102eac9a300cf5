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
  localparam int MAX_SEGMENTS = 32;
  localparam int CASES = 4;
  localparam int ACK_TIMEOUT = 100;
  localparam int RANDOM_SWITCHES = 6;
  localparam int BUSY_CYCLES_AFTER = 64;
  localparam int CLEAR_CYCLE = 2;
  localparam int AIM_LEAD_WORDS = 48;
  localparam int AIM_CANDIDATES = 40;

  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] CONTROL_ADDRESS = 10'h001;
  localparam logic [9:0] RATE_ADDRESS = 10'h002;
  localparam logic [9:0] PATTERN_ADDRESS = 10'h040;
  localparam logic [31:0] BLOCK_ID = 32'h5AC1_F1D0;

  // Places of a superframe that a clearing edge can meet. The first four are
  // the aimed ones.
  localparam int PLACE_FIRST = 0;
  localparam int PLACE_LAST = 1;
  localparam int PLACE_GAP_INSIDE = 2;
  localparam int PLACE_GAP_AFTER_LAST = 3;
  localparam int PLACE_INSIDE = 4;
  localparam int PLACE_UNTAGGED = 5;
  localparam int PLACE_GAP_UNTAGGED = 6;
  localparam int PLACES = 7;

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
  string probe_name [2] = '{"u_clock_mux.u_join/Y", "u_clock_mux.u_scan_select.u_select/Y"};

`ifdef GATE_LEVEL
  assign probe[0] = dut.\u_clock_mux.u_join .Y;
  assign probe[1] = dut.\u_clock_mux.u_scan_select.u_select .Y;
`else
  assign probe[0] = dut.u_clock_mux.u_join.Y;
  assign probe[1] = dut.u_clock_mux.u_scan_select.u_select.Y;
`endif

  wire core_clock = probe[1];

  // The clearing edge is the core clock edge that takes the registered rate
  // change. The first stages of the mux's two synchronizers of the select show
  // when the select reaches each side and when each is clocked, which is all the
  // aiming needs. The rate register's clock shows the core tree's delay.
  wire       rate_change_seen;
  wire [1:0] sync_data;
  wire [2:0] sync_clock;

`ifdef GATE_LEVEL
`include "rate_register.svh"
  assign rate_change_seen = !dut.\u_registers.rate_change$_DFF_P_ .QN;
  assign sync_data[0] = dut.\u_clock_mux.u_sync_a.first_stage[1]$_DFF_PN0_ .D;
  assign sync_clock[0] = dut.\u_clock_mux.u_sync_a.first_stage[1]$_DFF_PN0_ .CLK;
  assign sync_data[1] = dut.\u_clock_mux.u_sync_b.first_stage[1]$_DFF_PN0_ .D;
  assign sync_clock[1] = dut.\u_clock_mux.u_sync_b.first_stage[1]$_DFF_PN0_ .CLK;
  assign sync_clock[2] = `RATE_FLOP .CLK;
`else
  assign rate_change_seen = dut.u_registers.rate_change;
  assign sync_data[0] = dut.u_clock_mux.rate_select;
  assign sync_clock[0] = dut.u_clock_mux.clk_a;
  assign sync_data[1] = dut.u_clock_mux.rate_select;
  assign sync_clock[1] = dut.u_clock_mux.clk_b;
  assign sync_clock[2] = dut.u_registers.u_rate_register.clk;
`endif

  // run settings
  int    period_a_ps = 1250;
  int    seed = 1;
  string plan = "full";
  bit    aimed_plan = 1'b0;
  bit    window_plan = 1'b0;
  bit    reset_plan = 1'b0;

  // The seed draws the three clocks' starts, an offset of up to 200 ppm from 1.6 ns
  // for clk_b, and one of up to 1,000 ppm from 10 ns for reg_clk. The rate clocks
  // then drift through every phase relation, and so does each RATE write against
  // both of them; at exactly 10 ns every write would land at one phase of clk_a.
  real period_a = 1.25;
  real period_b = 1.6;
  real period_reg = 10.0;
  real offset_a = 0.2;
  real offset_b = 0.45;
  real offset_reg = 3.3;
  bit  rate_b = 1'b0;

  // A change aimed at the select window holds one low phase of reg_clk longer, so
  // that the edge that launches the select falls where it aims. A longer cycle
  // breaks no timing in the reg_clk domain.
  realtime reg_hold = 0.0;
  realtime reg_hold_after = 0.0;

  // Delays that run.sh timed on the netlist, in ps, in the order of select_delay
  // (clk_a side and clk_b side, each to A and to B) and of the clocks (clk_a side
  // from clk_a, clk_b side from clk_b, rate register from each)
  bit  delays_given = 1'b0;
  bit  delays_malformed = 1'b0;
  real given_select [2][2];
  real given_clock [3][2];

  initial begin
    string text;
    int    count;
    void'($value$plusargs("clk_a_period_ps=%d", period_a_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("plan=%s", plan));
    aimed_plan = plan == "aimed";
    window_plan = plan == "window";
    reset_plan = plan == "reset";

    // Read the timed delays in this block, since a block of its own would move the
    // random draws of the run that follows.
    if ($value$plusargs("select_delay_ps=%s", text)) begin
      count = $sscanf(text, "%f,%f,%f,%f", given_select[0][0], given_select[0][1], given_select[1][0],
                      given_select[1][1]);
      if (count != 4) begin
        $display("[switch] +select_delay_ps=%s does not give four figures", text);
        delays_malformed = 1'b1;
      end
      text = "";
      void'($value$plusargs("clock_delay_ps=%s", text));
      count = $sscanf(text, "%f,%f,%f,%f", given_clock[0][0], given_clock[1][1], given_clock[2][0], given_clock[2][1]);
      if (count != 4) begin
        $display("[switch] +clock_delay_ps=%s does not give four figures", text);
        delays_malformed = 1'b1;
      end
      delays_given = 1'b1;
    end
    period_a = period_a_ps / 1000.0;
    offset_b = 0.001 * $urandom_range(1600);
    offset_reg = 0.001 * $urandom_range(10000);
    period_b = 1.6 * (1.0 + 1.0e-6 * (real'($urandom_range(400)) - 200.0));
    period_reg = 10.0 * (1.0 + 1.0e-6 * (real'($urandom_range(2000)) - 1000.0));
    offset_a = 0.1 + 0.001 * $urandom_range(period_a_ps);
    $display("[switch] seed %0d, plan %s", seed, plan);
    $display("[switch] clk_a period %0.6f ns from %0.3f ns, clk_b period %0.6f ns from %0.3f ns, reg_clk period %0.6f ns from %0.3f ns",
             period_a, 2.0 + offset_a, period_b, 2.0 + offset_b, period_reg, 2.0 + offset_reg);

    // Start the clocks 2 ns in, a nanosecond after the resets are asserted, so that
    // no flop of a netlist with delays sees its reset input move close to an edge.
    fork
      begin
        #(2.0 + offset_a);
        forever #(period_a / 2.0) clk_a = ~clk_a;
      end
      begin
        #(2.0 + offset_b);
        forever #(period_b / 2.0) clk_b = ~clk_b;
      end
      begin
        #(2.0 + offset_reg);
        forever begin
          #(period_reg / 2.0) reg_clk = ~reg_clk;
          if (!reg_clk && reg_hold > 0.0 && $realtime > reg_hold_after) begin
            #(reg_hold);
            reg_hold = 0.0;
          end
        end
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
    $display("[switch] clk_a period %0d ps, seed %0d, plan %s", period_a_ps, seed, plan);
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
    watchdog_us = 900;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("[switch] run still going after %0d us", watchdog_us);
    failed++;
    finish_run();
  end

  // last edges of the clocks, and the ones before them
  realtime rise_a = -1.0;
  realtime fall_a = -1.0;
  realtime rise_b = -1.0;
  realtime fall_b = -1.0;
  realtime rise_a_before = -1.0;
  realtime rise_b_before = -1.0;
  realtime rise_reg = -1.0;
  realtime fall_reg = -1.0;
  realtime fall_reg_before = -1.0;

  always @(posedge clk_a) begin
    rise_a_before = rise_a;
    rise_a = $realtime;
  end

  always @(negedge clk_a) fall_a = $realtime;

  always @(posedge clk_b) begin
    rise_b_before = rise_b;
    rise_b = $realtime;
  end

  always @(negedge clk_b) fall_b = $realtime;
  always @(posedge reg_clk) rise_reg = $realtime;

  always @(negedge reg_clk) begin
    fall_reg_before = fall_reg;
    fall_reg = $realtime;
  end

  // Annotate the netlist's delays when the run names an SDF file (+sdf=FILE, with
  // +sdf_delays=MINIMUM or MAXIMUM). A mux edge then follows its source edge by the
  // clock path's delay, and the outputs follow the core clock by the tree's, so edges
  // are matched within these windows instead of at the same time.
  realtime clock_window = 0.0;
  realtime output_window = 0.0;
  realtime phase_tolerance = 0.002;
  realtime aim_guard = 0.002;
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
      aim_guard = 0.025;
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

  // The rate register's hold exception in rate_a and rate_b rests on two facts,
  // checked at every edge of each source: an edge that raises its own side's
  // enable makes no core clock edge, and across an edge that drops it and still
  // makes one, the rate register, its data input and the other side's enable keep
  // their values. Each is sampled at the source's falling edges, where the edge
  // between them has settled.
  wire [1:0] mux_enable;
  wire       core_rate;
  wire       core_rate_next;
  wire [1:0] source_clock = {clk_b, clk_a};

`ifdef GATE_LEVEL
  assign mux_enable[0] = !dut.\u_clock_mux.enable_a$_DFF_PN0_ .QN;
  assign mux_enable[1] = !dut.\u_clock_mux.enable_b$_DFF_PN0_ .QN;
  assign core_rate = !`RATE_FLOP .QN;
  assign core_rate_next = `RATE_FLOP .D;
`else
  assign mux_enable[0] = dut.u_clock_mux.enable_a;
  assign mux_enable[1] = dut.u_clock_mux.enable_b;
  assign core_rate = dut.u_registers.u_rate_register.rate;
  assign core_rate_next = dut.u_registers.u_rate_register.rate_next;
`endif

  int enable_rises_checked = 0;
  int enable_drops_checked = 0;
  int hold_exception_errors = 0;

  for (genvar n = 0; n < 2; n++) begin : g_hold_exception
    logic [3:0] earlier = 4'bxxxx;

    always @(negedge source_clock[n]) begin
      logic [3:0] later;
      bit         core_edge;
      later = {mux_enable[1 - n], core_rate_next, core_rate, mux_enable[n]};
      core_edge = n == 0 ? rise_a >= 0.0 && join_rise_a >= rise_a : rise_b >= 0.0 && join_rise_b >= rise_b;
      if (pulse_watch && !$isunknown({earlier, later})) begin
        if (!earlier[0] && later[0]) begin
          enable_rises_checked++;
          if (core_edge) begin
            hold_exception_errors++;
            $display("[switch] the clk_%s edge at %0.3f ns raised enable_%s and reached the core", n ? "b" : "a",
                     n ? rise_b : rise_a, n ? "b" : "a");
          end
        end
        if (earlier[0] && !later[0] && core_edge) begin
          enable_drops_checked++;
          if (later[3:1] != earlier[3:1]) begin
            hold_exception_errors++;
            $display("[switch] the clk_%s edge at %0.3f ns dropped enable_%s and moved the rate register's inputs (other enable, next, rate %b to %b)",
                     n ? "b" : "a", n ? rise_b : rise_a, n ? "b" : "a", earlier[3:1], later[3:1]);
          end
        end
      end
      earlier = later;
    end
  end

  // Watch the rate register's AOI21 at its own pins, where a glitch between the
  // source edges would show. When the old side's enable falls at the gate (B for
  // enable_a, A1 rising for enable_b), the other pins must already hold the values
  // that keep Y still, and neither Y nor the flop's D may move until the flop's
  // next clock edge or until the new side's enable reaches the gate.
  wire gate_a1;
  wire gate_a2;
  wire gate_b;
  wire gate_y;
  wire rate_d;
  wire rate_clock;

`ifdef GATE_LEVEL
  assign gate_a1 = `RATE_GATE .A1;
  assign gate_a2 = `RATE_GATE .A2;
  assign gate_b = `RATE_GATE .B;
  assign gate_y = `RATE_GATE .Y;
  assign rate_d = `RATE_FLOP .D;
  assign rate_clock = `RATE_FLOP .CLK;
`else
  assign gate_a1 = dut.u_registers.u_rate_register.u_gate.A1;
  assign gate_a2 = dut.u_registers.u_rate_register.u_gate.A2;
  assign gate_b = dut.u_registers.u_rate_register.u_gate.B;
  assign gate_y = dut.u_registers.u_rate_register.u_gate.Y;
  assign rate_d = dut.u_registers.u_rate_register.rate_next;
  assign rate_clock = dut.u_registers.u_rate_register.clk;
`endif

  int      gate_checks [2] = '{0, 0};
  int      gate_input_errors = 0;
  int      gate_moves = 0;
  int      gate_watch = -1;
  realtime gate_watch_start = 0.0;
  logic    gate_a1_before = 1'bx;
  logic    gate_b_before = 1'bx;

  // time from the flop's last clock edge to the falling enable, and from there to the
  // flop's next clock edge where that ends the watch
  realtime gate_last_clock = -1.0;
  realtime gate_least_after = 1.0e9;
  realtime gate_largest_after = -1.0;
  int      gate_clock_ends = 0;
  realtime gate_least_gap = 1.0e9;
  realtime gate_largest_gap = -1.0;

  function automatic void open_gate_watch(input int side);
    bit held;
    gate_checks[side]++;
    gate_watch = side;
    gate_watch_start = $realtime;
    if (gate_last_clock >= 0.0 && $realtime - gate_last_clock < gate_least_after) begin
      gate_least_after = $realtime - gate_last_clock;
    end
    if (gate_last_clock >= 0.0 && $realtime - gate_last_clock > gate_largest_after) begin
      gate_largest_after = $realtime - gate_last_clock;
    end
    held = side == 0 ? gate_a1 === 1'b1 && gate_a2 === 1'b1 : gate_a2 === 1'b0 && gate_b === 1'b0;
    if (!held) begin
      gate_input_errors++;
      if (gate_input_errors <= 5) begin
        $display("[switch] enable_%s falls at the rate gate at %0.3f ns with A1 %b, A2 %b, B %b", side ? "b" : "a",
                 $realtime, gate_a1, gate_a2, gate_b);
      end
    end
  endfunction

  always @(gate_b) begin
    if (gate_b_before === 1'b1 && gate_b === 1'b0) open_gate_watch(0);
    else if (gate_watch == 1) gate_watch = -1;
    gate_b_before = gate_b;
  end

  always @(gate_a1) begin
    if (gate_a1_before === 1'b0 && gate_a1 === 1'b1) open_gate_watch(1);
    else if (gate_watch == 0) gate_watch = -1;
    gate_a1_before = gate_a1;
  end

  always @(posedge rate_clock) begin
    gate_last_clock = $realtime;
    if (gate_watch >= 0) begin
      gate_clock_ends++;
      if ($realtime - gate_watch_start < gate_least_gap) gate_least_gap = $realtime - gate_watch_start;
      if ($realtime - gate_watch_start > gate_largest_gap) gate_largest_gap = $realtime - gate_watch_start;
    end
    gate_watch = -1;
  end

  always @(gate_a2) begin
    if (gate_watch >= 0) begin
      gate_input_errors++;
      if (gate_input_errors <= 5) begin
        $display("[switch] rate gate A2 moves to %b at %0.3f ns, %0.4f ns after enable_%s fell there", gate_a2,
                 $realtime, $realtime - gate_watch_start, gate_watch ? "b" : "a");
      end
    end
  end

  // A move that the other enable explains is left to the checks of the new clock.
  always @(gate_y or rate_d) begin
    if (gate_watch == 0 && gate_a1 === 1'b0 || gate_watch == 1 && gate_b === 1'b1) gate_watch = -1;
    if (gate_watch >= 0) begin
      gate_moves++;
      if (gate_moves <= 5) begin
        $display("[switch] rate gate Y %b, flop D %b at %0.3f ns, %0.4f ns after enable_%s fell at the gate", gate_y,
                 rate_d, $realtime, $realtime - gate_watch_start, gate_watch ? "b" : "a");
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

  // Delays of the select from the reg_clk edge that sets RATE to each first
  // stage's data pin, by the new select, and of each first stage's clock and the
  // rate register's from the source port, by source. They stay 0 without cell
  // delays.
  bit      select_moving = 1'b0;
  bit      select_target = 1'b0;
  realtime select_delay [2][2] = '{'{0.0, 0.0}, '{0.0, 0.0}};
  bit      select_measured [2][2] = '{'{1'b0, 1'b0}, '{1'b0, 1'b0}};
  realtime sampling_delay [3][2] = '{'{0.0, 0.0}, '{0.0, 0.0}, '{0.0, 0.0}};
  realtime select_launch = -1.0;

  for (genvar n = 0; n < 2; n++) begin : g_sync
    always @(sync_data[n]) begin
      if (select_moving && pulse_watch && rise_reg >= 0.0) begin
        select_delay[n][select_target] = $realtime - rise_reg;
        select_measured[n][select_target] = 1'b1;
        select_launch = rise_reg;
      end
    end
  end

  for (genvar n = 0; n < 3; n++) begin : g_clock_delay
    always @(posedge sync_clock[n]) begin
      bit from_b;
      from_b = n == 1 || (n == 2 && core_from_b);
      if ((from_b ? rise_b : rise_a) >= 0.0) sampling_delay[n][from_b] = $realtime - (from_b ? rise_b : rise_a);
    end
  end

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

  // idle cycles that an aimed change asks for, by core cycle
  int  hold_first = -1;
  int  hold_end = -1;
  int  gap_cycle = -1;
  bit  wire_held = 1'b0;
  int  held_cycles = 0;

  // source that takes over at the hand-over
  bit  switch_armed = 1'b0;
  int  next_case = -1;
  int  next_line = 0;
  int  next_end = 0;
  int  late_swaps = 0;

  function automatic void present_word();
    int cycle;
    cycle = core_cycles + 1;
    wire_held = 1'b0;
    if (playing && ((cycle >= hold_first && cycle < hold_end) || cycle == gap_cycle)) begin
      s_axis_tvalid = 1'b0;
      wire_case = -1;
      wire_word = -1;
      wire_held = 1'b1;
      held_cycles++;
    end else if (playing && play_next < play_end) begin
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

  // Clearing edges, one for each RATE write but those that a core reset hides.
  // The core edges after rst_n rises place the new clock's first edge against the reset.
  int  rate_writes = 0;
  int  hidden_clears = 0;
  int  edges_after_release = 0;
  int  handover_landing = -1;
  int  write_handovers = 0;
  int  clears = 0;
  int  misplaced_clears = 0;
  int  clear_cycle = -1;
  int  clear_new_cycle = -1;
  int  clear_write = -1;
  bit  clear_resolved = 1'b1;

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
    if (rst_n === 1'b1) edges_after_release++;

    // a source change is a hand-over; the new segment starts with this edge's word
    if (pulse_watch && from_a != from_b && from_b != core_from_b) begin
      core_from_b = from_b;
      handovers++;
      handover_cycle = core_cycles;
      handover_time = $realtime;
      handover_landing = rst_n === 1'b1 ? edges_after_release : 0;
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

    // The flops take the rate change on this edge, so it is the clearing edge. It
    // must be the new clock's third edge after the hand-over of the latest write,
    // cycle CLEAR_CYCLE counted from the hand-over edge as 0.
    if (pulse_watch && rst_n === 1'b1 && rate_change_seen === 1'b1) begin
      clears++;
      clear_cycle = core_cycles;
      clear_write = rate_writes;
      clear_resolved = 1'b0;
      clear_new_cycle = handovers > write_handovers ? core_cycles - handover_cycle : -1;
      if (clear_new_cycle != CLEAR_CYCLE) begin
        misplaced_clears++;
        if (misplaced_clears <= 5) begin
          $display("[switch] clearing edge at %0.3f ns, %s", $realtime,
                   clear_new_cycle < 0 ? "before the hand-over" : $sformatf("in cycle %0d of the new clock",
                   clear_new_cycle));
        end
      end
    end

    if (busy_watch && s_axis_tvalid !== 1'b1 && !wire_held) idle_in_switch++;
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

  // SRAM macro clocks across the clock stop
  // The core clock stops low at a hand-over with each bank's gate latch open, so a
  // chip enable that is high through the stop passes the new clock's first edge to
  // its macro. Each bank is probed at its gate's clock input and at the macro's pins.
  localparam int BANKS = 8;

  wire [BANKS-1:0] sram_gate_clock;
  wire [BANKS-1:0] sram_clock;
  wire [BANKS-1:0] sram_enable;

`ifdef GATE_LEVEL
  assign sram_gate_clock[0] = dut.\u_frame_buffer.g_bank[0].u_sram.u_clock_gate.u_icg .CLK;
  assign sram_gate_clock[1] = dut.\u_frame_buffer.g_bank[1].u_sram.u_clock_gate.u_icg .CLK;
  assign sram_gate_clock[2] = dut.\u_frame_buffer.g_bank[2].u_sram.u_clock_gate.u_icg .CLK;
  assign sram_gate_clock[3] = dut.\u_frame_buffer.g_bank[3].u_sram.u_clock_gate.u_icg .CLK;
  assign sram_gate_clock[4] = dut.\u_frame_buffer.g_bank[4].u_sram.u_clock_gate.u_icg .CLK;
  assign sram_gate_clock[5] = dut.\u_frame_buffer.g_bank[5].u_sram.u_clock_gate.u_icg .CLK;
  assign sram_gate_clock[6] = dut.\u_frame_buffer.g_bank[6].u_sram.u_clock_gate.u_icg .CLK;
  assign sram_gate_clock[7] = dut.\u_frame_buffer.g_bank[7].u_sram.u_clock_gate.u_icg .CLK;
  assign sram_clock[0] = dut.\u_frame_buffer.g_bank[0].u_sram.u_macro .clk;
  assign sram_clock[1] = dut.\u_frame_buffer.g_bank[1].u_sram.u_macro .clk;
  assign sram_clock[2] = dut.\u_frame_buffer.g_bank[2].u_sram.u_macro .clk;
  assign sram_clock[3] = dut.\u_frame_buffer.g_bank[3].u_sram.u_macro .clk;
  assign sram_clock[4] = dut.\u_frame_buffer.g_bank[4].u_sram.u_macro .clk;
  assign sram_clock[5] = dut.\u_frame_buffer.g_bank[5].u_sram.u_macro .clk;
  assign sram_clock[6] = dut.\u_frame_buffer.g_bank[6].u_sram.u_macro .clk;
  assign sram_clock[7] = dut.\u_frame_buffer.g_bank[7].u_sram.u_macro .clk;
  assign sram_enable[0] = dut.\u_frame_buffer.g_bank[0].u_sram.u_macro .ce_in;
  assign sram_enable[1] = dut.\u_frame_buffer.g_bank[1].u_sram.u_macro .ce_in;
  assign sram_enable[2] = dut.\u_frame_buffer.g_bank[2].u_sram.u_macro .ce_in;
  assign sram_enable[3] = dut.\u_frame_buffer.g_bank[3].u_sram.u_macro .ce_in;
  assign sram_enable[4] = dut.\u_frame_buffer.g_bank[4].u_sram.u_macro .ce_in;
  assign sram_enable[5] = dut.\u_frame_buffer.g_bank[5].u_sram.u_macro .ce_in;
  assign sram_enable[6] = dut.\u_frame_buffer.g_bank[6].u_sram.u_macro .ce_in;
  assign sram_enable[7] = dut.\u_frame_buffer.g_bank[7].u_sram.u_macro .ce_in;
`else
  for (genvar n = 0; n < BANKS; n++) begin : g_sram_probe
    assign sram_gate_clock[n] = dut.u_frame_buffer.g_bank[n].u_sram.clk;
    assign sram_clock[n] = dut.u_frame_buffer.g_bank[n].u_sram.u_macro.clk;
    assign sram_enable[n] = dut.u_frame_buffer.g_bank[n].u_sram.u_macro.ce_in;
  end
`endif

  // hand-overs seen at the gates, those under traffic, and those with a bank enabled through the stop
  int sram_changes = 0;
  int sram_traffic_changes = 0;
  int sram_enabled_changes = 0;
  int sram_enabled_traffic = 0;
  int sram_banks_checked = 0;
  int sram_clock_errors = 0;
  bit sram_change_seen [int];
  bit sram_change_enabled [int];

  // At the gate's falling edge that ends the new clock's first cycle, count the
  // macro's rising edges in the old clock's last cycle, in the stop and in the new
  // clock's first cycle. The enable is sampled at each falling edge of the gate's
  // clock, which is the value that its latch takes into the next rising edge.
  for (genvar n = 0; n < BANKS; n++) begin : g_sram_stop
    realtime rises [$];
    realtime gate_rise = -1.0;
    realtime gate_rise_before = -1.0;
    realtime gate_fall = -1.0;
    realtime unknown_time = -1.0;
    logic    enable_at_fall = 1'bx;
    logic    enable_at_fall_before = 1'bx;
    int      handovers_seen = 0;

    always @(posedge sram_gate_clock[n]) begin
      gate_rise_before = gate_rise;
      gate_rise = $realtime;
    end

    always @(sram_clock[n]) begin
      if ($isunknown(sram_clock[n])) unknown_time = $realtime;
      else if (sram_clock[n]) rises.push_back($realtime);
    end

    always @(negedge sram_gate_clock[n]) begin
      int      old_rises;
      int      stop_rises;
      int      new_rises;
      realtime new_rise;
      bit      ok;
      if (pulse_watch && handovers != handovers_seen && gate_fall > gate_rise_before && gate_rise_before >= 0.0) begin
        old_rises = 0;
        stop_rises = 0;
        new_rises = 0;
        new_rise = -1.0;
        foreach (rises[i]) begin
          if (rises[i] < gate_fall) begin
            old_rises++;
          end else if (rises[i] < gate_rise) begin
            stop_rises++;
          end else begin
            new_rises++;
            if (new_rise < 0.0) new_rise = rises[i];
          end
        end
        ok = !$isunknown({enable_at_fall_before, enable_at_fall}) && unknown_time < gate_rise_before
             && old_rises == int'(enable_at_fall_before) && stop_rises == 0 && new_rises == int'(enable_at_fall)
             && (!enable_at_fall || new_rise - gate_rise <= clock_window);

        // count the change once, whichever bank sees it first
        if (!sram_change_seen.exists(handovers)) begin
          sram_change_seen[handovers] = 1'b1;
          sram_changes++;
          if (busy_watch) sram_traffic_changes++;
        end
        if (enable_at_fall === 1'b1 && !sram_change_enabled.exists(handovers)) begin
          sram_change_enabled[handovers] = 1'b1;
          sram_enabled_changes++;
          if (busy_watch) sram_enabled_traffic++;
        end
        sram_banks_checked++;

        if (enable_at_fall === 1'b1 && ok) begin
          $display("[switch] change %0d: bank %0d enabled across the %0.3f ns clock stop, its macro clock rises %0.3f ns after the new clock's first edge at the gate",
                   rate_writes, n, gate_rise - gate_fall, new_rise - gate_rise);
        end
        if (!ok) begin
          sram_clock_errors++;
          if (sram_clock_errors <= 5) begin
            $display("[switch] change %0d: bank %0d macro clock rises %0d, %0d and %0d times in the old clock's last cycle, the %0.3f ns stop and the new clock's first cycle at %0.3f ns, with ce_in %b and %b%s",
                     rate_writes, n, old_rises, stop_rises, new_rises, gate_rise - gate_fall, gate_rise,
                     enable_at_fall_before, enable_at_fall, unknown_time >= gate_rise_before ? ", and goes unknown" : "");
          end
        end
      end
      handovers_seen = handovers;

      // keep the macro's rises from the gate's latest rising edge on
      while (rises.size() > 0 && rises[0] < gate_rise) void'(rises.pop_front());
      gate_fall = $realtime;
      enable_at_fall_before = enable_at_fall;
      enable_at_fall = sram_enable[n];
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
  int  cut_errors = 0;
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
  bit  last_word_closed = 1'b0;
  int  place_count [PLACES];
  string place_name [PLACES] = '{"the superframe's first word", "the superframe's last word",
                                 "no word, after a middle word", "no word, after the superframe's last word",
                                 "a middle word", "an untagged word", "no word, after an untagged word"};

  // the aimed change that is waiting for its first word at or after the clear
  bit  aim_waiting = 1'b0;
  int  aim_clear_cycle = -1;
  int  aim_target = -1;
  bit  aim_on_edge = 1'b0;
  bit  aim_hit = 1'b0;
  int  aim_place_found = -1;
  int  aim_seen_cycle = -1;
  int  aim_seen_word = -1;

  function automatic logic [63:0] realigned(input int index, input int use_lane);
    logic [127:0] pair;
    pair = {taken_data[index + 1], taken_data[index]};
    return pair[16 * use_lane +: 64];
  endfunction

  function automatic void report(inout int count, input string text);
    count++;
    if (count <= 5) $display("[switch] %s", text);
  endfunction

  // A core reset drops the words in flight and the formatter's state, so the next
  // output word is the first taken after it.
  always @(negedge rst_n) begin
    if (pulse_watch) begin
      edges_after_release = 0;
      words_out = words_taken;
      in_frame = 1'b0;
      frame_count = 0;
      lane = 0;
      open_frame = -1;
      last_word_closed = 1'b0;
      clear_resolved = 1'b1;
    end
  end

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

  // Apply the cut rules to the first word that leaves at or after a clearing
  // edge, and return 1 when that word ends a cut superframe.
  function automatic bit first_after_clear(input int j);
    bit         on_edge;
    int         place;
    bit         expected_last;
    logic [7:0] expected_user;
    on_edge = core_cycles == clear_cycle;
    if (on_edge && in_frame && frame_count + 1 == SUPERFRAME_WORDS) place = PLACE_LAST;
    else if (on_edge && in_frame) place = PLACE_INSIDE;
    else if (on_edge && tagged_start_lane(j) >= 0) place = PLACE_FIRST;
    else if (on_edge) place = PLACE_UNTAGGED;
    else if (in_frame) place = PLACE_GAP_INSIDE;
    else if (last_word_closed) place = PLACE_GAP_AFTER_LAST;
    else place = PLACE_GAP_UNTAGGED;
    place_count[place]++;

    expected_last = place == PLACE_LAST || place == PLACE_INSIDE || place == PLACE_FIRST || place == PLACE_GAP_INSIDE;
    expected_user = place == PLACE_LAST ? {1'b1, 7'(frame_format)} : 8'h00;
    if (m_axis_tlast !== expected_last || m_axis_tuser !== expected_user) begin
      report(cut_errors, $sformatf("output word %0d, the first at or after the clearing edge, meets %s: tlast %b, tuser %02x, expected tlast %b, tuser %02x",
                                   j, place_name[place], m_axis_tlast, m_axis_tuser, expected_last, expected_user));
    end
    $display("[switch] clearing edge %s meets %s; output word %0d %s it has tlast %b, tuser %02x",
             clear_new_cycle < 0 ? "before the hand-over" : $sformatf("in cycle %0d of the new clock", clear_new_cycle),
             place_name[place], j, on_edge ? "on" : "after", m_axis_tlast, m_axis_tuser);

    if (aim_waiting) begin
      aim_waiting = 1'b0;
      aim_place_found = place;
      aim_seen_cycle = clear_cycle;
      aim_seen_word = on_edge ? j : j - 1;
      aim_hit = clear_cycle == aim_clear_cycle && on_edge == aim_on_edge && aim_seen_word == aim_target;
    end
    clear_resolved = 1'b1;
    // A superframe cut on its first word never shows the lock flag, so its segment
    // counts as locked on that word when the formatter had tagged it.
    if (place == PLACE_FIRST) begin
      lane = tagged_start_lane(j);
      frame_count = 0;
      if (m_axis_tlast === 1'b1 && taken_segment[j] >= 0 && relock_words[taken_segment[j]] < 0) begin
        relock_words[taken_segment[j]] = words_taken - segment_start[taken_segment[j]];
        relock_output[taken_segment[j]] = j - segment_start[taken_segment[j]];
        $display("[switch] segment %0d: its first tagged superframe, cut on its first word, counts as the lock after %0d valid words, on its word %0d",
                 taken_segment[j], relock_words[taken_segment[j]], relock_output[taken_segment[j]]);
      end
    end
    return place == PLACE_INSIDE || place == PLACE_FIRST || place == PLACE_GAP_INSIDE;
  endfunction

  function automatic void check_output();
    int  j;
    int  gap;
    int  found;
    int  frame;
    bit  locked;
    bit  ends_cut;
    bit  switched;
    bit  taken_before;
    bit  clear_seen;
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
    ends_cut = 1'b0;
    if (!clear_resolved && core_cycles >= clear_cycle) ends_cut = first_after_clear(j);

    // Words taken before the latest switch leave unlocked after its clearing edge,
    // which may come before the hand-over. Before it they may still leave locked
    // on the new clock's edges.
    switched = handovers > write_handovers;
    taken_before = !switched || taken_epoch[j] != handovers;
    clear_seen = clear_write == rate_writes;
    if (locked && taken_before && rate_writes > 0 && !ends_cut) begin
      if (clear_seen && core_cycles > clear_cycle) begin
        total_stale++;
        stale_locked[segment]++;
        if (total_stale <= 5) begin
          $display("[switch] output word %0d, taken before the switch at %0.3f ns, leaves locked at %0.3f ns, after the clearing edge",
                   j, handover_time, $realtime);
        end
      end else if (!clear_seen && switched && core_cycles >= handover_cycle) begin
        early_locked++;
        $display("[switch] output word %0d, taken before the switch, leaves locked in cycle %0d of the new clock, before the clearing edge",
                 j, core_cycles - handover_cycle);
      end
    end

    if (ends_cut) begin
      total_cuts++;
      if (segment >= 0) cuts[segment]++;
      $display("[switch] tagged superframe cut after %0d words: output word %0d, %0d cycles after the clearing edge, has tlast %b, tuser %02x",
               frame_count, j, core_cycles - clear_cycle, m_axis_tlast, m_axis_tuser);
      in_frame = 1'b0;
      last_word_closed = 1'b0;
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
      last_word_closed = 1'b0;
      if (frame_count >= SUPERFRAME_WORDS || m_axis_tlast === 1'b1) begin
        in_frame = 1'b0;
        if (frame_count == SUPERFRAME_WORDS && m_axis_tlast === 1'b1) begin
          last_word_closed = 1'b1;
          if (open_frame >= 0) frame_seen[open_segment * MAX_FRAMES + open_frame] = 1'b1;
        end
      end
    end else begin
      if (in_frame) begin
        // a tagged superframe ends early only on the first word at or after a clearing edge
        total_cuts++;
        if (segment >= 0) cuts[segment]++;
        report(bad_cuts, $sformatf("tagged superframe ends early after %0d words at output word %0d (tuser %02x, tlast %b), %0d cycles after the last switch",
                                   frame_count, j, m_axis_tuser, m_axis_tlast, core_cycles - handover_cycle));
        in_frame = 1'b0;
      end
      last_word_closed = 1'b0;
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
  realtime request_time = 0.0;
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
    request_time = $realtime;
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

  // write RATE and print where the request fell against both rate clocks
  task automatic write_rate(input bit to_b);
    rate_writes++;
    write_handovers = handovers;
    select_target = to_b;
    select_moving = 1'b1;
    register_write(RATE_ADDRESS, {31'b0, to_b});
    select_moving = 1'b0;
    $display("[switch] change %0d: RATE = %0d taken by reg_clk at %0.3f ns, %0.3f ns after a rising edge of clk_a and %0.3f ns after one of clk_b",
             rate_writes, to_b, request_time, request_phase_a, request_phase_b);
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

  // phases of the RATE writes under traffic
  realtime least_phase_a = 1.0e9;
  realtime most_phase_a = -1.0;
  realtime least_phase_b = 1.0e9;
  realtime most_phase_b = -1.0;

  // play a segment with the scan starting at its first word
  task automatic start_stream(input int id, input int first, input int last, input string what);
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
  task automatic switch_under_traffic(input int id, input int first, input int last, input string what,
                                      input bit aimed);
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

    // random delay before the write, unless the change is aimed
    if (!aimed) #(0.001 * $urandom_range(10000));
    started = $realtime;
    busy_watch = 1'b1;
    busy_until = 0;
    switch_armed = 1'b1;
    write_rate(to_b);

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
    $display("[switch] hand-over %0.1f ns after the write began", handover_time - started);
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

  // First port edge, counted from last_rise, at which a first stage takes a
  // select that reaches its data pin at arrival. Also gives the distance from
  // the arrival to the nearer of the two edges around it.
  function automatic int sampling_edge(input realtime arrival, input realtime last_rise, input realtime period_old,
                                       input realtime clock_delay, output realtime distance);
    int i;
    i = 1;
    while (last_rise + i * period_old + clock_delay <= arrival) i++;
    distance = last_rise + i * period_old + clock_delay - arrival;
    if (arrival - (last_rise + (i - 1) * period_old + clock_delay) < distance) begin
      distance = arrival - (last_rise + (i - 1) * period_old + clock_delay);
    end
    return i;
  endfunction

  // Aim a rate change at the first tagged superframe of the running segment.
  // A word leaves four core edges after the word 1,869 behind it is taken. The
  // old clock gives two more edges after the one on which its mux side takes the
  // select, the new clock's first edge follows, and the clear comes CLEAR_CYCLE
  // core edges after that, so the reg_clk edge of the request fixes the clearing
  // edge. The stream is then held for a few cycles so that the release word is
  // taken four edges before that edge, or five with the edge after it left idle
  // when no word is to leave on the clearing edge. A request whose select would
  // reach a first stage within aim_guard of its clock edge is passed over, since
  // the aim cannot be trusted there.
  task automatic aimed_switch(input int place, input int id, input int first, input int last, input string what);
    int      frame_start;
    int      target;
    bit      on_edge;
    int      release_word;
    int      next_index;
    int      needed;
    int      counted;
    int      line;
    int      edges_to_release;
    bit      valid;
    bit      to_b;
    bit      found;
    int      old_side;
    int      side_edge;
    int      clear_offset;
    int      release_offset;
    realtime last_rise;
    realtime period_old;
    realtime request_edge;
    realtime settle;
    realtime side_distance;
    int      base_cycle;
    int      offset_in_frame;

    to_b = !rate_b;
    old_side = rate_b;
    if (!select_measured[old_side][to_b]) begin
      $display("[switch] no delay of the select measured for a change to %s yet", to_b ? "B" : "A");
      failed++;
      finish_run();
    end

    // target word of the running segment's first tagged superframe
    frame_start = first_tagged(segment_case[segment], segment_first_word[segment]);
    if (frame_start < 0) begin
      $display("[switch] segment %0d tags no superframe to aim at", segment);
      failed++;
      finish_run();
    end
    frame_start += segment_start[segment];
    offset_in_frame = 0;
    case (place)
      PLACE_FIRST: begin
        target = frame_start;
        on_edge = 1'b1;
      end
      PLACE_LAST: begin
        target = frame_start + SUPERFRAME_WORDS - 1;
        on_edge = 1'b1;
      end
      PLACE_GAP_INSIDE: begin
        offset_in_frame = 1 + $urandom_range(254);
        target = frame_start + offset_in_frame;
        on_edge = 1'b0;
      end
      default: begin
        target = frame_start + SUPERFRAME_WORDS - 1;
        on_edge = 1'b0;
      end
    endcase
    release_word = target + OUTPUT_DELAY;
    $display("[switch] aiming a change to %s at output word %0d (%s, superframe word %0d)", to_b ? "B" : "A", target,
             place_name[place], target - frame_start + 1);

    // Plan a few dozen words ahead, after this falling edge has put a word on the wire.
    // With reg_clk at eight clk_a periods the select keeps nearly the same phase against
    // the old clock for every candidate, so where none clears the guard a longer low
    // phase of reg_clk moves the requests along and the plan starts again.
    found = 1'b0;
    for (int attempt = 0; attempt < 4 && !found; attempt++) begin
      if (attempt > 0) begin
        $display("[switch] no request clears the guard, reg_clk's low phase is stretched by %0.3f ns", period_old / 3.0);
        reg_hold = period_old / 3.0;
        reg_hold_after = $realtime;
        repeat (4) @(negedge reg_clk);
      end
      do @(negedge core_clock); while (words_taken + AIM_LEAD_WORDS < release_word);
      #0.01;
      base_cycle = core_cycles;

      // core edges, from the next one as edge 1, until the release word is taken
      next_index = words_taken + (s_axis_tvalid === 1'b1 ? 1 : 0);
      needed = release_word - next_index;
      if (needed < 0) begin
        $display("[switch] release word %0d already taken before the aimed change", release_word);
        failed++;
        finish_run();
      end
      counted = 0;
      line = play_next;
      edges_to_release = 2;
      forever begin
        if (line >= play_end && !padding) begin
          $display("[switch] segment %0d runs out before its aimed change", segment);
          failed++;
          finish_run();
        end
        valid = line < play_end ? lines[line][64] : 1'b1;
        if (valid && counted == needed) break;
        if (valid) counted++;
        line++;
        edges_to_release++;
      end

      // the first request whose clearing edge leaves room to hold the stream
      last_rise = old_side ? rise_b : rise_a;
      period_old = old_side ? rise_b - rise_b_before : rise_a - rise_a_before;
      found = 1'b0;
      for (int k = 1; k <= AIM_CANDIDATES && !found; k++) begin
        request_edge = fall_reg + k * (fall_reg - fall_reg_before);
        if (request_edge - $realtime < period_reg / 4.0) continue;
        settle = request_edge + 1.5 * (fall_reg - fall_reg_before);
        side_edge = sampling_edge(settle + select_delay[old_side][to_b], last_rise, period_old,
                                  sampling_delay[old_side][old_side], side_distance);
        if (side_distance < aim_guard) continue;
        clear_offset = side_edge + 3 + CLEAR_CYCLE;
        release_offset = clear_offset - (on_edge ? 4 : 5);
        if (release_offset < edges_to_release) continue;
        found = 1'b1;
      end
    end
    if (!found) begin
      $display("[switch] no request within %0d reg_clk cycles can be aimed at output word %0d", AIM_CANDIDATES, target);
      failed++;
      finish_run();
    end

    // hold the stream, and idle the edge four before the clear for a change without a word on it
    hold_first = base_cycle + 2;
    hold_end = base_cycle + 2 + release_offset - edges_to_release;
    gap_cycle = on_edge ? -1 : base_cycle + clear_offset - 4;
    aim_clear_cycle = base_cycle + clear_offset;
    aim_target = target;
    aim_on_edge = on_edge;
    aim_hit = 1'b0;
    aim_place_found = -1;
    aim_seen_cycle = -1;
    aim_seen_word = -1;
    $display("[switch] request at %0.3f ns: old side takes the select on its edge %0d (%0.3f ns clear); clearing edge predicted at core cycle %0d, %0d idle cycles before",
             request_edge, side_edge, side_distance, aim_clear_cycle, release_offset - edges_to_release);

    #(request_edge - period_reg / 4.0 - $realtime);
    aim_waiting = 1'b1;
    switch_under_traffic(id, first, last, what, 1'b1);
    hold_first = -1;
    hold_end = -1;
    gap_cycle = -1;
    if (aim_waiting) begin
      aim_waiting = 1'b0;
      $display("[switch] no word left at or after the clearing edge of the aimed change");
    end
    check(aim_hit && aim_place_found == place,
          $sformatf("change to %s aimed at %s (output word %0d %s the clearing edge): clearing edge at core cycle %0d, aimed %0d; %s word %0d, found %s",
                    to_b ? "B" : "A", place_name[place], target, on_edge ? "on" : "last before", aim_seen_cycle,
                    aim_clear_cycle, on_edge ? "on it" : "last before it", aim_seen_word,
                    aim_place_found >= 0 ? place_name[aim_place_found] : "nothing"));
  endtask

  // Select window
  // A first stage takes the new select on the first edge of its clock at the port
  // that comes later than its figure: the select's delay from the launching reg_clk
  // edge to its D, less the delay of its clock from the port. An old clock edge near
  // the old side's figure decides on which of two edges that side takes the select.
  // The rate register follows the enables, so the clear must come on the new clock's
  // third edge on either side of that point.
  localparam int WINDOW_POINTS = 6;
  localparam realtime DELAY_TOLERANCE = 0.002;

  // figure of the old side's first stage for a change, from this run's delays or the timed ones
  function automatic realtime select_figure(input bit to_b, input bit timed);
    int side;
    side = !to_b;
    if (timed) return (given_select[side][to_b] - given_clock[side][side]) / 1000.0;
    return select_delay[side][to_b] - sampling_delay[side][side];
  endfunction

  task automatic describe_window(input bit to_b, input bit timed);
    $display("[switch] window %s, %s: the mux's clk_%s side takes the select %0.4f ns after the launching reg_clk edge",
             to_b ? "A to B" : "B to A", timed ? "timed on the netlist" : "measured in this run", to_b ? "a" : "b",
             select_figure(to_b, timed));
  endtask

  // Aim a change so that an edge of the old clock comes offset after the reg_clk edge
  // that launches the select, and check that the clear lands on the new clock's third edge.
  int window_changes = 0;
  int window_early = 0;

  task automatic window_switch(input bit to_b, input realtime offset, input realtime figure);
    bit      old_side;
    realtime period_old;
    realtime old_edge;
    realtime launch;
    realtime side_distance;
    int      side_edge;
    int      handovers_before;
    string   found;
    old_side = !to_b;
    window_changes++;

    // Write on the next falling reg_clk edge. The select leaves on the rising edge a
    // cycle and a half later, which the held low phase moves onto the aimed place.
    @(negedge reg_clk);
    #(period_reg / 4.0);
    launch = fall_reg + 2.5 * period_reg;
    period_old = old_side ? rise_b - rise_b_before : rise_a - rise_a_before;
    old_edge = old_side ? rise_b : rise_a;
    while (old_edge - offset < launch) old_edge += period_old;
    reg_hold = old_edge - offset - launch;
    reg_hold_after = fall_reg + 1.5 * period_reg;
    launch = old_edge - offset;
    side_edge = sampling_edge(launch + select_delay[old_side][to_b], old_edge - period_old, period_old,
                              sampling_delay[old_side][old_side], side_distance);
    $display("[switch] window change %0d to %s: reg_clk edge at %0.4f ns launches the select, clk_%s edge at %0.4f ns, %0.4f ns after it (figure %0.4f ns); the mux takes the select on that clock's edge %0d (%0.4f ns clear)",
             window_changes, to_b ? "B" : "A", launch, old_side ? "b" : "a", old_edge, offset, figure, side_edge,
             side_distance);

    handovers_before = handovers;
    write_rate(to_b);
    #300;
    rate_b = to_b;
    if (clear_write != rate_writes) found = "no clearing edge";
    else if (clear_new_cycle < 0) found = "clearing edge before the hand-over";
    else found = $sformatf("clearing edge in cycle %0d of the new clock", clear_new_cycle);
    if (clear_write == rate_writes && clear_new_cycle < 0) window_early++;
    $display("[switch] window change %0d: %s, launched at %0.4f ns", window_changes, found, select_launch);
    check(handovers == handovers_before + 1 && select_launch > launch - 0.001 && select_launch < launch + 0.001
          && clear_write == rate_writes && clear_new_cycle == CLEAR_CYCLE,
          $sformatf("window change %0d to %s, old clock edge %0.1f ps after the launch (figure %0.1f ps): %s, expected in cycle %0d",
                    window_changes, to_b ? "B" : "A", 1000.0 * offset, 1000.0 * figure, found, CLEAR_CYCLE));
  endtask

  // Aim changes each way at points 1, 3 and 10 ps either side of the old side's figure.
  task automatic window_plan_changes();
    realtime figure [2];
    realtime offset [2][WINDOW_POINTS];
    realtime largest;
    realtime difference;
    int      clock_stage [4] = '{0, 1, 2, 2};
    int      clock_source [4] = '{0, 1, 0, 1};
    if (delays_malformed || !select_measured[0][1] || !select_measured[1][0]) begin
      $display("[switch] the timed delays were not read, or the select's were not measured on both switches");
      failed++;
      finish_run();
    end

    // compare the timed delays with the measured ones
    if (delays_given) begin
      largest = 0.0;
      for (int n = 0; n < 2; n++) begin
        for (int t = 0; t < 2; t++) begin
          difference = select_delay[n][t] - given_select[n][t] / 1000.0;
          if (difference < 0.0) difference = -difference;
          if (difference > largest) largest = difference;
        end
      end
      for (int c = 0; c < 4; c++) begin
        difference = sampling_delay[clock_stage[c]][clock_source[c]] - given_clock[clock_stage[c]][clock_source[c]] / 1000.0;
        if (difference < 0.0) difference = -difference;
        if (difference > largest) largest = difference;
      end
      describe_window(1'b0, 1'b1);
      describe_window(1'b1, 1'b1);
      check(largest <= DELAY_TOLERANCE,
            $sformatf("the select's and the clocks' delays timed on the netlist are those of the run within %0.1f ps (largest difference %0.1f ps)",
                      1000.0 * DELAY_TOLERANCE, 1000.0 * largest));
    end else begin
      $display("[switch] no delays timed on the netlist, so the window is where the launching reg_clk edge meets the old clock's edge");
    end
    describe_window(1'b0, 1'b0);
    describe_window(1'b1, 1'b0);

    // points, then the changes, from A to B and back each time
    for (int t = 0; t < 2; t++) begin
      figure[t] = select_figure(t, 1'b0);
      offset[t] = '{figure[t] - 0.01, figure[t] - 0.003, figure[t] - 0.001, figure[t] + 0.001, figure[t] + 0.003,
                    figure[t] + 0.01};
    end
    for (int i = 0; i < WINDOW_POINTS; i++) begin
      window_switch(1'b1, offset[1][i], figure[1]);
      window_switch(1'b0, offset[0][i], figure[0]);
    end
    $display("[switch] %0d changes aimed at the select windows, %0d of them cleared before the hand-over", window_changes,
             window_early);
  endtask

  // Rate change around a core reset
  // A change whose new clock reaches the core while rst_n is low, or on one of the
  // first RESET_QUIET_EDGES core edges after rst_n rises, gives no clearing edge,
  // since the reset has already cleared the queue and the formatter. A later one
  // clears on the new clock's third edge. The stream is stopped before the reset,
  // so that the words on the wire during the reset synchronizer's edges are not
  // counted as taken, and restarts from the case's first word after it.
  localparam int RESET_QUIET_EDGES = 4;
  localparam int RESET_LANDINGS = 7;
  localparam realtime RESET_LEAD = 40.0;

  int reset_changes = 0;

  // Release rst_n so that the new clock's first edge at the core is core edge landing
  // after the release, or well after the hand-over for landing 0. The old side's
  // first stage takes the select on its edge side_edge, the old side's enable falls
  // two edges later, and that edge is the old clock's last at the core.
  task automatic reset_switch(input bit to_b, input int landing);
    bit      old_side;
    bit      found;
    int      side_edge;
    int      handovers_before;
    int      clears_before;
    int      found_landing;
    bit      quiet;
    bit      ok;
    realtime period_old;
    realtime last_rise;
    realtime request_edge;
    realtime settle;
    realtime side_distance;
    realtime last_old_edge;
    realtime release_time;
    string   found_clear;
    old_side = !to_b;
    reset_changes++;
    quiet = landing <= RESET_QUIET_EDGES;

    // Stop the stream and assert the core reset just after a rising core clock edge.
    // The reset synchronizer passes the assertion on at once, and it reaches the D pins
    // of the flops with a synchronous reset within the cycle, so with delays it must
    // arrive near mid-cycle to stay clear of their setup and hold checks.
    playing = 1'b0;
    repeat (8) @(negedge core_clock);
    @(posedge core_clock);
    #0.02;
    rst_n = 1'b0;
    $display("[switch] reset change %0d: rst_n asserted at %0.3f ns, stream stopped", reset_changes, $realtime);
    #(RESET_LEAD);

    // The first request whose select the old side takes clear of its clock edge. The
    // select drifts slowly against the old clock from one reg_clk cycle to the next, so
    // where none is found, a longer low phase of reg_clk moves the requests along.
    found = 1'b0;
    for (int attempt = 0; attempt < 4 && !found; attempt++) begin
      if (attempt > 0) begin
        reg_hold = period_old / 3.0;
        reg_hold_after = $realtime;
        repeat (4) @(negedge reg_clk);
      end
      last_rise = old_side ? rise_b : rise_a;
      period_old = old_side ? rise_b - rise_b_before : rise_a - rise_a_before;
      for (int k = 1; k <= AIM_CANDIDATES && !found; k++) begin
        request_edge = fall_reg + k * (fall_reg - fall_reg_before);
        if (request_edge - $realtime < period_reg / 4.0) continue;
        settle = request_edge + 1.5 * (fall_reg - fall_reg_before);
        side_edge = sampling_edge(settle + select_delay[old_side][to_b], last_rise, period_old,
                                  sampling_delay[old_side][old_side], side_distance);
        if (side_distance >= aim_guard) found = 1'b1;
      end
    end
    if (!found) begin
      $display("[switch] no request can be aimed for reset change %0d", reset_changes);
      failed++;
      finish_run();
    end
    last_old_edge = last_rise + (side_edge + 2) * period_old + sampling_delay[2][old_side];
    release_time = landing > 0 ? last_old_edge - (landing - 1.5) * period_old : -1.0;
    $display("[switch] reset change %0d to %s: request at %0.3f ns, old clock's last core edge predicted at %0.3f ns, %s",
             reset_changes, to_b ? "B" : "A", request_edge, last_old_edge,
             landing > 0 ? $sformatf("rst_n rises at %0.3f ns for the new clock's first edge on core edge %0d after it",
                                     release_time, landing)
                         : "rst_n rises after the hand-over");

    // write RATE and release the reset where aimed
    #(request_edge - period_reg / 4.0 - $realtime);
    handovers_before = handovers;
    clears_before = clears;
    fork
      write_rate(to_b);
      if (landing > 0) begin
        #(release_time - $realtime);
        rst_n = 1'b1;
      end
    join
    while (handovers == handovers_before && $realtime < request_edge + 200.0) #1;
    found_landing = handover_landing;
    if (landing == 0) begin
      repeat (20) @(negedge core_clock);
      rst_n = 1'b1;
    end
    repeat (40) @(negedge core_clock);
    rate_b = to_b;
    if (quiet) hidden_clears++;

    // check the landing and the clearing edge
    if (clears == clears_before) found_clear = "no clearing edge";
    else if (clears > clears_before + 1) found_clear = $sformatf("%0d clearing edges", clears - clears_before);
    else if (clear_new_cycle < 0) found_clear = "clearing edge before the hand-over";
    else found_clear = $sformatf("clearing edge in cycle %0d of the new clock", clear_new_cycle);
    ok = handovers == handovers_before + 1 && found_landing == landing;
    if (quiet) ok = ok && clears == clears_before;
    else ok = ok && clears == clears_before + 1 && clear_new_cycle == CLEAR_CYCLE;
    $display("[switch] reset change %0d to %s: the new clock's first edge is %s, %s", reset_changes, to_b ? "B" : "A",
             found_landing > 0 ? $sformatf("core edge %0d after rst_n rises", found_landing) : "in the reset",
             found_clear);
    check(ok, $sformatf("reset change %0d to %s, new clock's first edge %s (aimed %s): %s, expected %s", reset_changes,
                        to_b ? "B" : "A",
                        found_landing > 0 ? $sformatf("on core edge %0d after rst_n rises", found_landing) : "in the reset",
                        landing > 0 ? $sformatf("edge %0d", landing) : "the reset", found_clear,
                        quiet ? "none" : $sformatf("one in cycle %0d", CLEAR_CYCLE)));
  endtask

  // Change each way with the new clock landing in the reset, in each of the quiet
  // edges and on the two edges after them, each time with a stream that has locked
  // and has a tagged superframe in the queue. The reset clears the patterns and
  // the enable, so they are written again before the stream restarts.
  task automatic reset_plan_changes(input int id, input int first, input int last);
    for (int landing = 0; landing < RESET_LANDINGS; landing++) begin
      for (int t = 0; t < 2; t++) begin
        while (relock_words[segment] < 0 && play_next < play_end) @(negedge core_clock);
        repeat (300) @(negedge core_clock);
        reset_switch(!rate_b, landing);
        check_segment(segment, words_taken);
        configure_block();
        start_stream(id, first, last, $sformatf("from the case's first word after reset change %0d", reset_changes));
      end
    end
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

  // identity, patterns and enable, which rst_n clears
  task automatic configure_block();
    logic [31:0] value;
    register_read(ID_ADDRESS, value);
    check(value === BLOCK_ID, $sformatf("ID reads %08x", value));
    for (int h = 0; h < 16; h++) begin
      register_write(PATTERN_ADDRESS + 10'(2 * h), patterns[0][h][31:0]);
      register_write(PATTERN_ADDRESS + 10'(2 * h + 1), patterns[0][h][63:32]);
    end
    register_write(CONTROL_ADDRESS, 32'h1);
    $display("[switch] patterns loaded, block enabled at %0.1f ns", $realtime);
  endtask

  // Aimed places in order. The full plan takes each place once each way. The
  // aimed plan takes each once, in an order that the seed rotates.
  int full_places [8] = '{PLACE_FIRST, PLACE_LAST, PLACE_GAP_INSIDE, PLACE_GAP_AFTER_LAST, PLACE_LAST, PLACE_FIRST,
                          PLACE_GAP_AFTER_LAST, PLACE_GAP_INSIDE};

  // run
  initial begin
    string       late_folder [2];
    string       mixed_folder;
    string       slowest_folder;
    int          late [2];
    int          mixed;
    int          slowest;
    int          part_two;
    int          aimed_changes;
    int          idle_switches;
    int          fast_switches;
    int          place;
    logic [31:0] value;
    late_folder[0] = "tests/cases/slowest_lock_pattern15";
    late_folder[1] = "tests/cases/slowest_lock_pattern14";
    mixed_folder = "tests/cases/rate_switch";
    slowest_folder = "tests/cases/slowest_place_pattern15";
    #0;
    if (plan != "full" && plan != "aimed" && plan != "window" && plan != "reset" || period_a_ps < 1000
        || period_a_ps > 2000) begin
      $display("[switch] plan %s or clk_a period %0d ps not taken (plans full, aimed, window and reset, 1000 to 2000 ps)",
               plan, period_a_ps);
      failed++;
      finish_run();
    end
    aimed_changes = window_plan || reset_plan ? 0 : aimed_plan ? 4 : 8;
    idle_switches = window_plan || reset_plan ? 0 : aimed_plan ? 8 : 32;
    fast_switches = window_plan || reset_plan ? 0 : aimed_plan ? 8 : 16;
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

    configure_block();

    if (aimed_plan || window_plan || reset_plan) begin
      // Switch twice without traffic, which gives the select's delays each way, and
      // start the first stream of the two-stream case at rate A.
      write_rate(1'b1);
      #300;
      rate_b = 1'b1;
      write_rate(1'b0);
      #300;
      rate_b = 1'b0;
      repeat (8) @(negedge core_clock);
      start_stream(mixed, case_first_line[mixed], case_first_line[mixed] + part_two,
                   "first stream of the two-stream case");
    end else begin
      // Play the slowest place from reset at rate A. Its pilots come within a word of a
      // dwell boundary, so it needs the fixed word 0 that only a reset gives.
      repeat (8) @(negedge core_clock);
      start_stream(slowest, case_first_line[slowest], case_first_line[slowest] + case_lines[slowest],
                   "pattern 15 at the slowest place, from reset");

      // late patterns after a switch each way
      wait_for_line(write_line(segment_first_line[segment], mixed, part_two));
      switch_under_traffic(late[1], case_first_line[late[1]], case_first_line[late[1]] + case_lines[late[1]],
                           "pattern 14 after a switch to B", 1'b0);
      check_segment(segment - 1, segment_start[segment]);
      wait_for_line(write_line(segment_first_line[segment], mixed, part_two));
      switch_under_traffic(late[0], case_first_line[late[0]], case_first_line[late[0]] + case_lines[late[0]],
                           "pattern 15 after a switch to A", 1'b0);
      check_segment(segment - 1, segment_start[segment]);

      // switches at random places of the two-stream case
      for (int i = 0; i < RANDOM_SWITCHES; i++) begin
        wait_for_line(write_line(segment_first_line[segment], mixed, part_two));
        if (segment_first_line[segment] == case_first_line[mixed]) begin
          switch_under_traffic(mixed, case_first_line[mixed] + part_two, case_first_line[mixed] + case_lines[mixed],
                               "second stream of the two-stream case", 1'b0);
        end else begin
          switch_under_traffic(mixed, case_first_line[mixed], case_first_line[mixed] + part_two,
                               "first stream of the two-stream case", 1'b0);
        end
        check_segment(segment - 1, segment_start[segment]);
      end
    end

    // changes aimed at a place of each segment's first tagged superframe
    for (int i = 0; i < aimed_changes; i++) begin
      place = aimed_plan ? (i + seed) % 4 : full_places[i];
      if (segment_first_line[segment] == case_first_line[mixed]) begin
        aimed_switch(place, mixed, case_first_line[mixed] + part_two, case_first_line[mixed] + case_lines[mixed],
                     "second stream of the two-stream case");
      end else begin
        aimed_switch(place, mixed, case_first_line[mixed], case_first_line[mixed] + part_two,
                     "first stream of the two-stream case");
      end
      check_segment(segment - 1, segment_start[segment]);
    end

    // changes around a core reset
    if (reset_plan) begin
      reset_plan_changes(mixed, case_first_line[mixed], case_first_line[mixed] + part_two);
    end

    // Run the last segment out, or in the aimed, window and reset plans only until its
    // lock flag is back. The window plan plays on long enough for a thousand output words.
    padding = 1'b0;
    if (aimed_plan || window_plan || reset_plan) begin
      while (relock_words[segment] < 0 && play_next < play_end) @(negedge core_clock);
      repeat (window_plan ? 1200 : 16) @(negedge core_clock);
    end else begin
      wait_for_line(play_end);
    end
    repeat (4) @(negedge core_clock);
    playing = 1'b0;
    repeat (32) @(negedge core_clock);
    check_segment(segment, words_taken);

    // changes aimed at the select windows, without traffic
    if (window_plan) window_plan_changes();

    // switch without traffic, each write at another phase of the rate clocks
    $display("[switch] %0d switches without traffic", idle_switches);
    for (int i = 0; i < idle_switches; i++) begin
      #(0.001 * $urandom_range(7000));
      write_rate(!rate_b);
      #300;
      rate_b = !rate_b;
    end

    // switch back to back, as fast as the register port takes writes
    $display("[switch] %0d back-to-back switches", fast_switches);
    for (int i = 0; i < fast_switches; i++) begin
      #(0.001 * $urandom_range(700));
      write_rate(!rate_b);
      rate_b = !rate_b;
    end
    #300;
    repeat (16) @(negedge core_clock);
    check(last_high[1] > period_a / 2.0 - phase_tolerance && last_high[1] < period_a / 2.0 + phase_tolerance,
          "core clock runs from clk_a after the last switch");

    // stream summary
    $display("[switch] %0d words in, %0d out, %0d tagged superframes, %0d cut at a switch, %0d cycles held for aiming",
             words_taken, words_out, tagged_frames, total_cuts, held_cycles);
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
    check(clears == rate_writes - hidden_clears && misplaced_clears == 0,
          $sformatf("every RATE write gives one clearing edge, in cycle %0d of the new clock, but the %0d that a core reset hides (%0d writes, %0d clearing edges, %0d elsewhere)",
                    CLEAR_CYCLE, hidden_clears, rate_writes, clears, misplaced_clears));
    check(hold_exception_errors == 0 && enable_rises_checked > 0 && enable_drops_checked > 0,
          $sformatf("no source edge that raises its own enable reaches the core, and the rate register's inputs hold across each that drops it (%0d rises, %0d drops, %0d did not)",
                    enable_rises_checked, enable_drops_checked, hold_exception_errors));
    $display("[switch] rate gate checks: %0d as enable_a fell, %0d as enable_b fell, %0.4f to %0.4f ns after the flop's last clock edge; %s",
             gate_checks[0], gate_checks[1], gate_least_after, gate_largest_after,
             gate_clock_ends == 0 ? "each watch ended at the other enable"
                                  : $sformatf("%0d ended at the flop's next clock edge, %0.4f to %0.4f ns after the enable fell",
                                              gate_clock_ends, gate_least_gap, gate_largest_gap));
    check(gate_checks[0] > 0 && gate_checks[1] > 0 && gate_input_errors == 0 && gate_moves == 0,
          $sformatf("at the rate gate's pins each falling enable meets the other inputs that hold Y, and Y and D stay still until the next clock edge at the flop or the other enable (%0d and %0d checks, %0d inputs wrong, %0d moves)",
                    gate_checks[0], gate_checks[1], gate_input_errors, gate_moves));
    $display("[switch] %0d of %0d rate changes with an SRAM chip enable high across the clock stop, %0d of %0d under traffic",
             sram_enabled_changes, sram_changes, sram_enabled_traffic, sram_traffic_changes);
    check(sram_changes == handovers && sram_clock_errors == 0,
          $sformatf("at every hand-over each SRAM macro clock rises on the old clock's last edge and on the new clock's first only where the gate's latch holds ce_in high, and never in the stop (%0d hand-overs, %0d bank checks, %0d wrong)",
                    sram_changes, sram_banks_checked, sram_clock_errors));
    check(sram_traffic_changes == 0 || sram_enabled_traffic > 0,
          $sformatf("a rate change under traffic has an SRAM chip enable high across the clock stop (%0d of %0d)",
                    sram_enabled_traffic, sram_traffic_changes));
    check(cut_errors == 0,
          $sformatf("the first word at or after each clearing edge has the cut rules' tlast and tuser (%0d did not)",
                    cut_errors));
    check(bad_cuts == 0,
          $sformatf("a tagged superframe ends early only on the first word at or after a clearing edge (%0d did not)",
                    bad_cuts));
    check(total_stale == 0,
          $sformatf("no word taken before a switch leaves locked after its clearing edge (%0d did; %0d left locked on the new clock's edges before it)",
                    total_stale, early_locked));
    check(idle_in_switch == 0 && late_swaps == 0,
          $sformatf("s_axis_tvalid high on every core clock edge through each switch under traffic, but for the aimed idle cycles (%0d were not, %0d late)",
                    idle_in_switch, late_swaps));
    check(output_moves > 1000 && stray_output_moves == 0,
          $sformatf("m_axis changes only at a rising core clock edge (%0d of %0d changes did not)",
                    stray_output_moves, output_moves));
    $display("[switch] m_axis changes up to %0.3f ns after a rising core clock edge", largest_output_lag);
    $display("[switch] RATE writes under traffic at %0.3f to %0.3f ns after clk_a and %0.3f to %0.3f ns after clk_b",
             least_phase_a, most_phase_a, least_phase_b, most_phase_b);
    for (int p = 0; p < PLACES; p++) begin
      $display("[switch] clearing edges whose first word at or after them met %s: %0d", place_name[p], place_count[p]);
    end
    $display("[switch] select delays from reg_clk (to A, to B): clk_a side %0.4f, %0.4f ns; clk_b side %0.4f, %0.4f ns",
             select_delay[0][0], select_delay[0][1], select_delay[1][0], select_delay[1][1]);
    $display("[switch] clock delays from the port: clk_a side %0.4f ns, clk_b side %0.4f ns, rate register %0.4f ns (A), %0.4f ns (B)",
             sampling_delay[0][0], sampling_delay[1][1], sampling_delay[2][0], sampling_delay[2][1]);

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

    // shortest phases, one line a mux output
    for (int n = 0; n < 2; n++) begin
      $display("[switch] shortest phase at %s: high %0.4f ns, low %0.4f ns (bound %0.3f ns, clk_a period %0d ps)",
               probe_name[n], shortest_high[n], shortest_low[n], MIN_PULSE_NS, period_a_ps);
    end
    finish_run();
  end

endmodule
