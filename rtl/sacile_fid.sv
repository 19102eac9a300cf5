// Sacile-FID top level

module sacile_fid
  import fid_pkg::*;
(
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int P = HYPOTHESES;

  logic core_clk;
  logic reg_tree_clk;
  logic power_on_reset_n;
  logic core_reset_n;
  logic reg_reset_n;
  logic reg_power_on_reset_n;
  logic reg_core_reset_n;
  logic rate_select;
  logic enable_a;
  logic enable_b;

  // chains are stitched after placement
  assign scan_out = '0;

  // power-on reset: both resets low together
  assign power_on_reset_n = rst_n | reg_rst_n;

  // clocks
  fid_clock_mux u_clock_mux (
    .clk_a            (clk_a),
    .clk_b            (clk_b),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .rate_select      (rate_select),
    .power_on_reset_n (power_on_reset_n),
    .core_clk         (core_clk),
    .enable_a         (enable_a),
    .enable_b         (enable_b)
  );

  fid_clock_select u_reg_clock_select (
    .functional_clk (reg_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (reg_tree_clk)
  );

  // resets
  fid_reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .async_reset_n (rst_n),
    .scan_mode     (scan_mode),
    .reset_n       (core_reset_n)
  );

  fid_reset_sync u_reg_reset_sync (
    .clk           (reg_tree_clk),
    .async_reset_n (reg_rst_n),
    .scan_mode     (scan_mode),
    .reset_n       (reg_reset_n)
  );

  fid_reset_sync u_reg_power_on_sync (
    .clk           (reg_tree_clk),
    .async_reset_n (power_on_reset_n),
    .scan_mode     (scan_mode),
    .reset_n       (reg_power_on_reset_n)
  );

  // the core reset as the register port sees it
  fid_reset_sync u_reg_core_reset_sync (
    .clk           (reg_tree_clk),
    .async_reset_n (rst_n),
    .scan_mode     (scan_mode),
    .reset_n       (reg_core_reset_n)
  );

  // register port and bridge
  logic        host_req;
  logic        host_we;
  logic [9:0]  host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;

  fid_reg_port u_reg_port (
    .clk              (reg_tree_clk),
    .reset_n          (reg_reset_n),
    .power_on_reset_n (reg_power_on_reset_n),
    .core_reset_n     (reg_core_reset_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .rate_select      (rate_select),
    .host_req         (host_req),
    .host_we          (host_we),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_ack         (host_ack),
    .host_rdata       (host_rdata)
  );

  logic        bus_access;
  logic        bus_write;
  logic [9:0]  bus_address;
  logic [31:0] bus_write_data;
  logic [31:0] bus_read_data;

  fid_reg_bridge u_reg_bridge (
    .reg_clk        (reg_tree_clk),
    .reg_reset_n    (reg_reset_n),
    .host_req       (host_req),
    .host_we        (host_we),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .bus_access     (bus_access),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_read_data  (bus_read_data)
  );

  // core register file
  logic                        enable;
  logic                        restart;
  logic                        rate_change;
  logic [MAGNITUDE_WIDTH-1:0]  peak_threshold;
  logic [BIN_WIDTH-1:0]        header_threshold;
  logic [3:0]                  kp;
  logic [3:0]                  ki;
  logic [PATTERNS*64-1:0]      pattern_file;
  logic                        comb_lock;
  logic                        committed;
  logic [FORMAT_WIDTH-1:0]     committed_format;
  logic [3:0]                  locked_pattern;
  logic [1:0]                  locked_offset;
  logic [SLOT_WIDTH-1:0]       locked_slot;
  logic [2:0]                  dwell;
  logic                        tag_push;
  logic                        lock_lost;

  // monitored by the register file
  logic [PHASE_WIDTH-1:0]      locked_phase;
  logic [FREQUENCY_WIDTH-1:0]  locked_frequency;
  logic                        header_done;
  logic                        header_pass;
  logic [FORMAT_WIDTH-1:0]     header_format;
  logic [BIN_WIDTH-1:0]        header_metric;
  logic [CORR_WIDTH-1:0]       locked_corr_i;
  logic [CORR_WIDTH-1:0]       locked_corr_q;
  logic                        candidate;

  fid_registers u_registers (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .bus_access       (bus_access),
    .bus_write        (bus_write),
    .bus_address      (bus_address),
    .bus_write_data   (bus_write_data),
    .bus_read_data    (bus_read_data),
    .mux_enable_a     (enable_a),
    .mux_enable_b     (enable_b),
    .comb_lock        (comb_lock),
    .committed        (committed),
    .committed_format (committed_format),
    .locked_pattern   (locked_pattern),
    .locked_offset    (locked_offset),
    .dwell            (dwell),
    .tag_push         (tag_push),
    .lock_lost        (lock_lost),
    .candidate        (candidate),
    .pilot_corr_i     (locked_corr_i),
    .pilot_corr_q     (locked_corr_q),
    .header_done      (header_done),
    .header_pass      (header_pass),
    .header_format    (header_format),
    .header_metric    (header_metric),
    .carrier_phase    (locked_phase),
    .carrier_frequency (locked_frequency),
    .enable           (enable),
    .restart          (restart),
    .rate_change      (rate_change),
    .peak_threshold   (peak_threshold),
    .header_threshold (header_threshold),
    .kp               (kp),
    .ki               (ki),
    .pattern_file     (pattern_file)
  );

  // input stage
  logic [63:0]                 word_data;
  logic                        word_valid;
  logic [WORD_INDEX_WIDTH-1:0] word_index;

  fid_input u_input (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .word_data     (word_data),
    .word_valid    (word_valid),
    .word_index    (word_index)
  );

  // pilot correlator
  logic [P*64-1:0]             slot_pattern;
  logic [P-1:0]                slot_active;
  logic                        result_valid;
  logic [WORD_INDEX_WIDTH-1:0] result_index;
  logic [P-1:0]                peak_hit;
  logic [P*2-1:0]              peak_offset;
  logic [P*CORR_WIDTH-1:0]     peak_corr_i;
  logic [P*CORR_WIDTH-1:0]     peak_corr_q;
  logic [P*FIRST_SIGNS-1:0]    peak_signs;

  fid_correlator u_correlator (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .word_data      (word_data),
    .word_valid     (word_valid),
    .word_index     (word_index),
    .slot_pattern   (slot_pattern),
    .slot_active    (slot_active),
    .peak_threshold (peak_threshold),
    .result_valid   (result_valid),
    .result_index   (result_index),
    .peak_hit       (peak_hit),
    .peak_offset    (peak_offset),
    .peak_corr_i    (peak_corr_i),
    .peak_corr_q    (peak_corr_q),
    .peak_signs     (peak_signs)
  );

  // acquisition control
  logic [P-1:0]                slot_clear;
  logic [P-1:0]                measure;
  logic [WORD_INDEX_WIDTH-1:0] candidate_index;
  logic [1:0]                  candidate_offset;
  logic                        header_window;

  fid_acquisition u_acquisition (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .restart          (restart | rate_change),
    .pattern_file     (pattern_file),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .result_valid     (result_valid),
    .result_index     (result_index),
    .peak_hit         (peak_hit),
    .peak_offset      (peak_offset),
    .slot_pattern     (slot_pattern),
    .slot_active      (slot_active),
    .slot_clear       (slot_clear),
    .measure          (measure),
    .comb_lock        (comb_lock),
    .locked_slot      (locked_slot),
    .locked_pattern   (locked_pattern),
    .locked_offset    (locked_offset),
    .dwell            (dwell),
    .candidate        (candidate),
    .candidate_index  (candidate_index),
    .candidate_offset (candidate_offset),
    .header_window    (header_window),
    .lock_lost        (lock_lost)
  );

  // phase trackers, one per slot
  logic [P*PHASE_WIDTH-1:0]     slot_phase;
  logic [P*FREQUENCY_WIDTH-1:0] slot_frequency;
  logic [P-1:0]                 slot_updated;

  for (genvar p = 0; p < P; p++) begin : g_tracker
    fid_phase_tracker u_phase_tracker (
      .clk           (core_clk),
      .reset_n       (core_reset_n),
      .scan_en       (scan_en),
      .active        (slot_active[p]),
      .clear         (slot_clear[p]),
      .word_valid    (word_valid),
      .word_index    (word_index),
      .measure       (measure[p]),
      .measure_index (result_index),
      .corr_i        (peak_corr_i[p*CORR_WIDTH +: CORR_WIDTH]),
      .corr_q        (peak_corr_q[p*CORR_WIDTH +: CORR_WIDTH]),
      .corr_signs    (peak_signs[p*FIRST_SIGNS +: FIRST_SIGNS]),
      .kp            (kp),
      .ki            (ki),
      .phase         (slot_phase[p*PHASE_WIDTH +: PHASE_WIDTH]),
      .frequency     (slot_frequency[p*FREQUENCY_WIDTH +: FREQUENCY_WIDTH]),
      .updated       (slot_updated[p])
    );
  end

  // header decoder on the locked slot's loop
  logic [WORD_INDEX_WIDTH-1:0] header_start_index;
  logic [1:0]                  header_start_lane;

  logic                        locked_updated;

  // select the locked slot's loop and correlation
  always_comb begin
    locked_phase = slot_phase[PHASE_WIDTH-1:0];
    locked_frequency = slot_frequency[FREQUENCY_WIDTH-1:0];
    locked_updated = slot_updated[0];
    locked_corr_i = peak_corr_i[CORR_WIDTH-1:0];
    locked_corr_q = peak_corr_q[CORR_WIDTH-1:0];
    for (int p = 1; p < P; p++) begin
      if (locked_slot == SLOT_WIDTH'(p)) begin
        locked_phase = slot_phase[p*PHASE_WIDTH +: PHASE_WIDTH];
        locked_frequency = slot_frequency[p*FREQUENCY_WIDTH +: FREQUENCY_WIDTH];
        locked_updated = slot_updated[p];
        locked_corr_i = peak_corr_i[p*CORR_WIDTH +: CORR_WIDTH];
        locked_corr_q = peak_corr_q[p*CORR_WIDTH +: CORR_WIDTH];
      end
    end
  end

  fid_header_decoder u_header_decoder (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .word_data          (word_data),
    .word_valid         (word_valid),
    .word_index         (word_index),
    .header_window      (header_window),
    .candidate          (candidate),
    .candidate_index    (candidate_index),
    .candidate_offset   (candidate_offset),
    .phase              (locked_phase),
    .frequency          (locked_frequency),
    .phase_updated      (locked_updated),
    .header_threshold   (header_threshold),
    .header_done        (header_done),
    .header_pass        (header_pass),
    .header_format      (header_format),
    .header_metric      (header_metric),
    .header_start_index (header_start_index),
    .header_start_lane  (header_start_lane)
  );

  // framing and format agreement
  logic [WORD_INDEX_WIDTH-1:0] tag_start_index;
  logic [1:0]                  tag_start_lane;
  logic [FORMAT_WIDTH-1:0]     tag_format;

  fid_framing u_framing (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .comb_lock          (comb_lock),
    .word_valid         (word_valid),
    .word_index         (word_index),
    .header_done        (header_done),
    .header_pass        (header_pass),
    .header_format      (header_format),
    .header_start_index (header_start_index),
    .header_start_lane  (header_start_lane),
    .tag_push           (tag_push),
    .tag_start_index    (tag_start_index),
    .tag_start_lane     (tag_start_lane),
    .tag_format         (tag_format),
    .committed          (committed),
    .committed_format   (committed_format)
  );

  // superframe buffer and output
  fid_frame_buffer u_frame_buffer (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .word_data       (word_data),
    .word_valid      (word_valid),
    .word_index      (word_index),
    .queue_clear     (rate_change),
    .tag_push        (tag_push),
    .tag_start_index (tag_start_index),
    .tag_start_lane  (tag_start_lane),
    .tag_format      (tag_format),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser)
  );

endmodule
