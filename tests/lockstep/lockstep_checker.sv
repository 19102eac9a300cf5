// Lockstep checker against release 1.3

`timescale 1ns/1ps

module lockstep_checker (
  input logic        clk_a,
  input logic        clk_b,
  input logic        rst_n,
  input logic [63:0] s_axis_tdata,
  input logic        s_axis_tvalid,
  input logic [63:0] m_axis_tdata,
  input logic        m_axis_tvalid,
  input logic        m_axis_tlast,
  input logic [7:0]  m_axis_tuser,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        reg_req,
  input logic        reg_we,
  input logic [9:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic        scan_clk,
  input logic        scan_mode,
  input logic        scan_en,
  input logic [15:0] scan_in,
  input logic [15:0] scan_out,
  input logic        core_clk,
  input logic [31:0] bus_read_data
);

  logic [63:0] reference_tdata;
  logic        reference_tvalid;
  logic        reference_tlast;
  logic [7:0]  reference_tuser;
  logic        reference_ack;
  logic [31:0] reference_rdata;
  logic [15:0] reference_scan_out;

  // Drive the reference from the design's own input ports
  ref_sacile_fid u_reference (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .m_axis_tdata  (reference_tdata),
    .m_axis_tvalid (reference_tvalid),
    .m_axis_tlast  (reference_tlast),
    .m_axis_tuser  (reference_tuser),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reference_ack),
    .reg_rdata     (reference_rdata),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  wire        reference_core_clk = u_reference.core_clk;
  wire [31:0] reference_read_data = u_reference.bus_read_data;

  // A core register access that rst_n cuts is acknowledged only after the reset,
  // where release 1.3 can acknowledge it while rst_n is still low. So from the rise
  // of reg_req until the design raises reg_ack (or reg_req falls), once rst_n has
  // been low, reg_ack may be 0 and reg_rdata 0 where release 1.3 gives 1 and its
  // data. RATE is answered in the register domain and is compared strictly.
  localparam logic [9:0] RATE_ADDRESS = 10'h002;

  // follow each access and the core reset
  bit access_open = 1'b0;
  bit access_cut = 1'b0;
  bit access_held = 1'b0;

  always @(posedge reg_req) begin
    access_open = 1'b1;
    access_cut = rst_n !== 1'b1;
    access_held = 1'b0;
  end

  always @(negedge rst_n) begin
    if (access_open) access_cut = 1'b1;
  end

  always @(posedge reg_ack or negedge reg_req) begin
    access_open = 1'b0;
    access_cut = 1'b0;
  end

  // comparisons made, by the clock whose edge took them
  longint checks_clk_a = 0;
  longint checks_clk_b = 0;
  longint checks_core = 0;
  longint checks_reg = 0;
  longint checks_scan = 0;
  longint checks_read_data = 0;
  longint held_acks = 0;
  longint held_accesses = 0;
  bit     stopped = 1'b0;

  initial $display("[lockstep] %m compares sacile_fid with release 1.3 on every clock edge");

  function automatic void mismatch(string name, string current, string reference, string clock_name);
    stopped = 1'b1;
    $display("LOCKSTEP FAIL at %0.3f ns on %s: %s is %s, release 1.3 gives %s",
             $realtime, clock_name, name, current, reference);
    $fatal(1, "lockstep stopped at the first mismatch");
  endfunction

  // Compare every output port, four-state
  // The values are taken in the active region of the edge, before any flop behind
  // it updates, so each edge compares the values that settled after the last one.
  function automatic void compare_ports(string clock_name);
    bit held;
    held = access_open && access_cut && reg_addr != RATE_ADDRESS && reg_ack === 1'b0 && reference_ack === 1'b1;
    if (held) begin
      held_acks++;
      if (!access_held) held_accesses++;
      access_held = 1'b1;
    end

    if (m_axis_tdata !== reference_tdata) begin
      mismatch("m_axis_tdata", $sformatf("%h", m_axis_tdata), $sformatf("%h", reference_tdata), clock_name);
    end
    if (m_axis_tvalid !== reference_tvalid) begin
      mismatch("m_axis_tvalid", $sformatf("%b", m_axis_tvalid), $sformatf("%b", reference_tvalid), clock_name);
    end
    if (m_axis_tlast !== reference_tlast) begin
      mismatch("m_axis_tlast", $sformatf("%b", m_axis_tlast), $sformatf("%b", reference_tlast), clock_name);
    end
    if (m_axis_tuser !== reference_tuser) begin
      mismatch("m_axis_tuser", $sformatf("%h", m_axis_tuser), $sformatf("%h", reference_tuser), clock_name);
    end
    if (held && reg_rdata !== 32'h0) begin
      mismatch("reg_rdata", $sformatf("%h with reg_ack 0", reg_rdata), $sformatf("%h with reg_ack 1", reference_rdata),
               clock_name);
    end
    if (reg_ack !== reference_ack && !held) begin
      mismatch("reg_ack", $sformatf("%b", reg_ack), $sformatf("%b", reference_ack), clock_name);
    end
    if (reg_rdata !== reference_rdata && !held) begin
      mismatch("reg_rdata", $sformatf("%h", reg_rdata), $sformatf("%h", reference_rdata), clock_name);
    end
    if (scan_out !== reference_scan_out) begin
      mismatch("scan_out", $sformatf("%h", scan_out), $sformatf("%h", reference_scan_out), clock_name);
    end
  endfunction

  // compare on both edges of every clock
  always @(clk_a) begin
    compare_ports("clk_a");
    checks_clk_a++;
  end

  always @(clk_b) begin
    compare_ports("clk_b");
    checks_clk_b++;
  end

  always @(core_clk or reference_core_clk) begin
    compare_ports("the core clock");
    checks_core++;
  end

  always @(reg_clk) begin
    compare_ports("reg_clk");
    checks_reg++;
  end

  always @(scan_clk) begin
    compare_ports("scan_clk");
    checks_scan++;
  end

  // compare the core's read data register on every core cycle
  always @(posedge core_clk or posedge reference_core_clk) begin
    if (bus_read_data !== reference_read_data) begin
      mismatch("u_registers.bus_read_data", $sformatf("%h", bus_read_data), $sformatf("%h", reference_read_data),
               "the core clock");
    end
    checks_read_data++;
  end

  // Report the count, and fail a run that compared nothing
  final begin
    longint port_checks;
    port_checks = checks_clk_a + checks_clk_b + checks_core + checks_reg + checks_scan;
    if (!stopped) begin
      if (port_checks == 0 || checks_read_data == 0) begin
        $display("LOCKSTEP FAIL: %0d port and %0d read data comparisons", port_checks, checks_read_data);
      end else begin
        $display("LOCKSTEP PASS: %0d port comparisons (clk_a %0d, clk_b %0d, core clock %0d, reg_clk %0d, scan_clk %0d), %0d of the read data register, until %0.3f ns; %0d with reg_ack held through rst_n in %0d accesses",
                 port_checks, checks_clk_a, checks_clk_b, checks_core, checks_reg, checks_scan, checks_read_data,
                 $realtime, held_acks, held_accesses);
      end
    end
  end

endmodule

bind sacile_fid lockstep_checker u_lockstep (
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
  .scan_out      (scan_out),
  .core_clk      (core_clk),
  .bus_read_data (bus_read_data)
);
