// Register port and bridge miter

module read_data_register (
  input         clk,
  input         bus_access,
  input         bus_write,
  input  [31:0] read_value,
  output reg [31:0] bus_read_data
);

  // take the read data as the register file does
  always @(posedge clk) begin
    if (bus_access && !bus_write) begin
      bus_read_data <= read_value;
    end
  end

endmodule

module reset_synchronizer (
  input      clk,
  input      reset_pin_n,
  output reg reset_n
);

  reg first_stage;

  // assert at once, release after two edges
  always @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      first_stage <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      reset_n <= first_stage;
    end
  end

endmodule

module register_harness (
  input         reg_clk,
  input         core_clk,
  input         reg_rst_n,
  input         rst_n,
  input         reg_req,
  input         reg_we,
  input  [9:0]  reg_addr,
  input  [31:0] reg_wdata,
  input  [31:0] read_value
);

  // resets as the block gives them to the units
  wire reg_reset_n;
  wire core_reset_n;
  wire reg_core_reset_n;
  wire power_on_reset_n = reg_rst_n || rst_n;

  reset_synchronizer reg_reset_sync (.clk (reg_clk), .reset_pin_n (reg_rst_n), .reset_n (reg_reset_n));
  reset_synchronizer core_reset_sync (.clk (core_clk), .reset_pin_n (rst_n), .reset_n (core_reset_n));
  reset_synchronizer reg_core_reset_sync (.clk (reg_clk), .reset_pin_n (rst_n), .reset_n (reg_core_reset_n));

  // golden and mutant, side by side
  wire        golden_ack;
  wire [31:0] golden_rdata;
  wire        golden_rate;
  wire        golden_host_req;
  wire        golden_host_we;
  wire [9:0]  golden_host_addr;
  wire [31:0] golden_host_wdata;
  wire        golden_host_ack;
  wire [31:0] golden_host_rdata;
  wire        golden_bus_access;
  wire        golden_bus_write;
  wire [9:0]  golden_bus_address;
  wire [31:0] golden_bus_write_data;
  wire [31:0] golden_bus_read_data;

  wire        mutant_ack;
  wire [31:0] mutant_rdata;
  wire        mutant_rate;
  wire        mutant_host_req;
  wire        mutant_host_we;
  wire [9:0]  mutant_host_addr;
  wire [31:0] mutant_host_wdata;
  wire        mutant_host_ack;
  wire [31:0] mutant_host_rdata;
  wire        mutant_bus_access;
  wire        mutant_bus_write;
  wire [9:0]  mutant_bus_address;
  wire [31:0] mutant_bus_write_data;
  wire [31:0] mutant_bus_read_data;

  fid_reg_port golden_port (
    .clk (reg_clk), .reset_n (reg_reset_n), .power_on_reset_n (power_on_reset_n),
    .core_reset_n (reg_core_reset_n),
    .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (golden_ack), .reg_rdata (golden_rdata), .rate_select (golden_rate),
    .host_req (golden_host_req), .host_we (golden_host_we), .host_addr (golden_host_addr),
    .host_wdata (golden_host_wdata), .host_ack (golden_host_ack), .host_rdata (golden_host_rdata)
  );

  fid_reg_bridge golden_bridge (
    .reg_clk (reg_clk), .reg_reset_n (reg_reset_n),
    .host_req (golden_host_req), .host_we (golden_host_we), .host_addr (golden_host_addr),
    .host_wdata (golden_host_wdata), .host_ack (golden_host_ack), .host_rdata (golden_host_rdata),
    .core_clk (core_clk), .core_reset_n (core_reset_n),
    .bus_access (golden_bus_access), .bus_write (golden_bus_write), .bus_address (golden_bus_address),
    .bus_write_data (golden_bus_write_data), .bus_read_data (golden_bus_read_data)
  );

  read_data_register golden_read (
    .clk (core_clk), .bus_access (golden_bus_access), .bus_write (golden_bus_write),
    .read_value (read_value), .bus_read_data (golden_bus_read_data)
  );

  mutant_fid_reg_port mutant_port (
    .clk (reg_clk), .reset_n (reg_reset_n), .power_on_reset_n (power_on_reset_n),
    .core_reset_n (reg_core_reset_n),
    .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (mutant_ack), .reg_rdata (mutant_rdata), .rate_select (mutant_rate),
    .host_req (mutant_host_req), .host_we (mutant_host_we), .host_addr (mutant_host_addr),
    .host_wdata (mutant_host_wdata), .host_ack (mutant_host_ack), .host_rdata (mutant_host_rdata)
  );

  mutant_fid_reg_bridge mutant_bridge (
    .reg_clk (reg_clk), .reg_reset_n (reg_reset_n),
    .host_req (mutant_host_req), .host_we (mutant_host_we), .host_addr (mutant_host_addr),
    .host_wdata (mutant_host_wdata), .host_ack (mutant_host_ack), .host_rdata (mutant_host_rdata),
    .core_clk (core_clk), .core_reset_n (core_reset_n),
    .bus_access (mutant_bus_access), .bus_write (mutant_bus_write), .bus_address (mutant_bus_address),
    .bus_write_data (mutant_bus_write_data), .bus_read_data (mutant_bus_read_data)
  );

  read_data_register mutant_read (
    .clk (core_clk), .bus_access (mutant_bus_access), .bus_write (mutant_bus_write),
    .read_value (read_value), .bus_read_data (mutant_bus_read_data)
  );

  // clock edges, seen in steps of the global clock
  reg reg_clk_last = 1'b0;
  reg core_clk_last = 1'b0;
  wire reg_edge = reg_clk && !reg_clk_last;
  wire core_edge = core_clk && !core_clk_last;
  wire both_resets = !reg_rst_n && !rst_n;

  // Count core edges in each register clock period. An edge in the same step as a register
  // edge counts for the next period, because the register side samples the step before.
  reg [1:0] core_edges = 2'd0;
  reg       reset_period = 1'b0;
  reg [2:0] start_edges = 3'd0;
  wire      started = (start_edges == 3'd6);

  always @($global_clock) begin
    reg_clk_last <= reg_clk;
    core_clk_last <= core_clk;
    if (reg_edge) begin
      core_edges <= {1'b0, core_edge};
      reset_period <= both_resets;
    end else begin
      if (core_edge && core_edges != 2'd3) begin
        core_edges <= core_edges + 2'd1;
      end
      if (!both_resets) begin
        reset_period <= 1'b0;
      end
    end
    if (reg_edge && !started) begin
      start_edges <= start_edges + 3'd1;
    end
  end

  // host side of the register port
  reg        req_last = 1'b0;
  reg        we_last;
  reg [9:0]  addr_last;
  reg [31:0] wdata_last;
  reg        ack_last = 1'b0;
  reg        reg_reset_last = 1'b0;

  always @($global_clock) begin
    req_last <= reg_req;
    we_last <= reg_we;
    addr_last <= reg_addr;
    wdata_last <= reg_wdata;
    ack_last <= golden_ack;
    reg_reset_last <= reg_reset_n;
  end

  always @* begin
    // Power up with both resets held for six register clocks.
    if (!started) begin
      assume (both_resets);
    end

    // Change the host inputs only on a register clock edge.
    if (!reg_edge) begin
      assume (reg_req == req_last && reg_we == we_last && reg_addr == addr_last
              && reg_wdata == wdata_last);
    end

    // The core clock gives at least two edges in every register clock period. At 625 MHz
    // or more against 100 MHz this holds also across a rate switch, whose gap is a few core
    // cycles. The core clock stops only while both reset pins are held, so a period wholly
    // within both resets is free.
    if (reg_edge) begin
      assume (core_edges >= 2'd2 || (started && reset_period && both_resets));
    end

    // Hold the request fields while reg_req is high.
    if (req_last && reg_req) begin
      assume (reg_we == we_last && reg_addr == addr_last && reg_wdata == wdata_last);
    end

    // Four-phase handshake: raise reg_req with reg_ack low, and drop it only after
    // reg_ack or in a register reset, which cuts the access.
    if (!req_last && reg_req) begin
      assume (!ack_last);
    end
    if (req_last && !reg_req) begin
      assume (ack_last || !reg_reset_last);
    end
  end

  // compare what the host and the register file see
  always @* begin
    if (started) begin
      assert (mutant_ack == golden_ack);
      assert (mutant_rdata == golden_rdata);
      assert (mutant_rate == golden_rate);
      assert (mutant_bus_access == golden_bus_access);
      if (golden_bus_access) begin
        assert (mutant_bus_write == golden_bus_write);
        assert (mutant_bus_address == golden_bus_address);
      end
      if (golden_bus_access && golden_bus_write) begin
        assert (mutant_bus_write_data == golden_bus_write_data);
      end
    end
  end

  // reach a write in the core and a read answered with data
  always @* begin
    if (started) begin
      cover (golden_bus_access && golden_bus_write && golden_bus_write_data != 32'd0);
      cover (golden_ack && golden_rdata != 32'd0);
    end
  end

endmodule
