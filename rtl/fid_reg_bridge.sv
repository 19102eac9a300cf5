// Register bridge

module fid_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [9:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  input  logic        core_clk,
  input  logic        core_reset_n,
  output logic        bus_access,
  output logic        bus_write,
  output logic [9:0]  bus_address,
  output logic [31:0] bus_write_data,
  input  logic [31:0] bus_read_data
);

  // register side
  logic        request;
  logic        hold_write;
  logic [9:0]  hold_address;
  logic [31:0] hold_data;
  logic        served_seen;
  logic        answer_seen;

  // core side
  logic        request_seen;
  logic        served;
  logic        answer;
  logic        read_pending;
  logic [31:0] read_hold;

  // return the core's state to the register side
  fid_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_answer_sync (
    .clk      (reg_clk),
    .reset_n  (reg_reset_n),
    .data_in  ({served, answer}),
    .data_out ({served_seen, answer_seen})
  );

  // Start only when the core has seen the last request fall. After a register
  // reset this keeps an access still in flight in the core from answering the
  // next request.
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      if (host_req && !request && !host_ack && !served_seen && !answer_seen) begin
        request <= 1'b1;
      end else if (request && answer_seen) begin
        request <= 1'b0;
      end

      if (request && answer_seen) begin
        host_ack <= 1'b1;
      end else if (!host_req) begin
        host_ack <= 1'b0;
      end
    end
  end

  // hold the request fields for the core
  always_ff @(posedge reg_clk) begin
    if (host_req && !request && !host_ack) begin
      hold_write <= host_we;
      hold_address <= host_addr;
      hold_data <= host_wdata;
    end
  end

  // capture the read data once the core answers
  always_ff @(posedge reg_clk) begin
    if (request && answer_seen) begin
      host_rdata <= read_hold;
    end
  end

  // The request synchronizer is left out of the core reset so that it keeps
  // following the register side while the core is in reset.
  fid_sync u_request_sync (
    .clk      (core_clk),
    .reset_n  (1'b1),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Keep the served flag through a core reset, so that an access taken before
  // the reset is answered after it and not repeated. It is set from the issued
  // access alone, and only bus_access samples the core reset, which is asserted
  // at any time against this clock, so the two cannot take different sides of
  // one edge.
  always_ff @(posedge core_clk) begin
    if (!request_seen) begin
      served <= 1'b0;
    end else if (bus_access) begin
      served <= 1'b1;
    end
  end

  // issue one access per request
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bus_access <= 1'b0;
      answer <= 1'b0;
    end else begin
      bus_access <= request_seen && !served && !bus_access;
      if (!request_seen) begin
        answer <= 1'b0;
      end else if (served && !bus_access) begin
        answer <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_seen && !served) begin
      bus_write <= hold_write;
      bus_address <= hold_address;
      bus_write_data <= hold_data;
    end
  end

  // Take the read data one cycle after the access. The core reset leaves this
  // step alone, so that an access served just before the reset keeps its data.
  always_ff @(posedge core_clk) begin
    read_pending <= bus_access;
    if (read_pending) begin
      read_hold <= bus_read_data;
    end
  end

endmodule
