// Register port

module fid_reg_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        power_on_reset_n,
  input  logic        core_reset_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        rate_select,
  output logic        host_req,
  output logic        host_we,
  output logic [9:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata
);

  localparam logic [9:0] RATE_ADDRESS = 10'h002;

  typedef enum logic [1:0] {
    IDLE,
    BRIDGE,
    DONE
  } state_t;

  state_t      state;
  logic        request;
  logic        rate_access;
  logic        rate_write;
  logic [31:0] read_data;

  // register the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    host_we <= reg_we;
    host_addr <= reg_addr;
    host_wdata <= reg_wdata;
  end

  assign rate_access = (state == IDLE) && request && (host_addr == RATE_ADDRESS);
  assign rate_write = rate_access && host_we;

  // hold the rate through a reset of either domain alone
  always_ff @(posedge clk or negedge power_on_reset_n) begin
    if (!power_on_reset_n) begin
      rate_select <= 1'b0;
    end else if (rate_write) begin
      rate_select <= host_wdata[0];
    end
  end

  // serve the rate here and everything else through the bridge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      host_req <= 1'b0;
      reg_ack <= 1'b0;
      read_data <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (rate_access) begin
            reg_ack <= 1'b1;
            read_data <= {31'd0, !host_we && rate_select};
            state <= DONE;
          end else if (request && !host_ack) begin
            host_req <= 1'b1;
            state <= BRIDGE;
          end
        end
        BRIDGE: begin
          if (host_ack) begin
            host_req <= 1'b0;
            reg_ack <= core_reset_n;
            read_data <= host_we ? 32'd0 : host_rdata;
            state <= DONE;
          end
        end
        default: begin
          if (!reg_ack) begin
            reg_ack <= core_reset_n;
          end else if (!request) begin
            reg_ack <= 1'b0;
            read_data <= '0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // A core register's acknowledge waits for the end of a core reset. The core
  // reset is asserted at any time against this clock, so only reg_ack samples
  // it, and the read data follows reg_ack through a gate rather than a second
  // flop that could take the other side.
  assign reg_rdata = reg_ack ? read_data : 32'd0;

endmodule
