// Register read cut by a core reset

`timescale 1ns/1ps

module cut_read_tb;

  localparam logic [9:0]  ID_ADDRESS = 10'h000;
  localparam logic [9:0]  RATE_ADDRESS = 10'h002;
  localparam logic [9:0]  HEADER_THRESHOLD_ADDRESS = 10'h005;
  localparam logic [31:0] BLOCK_ID = 32'h5AC1_F1D0;
  localparam logic [31:0] HEADER_THRESHOLD_RESET = 32'd3360;
  localparam int          ACK_TIMEOUT = 100;
  localparam int          CORE_TIMEOUT = 200;
  localparam real         RESET_NS = 100.0;
  localparam int          WARM_UP_CYCLES = 2800;
  localparam int          MAX_CUT_CYCLES = 64;
  localparam int          MIN_CUT_POINTS = 8;

  // ports
  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        reg_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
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

  real period_a = 1.25;
  int  checks = 0;
  int  output_words = 0;

  // clocks, mutually asynchronous by their start offsets
  initial begin
    void'($value$plusargs("period_ns=%f", period_a));
    #0.11;
    forever #(period_a / 2.0) clk_a = ~clk_a;
  end

  initial begin
    #0.37;
    forever #0.8 clk_b = ~clk_b;
  end

  initial begin
    #2.9;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // watchdog
  initial begin
    #200_000.0;
    fail("watchdog: run still going after 200 us");
  end

  function automatic void fail(string reason);
    $display("CUT READ FAIL %s (at %0.3f ns)", reason, $realtime);
    $fatal(1, "bench stopped");
  endfunction

  function automatic void expect_value(logic [31:0] value, logic [31:0] expected, string what);
    if (value !== expected) fail($sformatf("%s: %h, expected %h", what, value, expected));
    checks++;
  endfunction

  // Stream random words at three in four core cycles
  bit streaming = 1'b0;

  always @(negedge dut.core_clk) begin
    if (streaming) begin
      s_axis_tvalid = $urandom_range(3) != 0;
      s_axis_tdata = {$urandom, $urandom};
    end
  end

  always @(posedge dut.core_clk) begin
    if (m_axis_tvalid === 1'b1) output_words++;
  end

  // Register port handshake
  task automatic raise_request(input bit write, input logic [9:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic finish_access(output logic [31:0] value);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      if (reg_rdata !== '0) fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) fail($sformatf("no reg_ack for address %h", reg_addr));
    end
    value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) fail("reg_ack stays high after reg_req fell");
    end
  endtask

  task automatic register_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] value;
    raise_request(1'b1, address, data);
    finish_access(value);
    expect_value(value, 32'h0, "reg_rdata during a write's acknowledge");
  endtask

  task automatic register_read(input logic [9:0] address, output logic [31:0] value);
    raise_request(1'b0, address, 32'h0);
    finish_access(value);
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    expect_value(value, expected, what);
  endtask

  // Wait until just after the core edge that sees the request, or the one that takes the access
  task automatic wait_core_side(input bit access);
    int waited;
    waited = 0;
    do begin
      @(posedge dut.core_clk);
      #0.1;
      waited++;
      if (waited > CORE_TIMEOUT) fail(access ? "the core took no access" : "the core saw no request");
    end while ((access ? dut.u_reg_bridge.bus_access : dut.u_reg_bridge.request_seen) !== 1'b1);
  endtask

  // Assert rst_n alone and check what the interface gives during it
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #0.1;
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not cleared at once by rst_n");
    checks++;
    #(RESET_NS - 0.1);
    rst_n = 1'b1;
  endtask

  // A read still waiting for the core completes after the reset with the reset value.
  // rst_n falls one core cycle before the edge that would take the access.
  task automatic cut_waiting_read(input string rate_name);
    logic [31:0] value;
    register_write(HEADER_THRESHOLD_ADDRESS, 32'd5001);
    expect_register(HEADER_THRESHOLD_ADDRESS, 32'd5001, "HEADER_THRESHOLD before a waiting read");
    expect_register(ID_ADDRESS, BLOCK_ID, "ID ahead of a waiting read");
    raise_request(1'b0, HEADER_THRESHOLD_ADDRESS, 32'h0);
    wait_core_side(1'b0);
    if (dut.u_reg_bridge.bus_access !== 1'b0) fail("the core took the read before the cut");
    core_reset_pulse();
    finish_access(value);
    expect_value(value, HEADER_THRESHOLD_RESET, "read waiting for the core at rst_n");
    $display("[cut_read] rate %s: read waiting at rst_n returned %0d, the value after the reset", rate_name, value);
  endtask

  // A read that the core has taken returns the value read before the reset.
  // rst_n falls a given number of core cycles after the edge that took the
  // access. The result tells whether reg_clk had not yet taken the answer.
  task automatic cut_taken_read(input int cycles_after, input string rate_name, output bit in_window);
    logic [31:0] value_before;
    logic [31:0] value;
    value_before = 32'd4000 + 32'(cycles_after);
    register_write(HEADER_THRESHOLD_ADDRESS, value_before);
    expect_register(HEADER_THRESHOLD_ADDRESS, value_before, "HEADER_THRESHOLD before a cut read");

    // Read ID last, so that a stale answer to the cut read cannot pass as the right one
    expect_register(ID_ADDRESS, BLOCK_ID, "ID ahead of a cut read");
    raise_request(1'b0, HEADER_THRESHOLD_ADDRESS, 32'h0);
    wait_core_side(1'b1);
    repeat (cycles_after) @(posedge dut.core_clk);
    #0.1;
    in_window = dut.u_reg_bridge.host_ack === 1'b0;
    core_reset_pulse();
    finish_access(value);
    expect_value(value, value_before, $sformatf("read cut by rst_n %0d core cycles after the core took it", cycles_after));
    expect_register(HEADER_THRESHOLD_ADDRESS, HEADER_THRESHOLD_RESET, "HEADER_THRESHOLD after rst_n");
    if (in_window) begin
      $display("[cut_read] rate %s: cut %0d core cycles after the access returned %0d, the value before the reset",
               rate_name, cycles_after, value);
    end
  endtask

  // sweep the cut across the access until reg_clk has taken the answer first
  task automatic sweep(input string rate_name);
    bit in_window;
    int points;
    cut_waiting_read(rate_name);
    points = 0;
    for (int cycles_after = 0; cycles_after < MAX_CUT_CYCLES; cycles_after++) begin
      cut_taken_read(cycles_after, rate_name, in_window);
      if (!in_window) break;
      points++;
    end
    if (points < MIN_CUT_POINTS) fail($sformatf("only %0d cut points before reg_clk took the answer", points));
    $display("[cut_read] rate %s: %0d cut points between the core taking the read and reg_clk taking the answer",
             rate_name, points);
  endtask

  // Shift and capture in scan mode, then leave it through both resets
  task automatic scan_segment();
    streaming = 1'b0;
    @(negedge reg_clk);
    scan_mode = 1'b1;
    for (int cycle = 0; cycle < 40; cycle++) begin
      scan_en = cycle % 10 != 9;
      scan_in = 16'($urandom);
      s_axis_tvalid = $urandom_range(1);
      s_axis_tdata = {$urandom, $urandom};
      #5.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
    scan_en = 1'b0;
    scan_mode = 1'b0;
    #20.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    expect_register(ID_ADDRESS, BLOCK_ID, "ID after scan and both resets");
    expect_register(RATE_ADDRESS, 32'h0, "RATE after scan and both resets");
    $display("[cut_read] 40 scan clock cycles shifted and captured, left through both resets");
  endtask

  // main
  initial begin
    $display("[cut_read] clock A %0.3f ns", period_a);

    // Assert both resets after time 0, since the asynchronous resets act on an edge
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    expect_register(ID_ADDRESS, BLOCK_ID, "ID after power-on");
    expect_register(HEADER_THRESHOLD_ADDRESS, HEADER_THRESHOLD_RESET, "HEADER_THRESHOLD after power-on");

    // fill the superframe buffer so that output words leave during the cuts
    streaming = 1'b1;
    repeat (WARM_UP_CYCLES) @(posedge dut.core_clk);
    if (output_words == 0) fail("no output word before the first cut");
    $display("[cut_read] %0d output words before the first cut", output_words);

    sweep("A");

    // move to rate B and sweep again
    register_write(RATE_ADDRESS, 32'h1);
    repeat (20) @(negedge reg_clk);
    expect_register(RATE_ADDRESS, 32'h1, "RATE after the change to B");
    sweep("B");

    scan_segment();

    $display("[cut_read] %0d checks passed, %0d output words seen", checks, output_words);
    $display("CUT READ PASS");
    $finish;
  end

endmodule
