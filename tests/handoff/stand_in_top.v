// Stand-in top for the hand-off views

module stand_in_top (
  input         clk_a,
  input         clk_b,
  input         rst_n,
  input  [63:0] s_axis_tdata,
  input         s_axis_tvalid,
  output [63:0] m_axis_tdata,
  output        m_axis_tvalid,
  output        m_axis_tlast,
  output [7:0]  m_axis_tuser,
  input         reg_clk,
  input         reg_rst_n,
  input         reg_req,
  input         reg_we,
  input  [9:0]  reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  input         scan_clk,
  input         scan_mode,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  sacile_fid u_block (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
