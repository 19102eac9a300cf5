// Four-state reset testbench

`timescale 1ns/1ps

module reset_tb;

  localparam int ACK_TIMEOUT = 100;
  localparam int SETTLE_CYCLES = 8;
  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] RATE_ADDRESS = 10'h002;
  localparam logic [31:0] BLOCK_ID = 32'h5AC1_F1D0;

  // ports, with the resets unknown until they are first asserted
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

  // clocks
  bit rate_b = 1'b0;

  initial begin
    #0.3;
    forever #0.625 clk_a = ~clk_a;
  end

  initial begin
    #0.55;
    forever #0.8 clk_b = ~clk_b;
  end

  initial begin
    #2.1;
    forever #5.0 reg_clk = ~reg_clk;
  end

  initial begin
    #4.4;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("[reset] pass  %s", what);
    end else begin
      failed++;
      $display("[reset] FAIL  %s", what);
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
      $error("four-state reset simulation failed");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #100us;
    $display("[reset] run still going after 100 us");
    failed++;
    finish_run();
  end

  // offer random words on every cycle of the selected clock, reset or not
  task automatic drive_word();
    s_axis_tvalid = ($urandom_range(15) != 0);
    s_axis_tdata = {$urandom, $urandom};
  endtask

  always @(negedge clk_a) if (!rate_b) drive_word();
  always @(negedge clk_b) if (rate_b) drive_word();

  // stream outputs, sampled half a cycle after the selected clock's edge
  bit  watch_stream = 1'b0;
  bit  watch_valid_low = 1'b0;
  int  stream_samples = 0;
  int  stream_unknown = 0;
  int  valid_samples = 0;
  int  valid_not_low = 0;

  task automatic sample_stream();
    if (watch_stream) begin
      stream_samples++;
      if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
        stream_unknown++;
        if (stream_unknown <= 3) begin
          $display("[reset] at %0.3f ns m_axis_tvalid %b, m_axis_tlast %b, m_axis_tuser %b", $realtime,
                   m_axis_tvalid, m_axis_tlast, m_axis_tuser);
        end
      end
      if (m_axis_tvalid === 1'b1) valid_samples++;
    end
    if (watch_valid_low && m_axis_tvalid !== 1'b0) begin
      valid_not_low++;
      if (valid_not_low <= 3) begin
        $display("[reset] at %0.3f ns m_axis_tvalid is %b in reset", $realtime, m_axis_tvalid);
      end
    end
  endtask

  always @(posedge clk_a) if (!rate_b) #0.3 sample_stream();
  always @(posedge clk_b) if (rate_b) #0.4 sample_stream();

  // register port outputs, sampled at the falling edge of reg_clk
  bit  watch_port = 1'b0;
  bit  watch_ack_low = 1'b0;
  int  port_samples = 0;
  int  port_unknown = 0;
  int  rdata_not_zero = 0;
  int  ack_not_low = 0;

  always @(negedge reg_clk) begin
    if (watch_port) begin
      port_samples++;
      if ($isunknown(reg_ack) || (reg_ack !== 1'b1 && $isunknown(reg_rdata))) begin
        port_unknown++;
        if (port_unknown <= 3) begin
          $display("[reset] at %0.3f ns reg_ack %b, reg_rdata %h", $realtime, reg_ack, reg_rdata);
        end
      end else if (reg_ack === 1'b0 && reg_rdata !== 32'h0) begin
        rdata_not_zero++;
      end
    end
    if (watch_ack_low && (reg_ack !== 1'b0 || reg_rdata !== 32'h0)) begin
      ack_not_low++;
      if (ack_not_low <= 3) begin
        $display("[reset] at %0.3f ns reg_ack %b, reg_rdata %h in reset", $realtime, reg_ack, reg_rdata);
      end
    end
  end

  // start and close a window of sampled checks
  task automatic open_windows();
    stream_samples = 0;
    stream_unknown = 0;
    valid_samples = 0;
    port_samples = 0;
    port_unknown = 0;
    rdata_not_zero = 0;
  endtask

  task automatic close_windows(input string what);
    check(stream_samples > 0 && stream_unknown == 0,
          $sformatf("%s: m_axis_tvalid, m_axis_tlast, m_axis_tuser known in %0d samples (%0d with tvalid)",
                    what, stream_samples, valid_samples));
    check(port_samples > 0 && port_unknown == 0 && rdata_not_zero == 0,
          $sformatf("%s: reg_ack known and reg_rdata 0 while ack is low, %0d samples", what, port_samples));
  endtask

  // register access, four-phase on reg_clk
  task automatic register_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $display("[reset] no reg_ack for address %03x", address);
        failed++;
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $display("[reset] reg_ack stuck high for address %03x", address);
        failed++;
        finish_run();
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic read_id(input string what);
    logic [31:0] value;
    register_access(1'b0, ID_ADDRESS, 32'h0, value);
    check(value === BLOCK_ID, $sformatf("%s: ID reads %h", what, value));
  endtask

  task automatic rate_clock_edges(input int count);
    if (rate_b) repeat (count) @(posedge clk_b);
    else repeat (count) @(posedge clk_a);
  endtask

  // Only m_axis_tvalid is checked while both resets are low, because the core
  // clock stops then and the other stream outputs wait for its first edges.
  task automatic apply_reset(input bit core, input bit port, input int length_ns, input string what);
    $display("[reset] %s: assert at %0.1f ns, rate %s", what, $realtime, rate_b ? "B" : "A");
    if (core) rst_n = 1'b0;
    if (port) reg_rst_n = 1'b0;
    watch_stream = 1'b0;
    watch_port = 1'b0;

    // check in reset from the second clock edge on
    open_windows();
    fork
      if (core) begin
        rate_clock_edges(2);
        watch_valid_low = 1'b1;
        watch_stream = !port;
      end else begin
        watch_stream = 1'b1;
      end
      if (port) begin
        repeat (2) @(posedge reg_clk);
        watch_ack_low = 1'b1;
      end else begin
        watch_port = 1'b1;
      end
    join
    #(length_ns);
    if (core) begin
      check(valid_not_low == 0, $sformatf("%s: m_axis_tvalid 0 in reset", what));
      valid_not_low = 0;
      watch_valid_low = 1'b0;
    end
    if (port) begin
      check(ack_not_low == 0, $sformatf("%s: reg_ack and reg_rdata 0 in reset", what));
      ack_not_low = 0;
      watch_ack_low = 1'b0;
    end
    if (watch_stream) begin
      check(stream_samples > 0 && stream_unknown == 0,
            $sformatf("%s: stream outputs known in reset, %0d samples", what, stream_samples));
    end
    if (watch_port) begin
      check(port_samples > 0 && port_unknown == 0 && rdata_not_zero == 0,
            $sformatf("%s: register port outputs known in reset, %0d samples", what, port_samples));
    end

    // drop a request cut by reg_rst_n and follow the rate back to A after both resets
    if (port) reg_req = 1'b0;
    if (core && port) rate_b = 1'b0;

    // After both resets the stream checks wait for the clock mux and the core
    // reset synchronizer to let the core clock run.
    @(negedge reg_clk);
    if (core) rst_n = 1'b1;
    if (port) reg_rst_n = 1'b1;
    open_windows();
    watch_port = 1'b1;
    if (core && port) begin
      watch_stream = 1'b0;
      $display("[reset] %s: release at %0.1f ns, stream checks from %0d rate clock cycles later", what,
               $realtime, SETTLE_CYCLES);
    end else begin
      watch_stream = 1'b1;
      $display("[reset] %s: release at %0.1f ns, checks go on", what, $realtime);
    end
    fork
      read_id({what, ", access from the first cycle after release"});
      if (core && port) begin
        rate_clock_edges(SETTLE_CYCLES);
        watch_stream = 1'b1;
      end
    join
  endtask

  // stream after a reset until the output runs, then read the port
  task automatic run_after(input int words, input string what);
    int seen;
    seen = 0;
    while (seen < words) begin
      rate_clock_edges(1);
      if (s_axis_tvalid === 1'b1) seen++;
    end
    read_id(what);
    close_windows(what);
  endtask

  // run
  initial begin
    logic [31:0] value;

    // power-up, with the resets unknown until 1 ns
    #1;
    apply_reset(1'b1, 1'b1, 80, "both resets at power-up");
    run_after(2200, "after power-up");

    // each reset alone in mid-traffic, at rate A
    apply_reset(1'b1, 1'b0, 40, "rst_n alone");
    run_after(2200, "after rst_n alone");
    apply_reset(1'b0, 1'b1, 60, "reg_rst_n alone");
    run_after(300, "after reg_rst_n alone");

    // cut a register access with reg_rst_n
    fork
      begin
        reg_we = 1'b0;
        reg_addr = ID_ADDRESS;
        reg_req = 1'b1;
      end
      begin
        repeat (2) @(posedge reg_clk);
      end
    join
    apply_reset(1'b0, 1'b1, 60, "reg_rst_n in a handshake");
    run_after(300, "after reg_rst_n in a handshake");

    // repeat at rate B
    register_access(1'b1, RATE_ADDRESS, 32'h1, value);
    #300;
    rate_b = 1'b1;
    $display("[reset] rate B from %0.1f ns", $realtime);
    apply_reset(1'b1, 1'b0, 40, "rst_n alone at rate B");
    run_after(2200, "after rst_n alone at rate B");
    apply_reset(1'b0, 1'b1, 60, "reg_rst_n alone at rate B");
    run_after(300, "after reg_rst_n alone at rate B");

    // return to rate A with both resets
    apply_reset(1'b1, 1'b1, 80, "both resets at rate B");
    register_access(1'b0, RATE_ADDRESS, 32'h0, value);
    check(value === 32'h0, $sformatf("both resets at rate B: RATE reads %h", value));
    run_after(2200, "after both resets at rate B");
    finish_run();
  end

endmodule
