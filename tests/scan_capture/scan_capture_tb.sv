// Scan capture bench: the whole block with scan_mode high and scan_en low, so that
// both trees run from scan_clk (doc/interface.rst, Scan). It streams words through
// the superframe buffer and makes register accesses, and checks that
// - every output changes only on a rising edge of scan_clk: each output is sampled
//   a quarter period after the rise and a quarter period after the fall, and the two
//   samples must agree,
// - each untagged output word is the input word taken 1,869 valid words earlier,
// - register writes read back and the block identifier reads as specified.
// Its last line is BENCH PASS or BENCH FAIL.

`timescale 1ns/1ps

module scan_capture_tb;

  localparam int DELAY_WORDS = 1869;
  localparam int EXTRA_WORDS = 160;
  localparam int ACK_TIMEOUT = 64;
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_PEAK_THRESHOLD = 10'h004;
  localparam logic [9:0] ADDR_PATTERN = 10'h040;
  localparam logic [31:0] BLOCK_ID = 32'h5AC1_F1D0;

  real period_scan = 10.0;
  real period_a = 1.25;
  real period_b = 1.6;

  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tuser;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b1;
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

  int failures = 0;
  bit checks_on = 1'b0;

  task automatic fail(input string reason);
    failures++;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $finish;
  endtask

  // watchdog
  initial begin
    #100_000;
    fail("watchdog: run still going after 100 us");
  end

  // the functional clocks run but are not selected in scan mode
  initial begin
    void'($value$plusargs("period_ns=%f", period_a));
    forever #(period_a / 2.0) clk_a = ~clk_a;
  end
  initial forever #(period_b / 2.0) clk_b = ~clk_b;
  initial forever #5.0 reg_clk = ~reg_clk;

  // scan_clk with its drive slot (an eighth after the rise) and the two samples
  event drive_slot;
  logic [106:0] after_rise;
  logic [106:0] after_fall;
  int changes_at_rise = 0;
  int samples = 0;

  function automatic logic [106:0] outputs();
    return {m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser, reg_ack, reg_rdata};
  endfunction

  initial begin
    #(period_scan / 2.0);
    forever begin
      scan_clk = 1'b1;
      #(period_scan / 8.0);
      -> drive_slot;
      #(period_scan / 8.0);
      if (checks_on && outputs() !== after_fall) changes_at_rise++;
      after_rise = outputs();
      #(period_scan / 4.0);
      scan_clk = 1'b0;
      #(period_scan / 4.0);
      after_fall = outputs();
      if (checks_on) begin
        samples++;
        if (after_fall !== after_rise) begin
          fail($sformatf("an output changed between a quarter period after the scan_clk rise and a quarter period after its fall: %h then %h",
                         after_rise, after_fall));
        end
      end
      #(period_scan / 4.0);
    end
  end

  // register accesses, driven in the drive slot
  task automatic register_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(drive_slot);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(drive_slot);
      waited++;
      if (waited > ACK_TIMEOUT) fail($sformatf("no reg_ack within %0d scan clocks (address %03x)", ACK_TIMEOUT, address));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(drive_slot);
      waited++;
      if (waited > ACK_TIMEOUT) fail($sformatf("reg_ack stuck high (address %03x)", address));
    end while (reg_ack !== 1'b0);
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    if (value !== expected) fail($sformatf("register %03x read %08x, expected %08x", address, value, expected));
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  // the input words, kept to check the output
  logic [63:0] sent [$];
  int received = 0;
  int compared = 0;
  bit stream_done = 1'b0;

  initial begin : stream
    logic [63:0] word;
    wait (checks_on);
    for (int n = 0; n < DELAY_WORDS + EXTRA_WORDS; n++) begin
      @(drive_slot);
      word = {$urandom(), $urandom()};
      // a gap now and then
      if (n % 97 == 50) begin
        s_axis_tvalid = 1'b0;
        @(drive_slot);
      end
      s_axis_tdata = word;
      s_axis_tvalid = 1'b1;
      sent.push_back(word);
    end
    @(drive_slot);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    repeat (8) @(drive_slot);
    stream_done = 1'b1;
  end

  // each output word against the input word 1,869 valid words earlier
  always @(posedge scan_clk) begin
    #(period_scan / 4.0);
    if (checks_on && m_axis_tvalid === 1'b1) begin
      if (received >= sent.size()) fail("an output word came before its input word");
      else if (m_axis_tuser === 8'h00) begin
        if (m_axis_tdata !== sent[received]) begin
          fail($sformatf("output word %0d is %h, input word %0d was %h", received, m_axis_tdata, received, sent[received]));
        end
        compared++;
      end
      received++;
    end
  end

  initial begin
    logic [31:0] value;
    // both resets low for a few scan clocks, released in the drive slot
    repeat (4) @(drive_slot);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(drive_slot);
    checks_on = 1'b1;

    expect_register(ADDR_ID, BLOCK_ID);
    write_register(ADDR_PEAK_THRESHOLD, 32'h0002_A5A5);
    expect_register(ADDR_PEAK_THRESHOLD, 32'h0002_A5A5);
    write_register(ADDR_PATTERN + 10'd3, 32'h5A5A_C3C3);
    expect_register(ADDR_PATTERN + 10'd3, 32'h5A5A_C3C3);

    wait (stream_done);
    if (received != DELAY_WORDS + EXTRA_WORDS - DELAY_WORDS) begin
      fail($sformatf("%0d output words for %0d input words, expected %0d", received, sent.size(),
                     sent.size() - DELAY_WORDS));
    end
    if (compared < EXTRA_WORDS / 2) fail($sformatf("only %0d untagged output words compared", compared));
    if (changes_at_rise < 100) fail($sformatf("only %0d output changes at scan_clk rises", changes_at_rise));
    $display("scan capture: %0d samples, %0d output changes at rises, none at falls; %0d output words compared",
             samples, changes_at_rise, compared);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
