// Core register file

module fid_registers
  import fid_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       bus_access,
  input  logic                       bus_write,
  input  logic [9:0]                 bus_address,
  input  logic [31:0]                bus_write_data,
  output logic [31:0]                bus_read_data,
  input  logic                       mux_enable_a,
  input  logic                       mux_enable_b,
  input  logic                       comb_lock,
  input  logic                       committed,
  input  logic [FORMAT_WIDTH-1:0]    committed_format,
  input  logic [3:0]                 locked_pattern,
  input  logic [1:0]                 locked_offset,
  input  logic [2:0]                 dwell,
  input  logic                       tag_push,
  input  logic                       lock_lost,
  input  logic                       candidate,
  input  logic [CORR_WIDTH-1:0]      pilot_corr_i,
  input  logic [CORR_WIDTH-1:0]      pilot_corr_q,
  input  logic                       header_done,
  input  logic                       header_pass,
  input  logic [FORMAT_WIDTH-1:0]    header_format,
  input  logic [BIN_WIDTH-1:0]       header_metric,
  input  logic [PHASE_WIDTH-1:0]     carrier_phase,
  input  logic [FREQUENCY_WIDTH-1:0] carrier_frequency,
  output logic                       enable,
  output logic                       restart,
  output logic                       rate_change,
  output logic [MAGNITUDE_WIDTH-1:0] peak_threshold,
  output logic [BIN_WIDTH-1:0]       header_threshold,
  output logic [3:0]                 kp,
  output logic [3:0]                 ki,
  output logic [PATTERNS*64-1:0]     pattern_file
);

  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] CONTROL_ADDRESS = 10'h001;
  localparam logic [9:0] STATUS_ADDRESS = 10'h003;
  localparam logic [9:0] PEAK_THRESHOLD_ADDRESS = 10'h004;
  localparam logic [9:0] HEADER_THRESHOLD_ADDRESS = 10'h005;
  localparam logic [9:0] LOOP_GAINS_ADDRESS = 10'h006;
  localparam logic [9:0] SUPERFRAMES_ADDRESS = 10'h007;
  localparam logic [9:0] LOCK_LOSSES_ADDRESS = 10'h008;
  localparam logic [9:0] PILOT_ADDRESS = 10'h009;
  localparam logic [9:0] HEADER_ADDRESS = 10'h00A;
  localparam logic [9:0] PHASE_ADDRESS = 10'h00B;
  localparam logic [9:0] FREQUENCY_ADDRESS = 10'h00C;
  localparam logic [4:0] PATTERN_BLOCK = 5'b00010;

  logic        write;
  logic        control_write;
  logic        settings_write;
  logic        settings_clk_enable;
  logic        settings_clk;
  logic        pattern_block_write;
  logic [15:0] superframes;
  logic [15:0] lock_losses;
  logic [CORR_WIDTH-1:0]   pilot_i;
  logic [CORR_WIDTH-1:0]   pilot_q;
  logic                    last_header_pass;
  logic [FORMAT_WIDTH-1:0] last_header_format;
  logic [BIN_WIDTH-1:0]    last_header_metric;
  logic [31:0] status;
  logic [31:0] pattern_word;
  logic [31:0] read_value;
  logic        core_rate;
  logic        rate_previous;
  logic [1:0]  rate_settle;

  assign write = bus_access && bus_write;
  assign control_write = write && (bus_address == CONTROL_ADDRESS);
  assign settings_write = write && (bus_address == PEAK_THRESHOLD_ADDRESS
                                    || bus_address == HEADER_THRESHOLD_ADDRESS
                                    || bus_address == LOOP_GAINS_ADDRESS);
  assign pattern_block_write = write && (bus_address[9:5] == PATTERN_BLOCK);

  // control register and restart pulse
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      restart <= 1'b0;
    end else begin
      if (control_write) begin
        enable <= bus_write_data[0];
      end
      restart <= control_write && bus_write_data[1];
    end
  end

  // Clock the settings on a write, and during reset so that they clear.
  assign settings_clk_enable = settings_write || !reset_n;

  fid_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (settings_clk_enable),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!reset_n) begin
      peak_threshold <= PEAK_THRESHOLD_RESET;
      header_threshold <= HEADER_THRESHOLD_RESET;
      kp <= KP_RESET;
      ki <= KI_RESET;
    end else begin
      if (bus_address == PEAK_THRESHOLD_ADDRESS) begin
        peak_threshold <= bus_write_data[MAGNITUDE_WIDTH-1:0];
      end
      if (bus_address == HEADER_THRESHOLD_ADDRESS) begin
        header_threshold <= bus_write_data[BIN_WIDTH-1:0];
      end
      if (bus_address == LOOP_GAINS_ADDRESS) begin
        kp <= bus_write_data[3:0];
        ki <= bus_write_data[11:8];
      end
    end
  end

  // pattern file, one gated word per register
  for (genvar word = 0; word < PATTERNS * 2; word++) begin : g_pattern
    logic        word_clk_enable;
    logic        word_clk;
    logic [31:0] pattern_register;

    assign word_clk_enable = (pattern_block_write && bus_address[4:0] == word) || !reset_n;

    fid_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_clk_enable),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!reset_n) begin
        pattern_register <= '0;
      end else begin
        pattern_register <= bus_write_data;
      end
    end

    assign pattern_file[word*32 +: 32] = pattern_register;
  end

  // count tagged superframes and lock losses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      superframes <= '0;
      lock_losses <= '0;
    end else begin
      if (tag_push) begin
        superframes <= superframes + 16'd1;
      end
      if (lock_lost) begin
        lock_losses <= lock_losses + 16'd1;
      end
    end
  end

  // keep the last pilot correlation and header result
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pilot_i <= '0;
      pilot_q <= '0;
      last_header_pass <= 1'b0;
      last_header_format <= '0;
      last_header_metric <= '0;
    end else begin
      if (candidate) begin
        pilot_i <= pilot_corr_i;
        pilot_q <= pilot_corr_q;
      end
      if (header_done) begin
        last_header_pass <= header_pass;
        last_header_format <= header_format;
        last_header_metric <= header_metric;
      end
    end
  end

  // read in the cycle of the access and hold
  assign status = {13'd0, dwell, 1'b0, locked_offset, locked_pattern,
                   committed_format, committed, comb_lock};
  assign pattern_word = pattern_file[bus_address[4:0]*32 +: 32];

  always_comb begin
    read_value = '0;
    if (bus_address[9:5] == PATTERN_BLOCK) begin
      read_value = pattern_word;
    end else begin
      case (bus_address)
        ID_ADDRESS:               read_value = BLOCK_ID;
        CONTROL_ADDRESS:          read_value = {31'd0, enable};
        STATUS_ADDRESS:           read_value = status;
        PEAK_THRESHOLD_ADDRESS:   read_value = {{(32 - MAGNITUDE_WIDTH){1'b0}}, peak_threshold};
        HEADER_THRESHOLD_ADDRESS: read_value = {{(32 - BIN_WIDTH){1'b0}}, header_threshold};
        LOOP_GAINS_ADDRESS:       read_value = {20'd0, ki, 4'd0, kp};
        SUPERFRAMES_ADDRESS:      read_value = {16'd0, superframes};
        LOCK_LOSSES_ADDRESS:      read_value = {16'd0, lock_losses};
        PILOT_ADDRESS:            read_value = {{(16 - CORR_WIDTH){pilot_q[CORR_WIDTH-1]}}, pilot_q,
                                                {(16 - CORR_WIDTH){pilot_i[CORR_WIDTH-1]}}, pilot_i};
        HEADER_ADDRESS:           read_value = {6'd0, last_header_pass, last_header_format,
                                                last_header_metric};
        PHASE_ADDRESS:            read_value = {8'd0, carrier_phase};
        FREQUENCY_ADDRESS:        read_value = {{(32 - FREQUENCY_WIDTH){carrier_frequency[FREQUENCY_WIDTH-1]}},
                                                carrier_frequency};
        default:                  read_value = '0;
      endcase
    end
  end

  // The read data has no reset, so that a read taken just before a core reset
  // still returns the value read before it.
  always_ff @(posedge clk) begin
    if (bus_access && !bus_write) begin
      bus_read_data <= read_value;
    end
  end

  // Follow the clock mux for the core's own rate
  // The register moves only while one enable is high, so the old side's last edge
  // leaves it as it was and the new side's first edge sets it.
  fid_rate_register u_rate_register (
    .clk      (clk),
    .enable_a (mux_enable_a),
    .enable_b (mux_enable_b),
    .rate     (core_rate)
  );

  // Hold off the rate change for three cycles after reset, so that a core reset
  // alone under rate B raises none.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rate_settle <= '0;
      rate_previous <= 1'b0;
      rate_change <= 1'b0;
    end else begin
      if (rate_settle != 2'd3) begin
        rate_settle <= rate_settle + 2'd1;
      end
      rate_previous <= core_rate;
      rate_change <= (rate_settle == 2'd3) && (core_rate != rate_previous);
    end
  end

endmodule
