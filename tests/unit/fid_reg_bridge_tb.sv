// Register bridge core reset testbench

`timescale 1ns/1ps

module fid_reg_bridge_tb;

  localparam logic [9:0]  TARGET_ADDRESS = 10'h004;
  localparam logic [9:0]  OTHER_ADDRESS = 10'h005;
  localparam logic [31:0] TARGET_RESET = 32'h0000_4000;
  localparam logic [31:0] OTHER_RESET = 32'h0000_0d20;
  localparam int          FLOPS = 10;
  localparam int          RESET_EDGES = 240;
  localparam int          ACK_TIMEOUT_CYCLES = 200;
  localparam int          EDGES_BEFORE_REQUEST = 3;
  localparam int          EDGES_AFTER_ANSWER_END = 2;
  localparam int          REPORTED_FAILURES = 12;
  localparam int          PHASES = 4;
  localparam realtime     PHASE_STEP = 0.3;

  // Core flops of the bridge in the order of the split masks
  localparam string FLOP_NAMES [FLOPS] = '{
    "u_request_sync.first_stage", "u_request_sync.second_stage", "served", "bus_access",
    "answer", "bus_write", "bus_address", "bus_write_data", "read_pending", "read_hold"
  };

  // clocks and resets
  logic reg_clk = 1'b0;
  logic core_clk = 1'b0;
  logic reg_reset_n = 1'b0;
  logic early_reset_n = 1'b0;
  logic late_reset_n = 1'b0;

  always #5.0 reg_clk = !reg_clk;

  // Stretch one low phase of the core clock to move its edges against reg_clk
  realtime core_delay = 0.0;
  int      phase = 0;

  initial begin
    forever begin
      #0.625;
      core_clk = !core_clk;
      if (!core_clk && core_delay > 0.0) begin
        #(core_delay);
        core_delay = 0.0;
      end
    end
  end

  // register side, shared by the three copies
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [9:0]  host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] bus_read_data;

  logic        host_ack;
  logic [31:0] host_rdata;
  logic        bus_access;
  logic        bus_write;
  logic [9:0]  bus_address;
  logic [31:0] bus_write_data;

  logic        early_host_ack;
  logic [31:0] early_host_rdata;
  logic        early_bus_access;
  logic        early_bus_write;
  logic [9:0]  early_bus_address;
  logic [31:0] early_bus_write_data;

  logic        late_host_ack;
  logic [31:0] late_host_rdata;
  logic        late_bus_access;
  logic        late_bus_write;
  logic [9:0]  late_bus_address;
  logic [31:0] late_bus_write_data;

  // The early copy takes the core reset before edge k and the late copy after it.
  // The device under test runs on the early reset and takes a chosen set of its
  // core flops from the late copy just after edge k.
  fid_reg_bridge early (
    .reg_clk        (reg_clk),
    .reg_reset_n    (reg_reset_n),
    .host_req       (host_req),
    .host_we        (host_we),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (early_host_ack),
    .host_rdata     (early_host_rdata),
    .core_clk       (core_clk),
    .core_reset_n   (early_reset_n),
    .bus_access     (early_bus_access),
    .bus_write      (early_bus_write),
    .bus_address    (early_bus_address),
    .bus_write_data (early_bus_write_data),
    .bus_read_data  (bus_read_data)
  );

  fid_reg_bridge late (
    .reg_clk        (reg_clk),
    .reg_reset_n    (reg_reset_n),
    .host_req       (host_req),
    .host_we        (host_we),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (late_host_ack),
    .host_rdata     (late_host_rdata),
    .core_clk       (core_clk),
    .core_reset_n   (late_reset_n),
    .bus_access     (late_bus_access),
    .bus_write      (late_bus_write),
    .bus_address    (late_bus_address),
    .bus_write_data (late_bus_write_data),
    .bus_read_data  (bus_read_data)
  );

  fid_reg_bridge dut (
    .reg_clk        (reg_clk),
    .reg_reset_n    (reg_reset_n),
    .host_req       (host_req),
    .host_we        (host_we),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata),
    .core_clk       (core_clk),
    .core_reset_n   (early_reset_n),
    .bus_access     (bus_access),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_read_data  (bus_read_data)
  );

  // Core register file behind the device under test. The registers reset
  // synchronously and the reset wins over a write, while the read data has no
  // reset, as in the core.
  logic [31:0] target_register;
  logic [31:0] other_register;
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (bus_address == TARGET_ADDRESS) read_value = target_register;
    if (bus_address == OTHER_ADDRESS) read_value = other_register;
  end

  always_ff @(posedge core_clk) begin
    if (!early_reset_n) begin
      target_register <= TARGET_RESET;
      other_register <= OTHER_RESET;
    end else if (bus_access && bus_write) begin
      if (bus_address == TARGET_ADDRESS) target_register <= bus_write_data;
      if (bus_address == OTHER_ADDRESS) other_register <= bus_write_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (bus_access && !bus_write) begin
      bus_read_data <= read_value;
    end
  end

  // Log the accesses of the test access, by where they fall against the reset
  typedef enum int {BEFORE_RESET, IN_RESET, AFTER_RESET} phase_t;

  bit          logging = 1'b0;
  bit          reset_done = 1'b0;
  int          writes [3];
  int          reads [3];
  int          stray_accesses;
  logic [31:0] last_read_value;
  string       stray_text;

  always @(posedge core_clk) begin
    if (logging && bus_access !== 1'b0) begin
      phase_t phase;
      if (early_reset_n === 1'b0) phase = IN_RESET;
      else if (reset_done) phase = AFTER_RESET;
      else phase = BEFORE_RESET;
      if (bus_access === 1'b1 && bus_address === host_addr && bus_write === host_we
          && (!host_we || bus_write_data === host_wdata)) begin
        if (host_we) begin
          writes[phase]++;
        end else begin
          reads[phase]++;
          last_read_value = read_value;
        end
      end else begin
        stray_accesses++;
        stray_text = $sformatf("access %b write %b address 0x%03h data 0x%08h", bus_access, bus_write,
                               bus_address, bus_write_data);
      end
    end
  end

  // Mark the core edges of a run, counted from the raise of host_req
  int   edge_count = 0;
  bit   counting = 1'b0;
  int   request_edge;
  int   answer_edge;
  int   answer_end_edge;

  always @(posedge core_clk) begin
    if (counting) begin
      edge_count++;
      #0.1;
      if (request_edge < 0 && dut.request_seen === 1'b1) request_edge = edge_count;
      if (answer_edge < 0 && dut.answer === 1'b1) answer_edge = edge_count;
      if (answer_edge >= 0 && answer_end_edge < 0 && dut.answer === 1'b0) answer_end_edge = edge_count;
    end
  end

  // Find the core flops in which the late copy differs from the early copy, or
  // from the device under test
  function automatic logic [FLOPS-1:0] differing_flops(input bit from_dut);
    logic [FLOPS-1:0] differ;
    if (from_dut) begin
      differ[0] = dut.u_request_sync.first_stage !== late.u_request_sync.first_stage;
      differ[1] = dut.u_request_sync.second_stage !== late.u_request_sync.second_stage;
      differ[2] = dut.served !== late.served;
      differ[3] = dut.bus_access !== late.bus_access;
      differ[4] = dut.answer !== late.answer;
      differ[5] = dut.bus_write !== late.bus_write;
      differ[6] = dut.bus_address !== late.bus_address;
      differ[7] = dut.bus_write_data !== late.bus_write_data;
      differ[8] = dut.read_pending !== late.read_pending;
      differ[9] = dut.read_hold !== late.read_hold;
    end else begin
      differ[0] = early.u_request_sync.first_stage !== late.u_request_sync.first_stage;
      differ[1] = early.u_request_sync.second_stage !== late.u_request_sync.second_stage;
      differ[2] = early.served !== late.served;
      differ[3] = early.bus_access !== late.bus_access;
      differ[4] = early.answer !== late.answer;
      differ[5] = early.bus_write !== late.bus_write;
      differ[6] = early.bus_address !== late.bus_address;
      differ[7] = early.bus_write_data !== late.bus_write_data;
      differ[8] = early.read_pending !== late.read_pending;
      differ[9] = early.read_hold !== late.read_hold;
    end
    return differ;
  endfunction

  // Give the chosen flops of the device under test the late copy's values. A
  // released variable keeps the forced value until its next assignment.
  task automatic take_late_values(input logic [FLOPS-1:0] split);
    if (split[0]) begin
      force dut.u_request_sync.first_stage = late.u_request_sync.first_stage;
      release dut.u_request_sync.first_stage;
    end
    if (split[1]) begin
      force dut.u_request_sync.second_stage = late.u_request_sync.second_stage;
      release dut.u_request_sync.second_stage;
    end
    if (split[2]) begin
      force dut.served = late.served;
      release dut.served;
    end
    if (split[3]) begin
      force dut.bus_access = late.bus_access;
      release dut.bus_access;
    end
    if (split[4]) begin
      force dut.answer = late.answer;
      release dut.answer;
    end
    if (split[5]) begin
      force dut.bus_write = late.bus_write;
      release dut.bus_write;
    end
    if (split[6]) begin
      force dut.bus_address = late.bus_address;
      release dut.bus_address;
    end
    if (split[7]) begin
      force dut.bus_write_data = late.bus_write_data;
      release dut.bus_write_data;
    end
    if (split[8]) begin
      force dut.read_pending = late.read_pending;
      release dut.read_pending;
    end
    if (split[9]) begin
      force dut.read_hold = late.read_hold;
      release dut.read_hold;
    end
  endtask

  // The copies must agree before each test access
  function automatic string copies_apart();
    string text = "";
    if (early.request !== late.request || early.request !== dut.request) text = {text, " request"};
    if (early.host_ack !== late.host_ack || early.host_ack !== dut.host_ack) text = {text, " host_ack"};
    if (early.host_rdata !== late.host_rdata || early.host_rdata !== dut.host_rdata) text = {text, " host_rdata"};
    if (early.served_seen !== late.served_seen || early.served_seen !== dut.served_seen) text = {text, " served_seen"};
    if (early.answer_seen !== late.answer_seen || early.answer_seen !== dut.answer_seen) text = {text, " answer_seen"};
    if (early.request_seen !== late.request_seen || early.request_seen !== dut.request_seen) text = {text, " request_seen"};
    if (early.served !== late.served || early.served !== dut.served) text = {text, " served"};
    if (early.bus_access !== late.bus_access || early.bus_access !== dut.bus_access) text = {text, " bus_access"};
    if (early.answer !== late.answer || early.answer !== dut.answer) text = {text, " answer"};
    if (early.read_pending !== late.read_pending || early.read_pending !== dut.read_pending) text = {text, " read_pending"};
    if (early.read_hold !== late.read_hold || early.read_hold !== dut.read_hold) text = {text, " read_hold"};
    return text;
  endfunction

  function automatic string flop_list(input logic [FLOPS-1:0] mask);
    string text = "";
    for (int f = 0; f < FLOPS; f++) begin
      if (mask[f] && text != "") text = {text, " "};
      if (mask[f]) text = {text, FLOP_NAMES[f]};
    end
    if (text == "") text = "no flop";
    return text;
  endfunction

  function automatic string operation_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string suffix();
    string text;
    if (!$value$plusargs("suffix=%s", text)) text = "";
    return text;
  endfunction

  // Find the time from this core edge to the next register edge, less whole core periods
  function automatic realtime core_lead();
    realtime lead = 5.0 - ($realtime - 10.0 * $floor($realtime / 10.0));
    while (lead < 0.0) lead += 10.0;
    while (lead >= 1.25) lead -= 1.25;
    return lead;
  endfunction

  // Make one four-phase access with no reset
  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit done);
    int cycles = 0;
    @(posedge reg_clk);
    #1;
    host_we = write;
    host_addr = address;
    host_wdata = data;
    host_req = 1'b1;
    while (host_ack !== 1'b1 && cycles < ACK_TIMEOUT_CYCLES) begin
      @(posedge reg_clk);
      #1;
      cycles++;
    end
    done = host_ack === 1'b1;
    read_data = host_rdata;
    host_req = 1'b0;
    cycles = 0;
    while (host_ack !== 1'b0 && cycles < ACK_TIMEOUT_CYCLES) begin
      @(posedge reg_clk);
      #1;
      cycles++;
    end
    done = done && host_ack === 1'b0;
  endtask

  // results of one run
  bit          acknowledged;
  bit          acknowledged_in_reset;
  logic [31:0] acknowledged_data;
  string       run_error;
  string       forced_error;
  string       run_kind;
  int          runs [2];
  int          failures [2];
  int          acks_in_reset [2];
  int          failure_kinds [string];
  string       kind_examples [string];
  bit          broken = 1'b0;

  // Make one run. An edge of 0 leaves the core reset out, to find the edges of
  // an undisturbed access.
  task automatic run_once(input bit write, input int number, input int reset_edge,
                          input logic [FLOPS-1:0] split, output logic [FLOPS-1:0] differ);
    logic [31:0] value = 32'h5a00_0000 | 32'(number);
    logic [31:0] previous = 32'h3c00_0000 | 32'(number);
    logic [31:0] write_data = 32'hc300_0000 | 32'(number);
    logic [31:0] read_data;
    logic [31:0] expected;
    int          total;
    bit          done;
    bit          setup_done = 1'b1;
    string       apart;

    run_error = "";
    run_kind = "";
    forced_error = "";
    differ = '0;

    // reset the copies together and let them settle
    early_reset_n = 1'b0;
    late_reset_n = 1'b0;
    repeat (40) @(posedge core_clk);
    early_reset_n <= 1'b1;
    late_reset_n <= 1'b1;
    repeat (100) @(posedge core_clk);

    // set the register, then read the other one so that the bridge holds its word
    access(1'b1, TARGET_ADDRESS, value, read_data, done);
    setup_done &= done;
    access(1'b1, OTHER_ADDRESS, previous, read_data, done);
    setup_done &= done;
    access(1'b0, OTHER_ADDRESS, '0, read_data, done);
    setup_done &= done;
    if (!setup_done || read_data !== previous || target_register !== value) begin
      run_error = $sformatf("setup accesses failed (read 0x%08h, register 0x%08h)", read_data, target_register);
      run_kind = "setup";
      broken = 1'b1;
      return;
    end
    repeat (4) @(posedge reg_clk);
    apart = copies_apart();
    if (apart != "") begin
      run_error = {"the copies are out of step before the access in", apart};
      run_kind = "copies apart";
      broken = 1'b1;
      return;
    end

    // make the test access
    writes = '{0, 0, 0};
    reads = '{0, 0, 0};
    stray_accesses = 0;
    reset_done = 1'b0;
    acknowledged = 1'b0;
    acknowledged_in_reset = 1'b0;
    acknowledged_data = 'x;
    request_edge = -1;
    answer_edge = -1;
    answer_end_edge = -1;
    edge_count = 0;

    @(posedge reg_clk);
    #1;
    host_we = write;
    host_addr = TARGET_ADDRESS;
    host_wdata = write ? write_data : '0;
    host_req = 1'b1;
    logging = 1'b1;
    counting = 1'b1;

    fork
      // host side
      begin
        int cycles = 0;
        while (host_ack !== 1'b1 && cycles < ACK_TIMEOUT_CYCLES) begin
          @(posedge reg_clk);
          #1;
          if (reset_done || reset_edge == 0) cycles++;
        end
        if (host_ack === 1'b1) begin
          acknowledged = 1'b1;
          acknowledged_in_reset = early_reset_n === 1'b0;
          acknowledged_data = host_rdata;
        end
        host_req = 1'b0;
        cycles = 0;
        while (host_ack !== 1'b0 && cycles < ACK_TIMEOUT_CYCLES) begin
          @(posedge reg_clk);
          #1;
          cycles++;
        end
      end

      // Assert the early reset just before edge k and the late one just after it,
      // then split the flops and release both resets on one edge.
      begin
        if (reset_edge > 0) begin
          repeat (reset_edge - 1) @(posedge core_clk);
          #1.15;
          early_reset_n = 1'b0;
          @(posedge core_clk);
          #0.05;
          late_reset_n = 1'b0;
          #0.05;
          differ = differing_flops(1'b0);
          take_late_values(split & differ);

          // Check that the forced values stay after the release
          #0.01;
          if (differing_flops(1'b1) !== (differ & ~split)) begin
            forced_error = $sformatf("after the force %s differ from the late copy, expected %s",
                                     flop_list(differing_flops(1'b1)), flop_list(differ & ~split));
          end
          repeat (RESET_EDGES) @(posedge core_clk);
          early_reset_n <= 1'b1;
          late_reset_n <= 1'b1;
          #0.1;
        end
        reset_done = 1'b1;
      end
    join

    // leave time for a late access, then judge the run
    repeat (20) @(posedge reg_clk);
    logging = 1'b0;
    counting = 1'b0;
    total = write ? writes[0] + writes[1] + writes[2] : reads[0] + reads[1] + reads[2];

    // Every acknowledged access must be made on the bus exactly once. A write made
    // before or in the reset counts as cut and cleared, and one made after it must
    // hold. An access that never reached the bus was not taken by the core, so it
    // was still waiting and must complete after the reset.
    if (forced_error != "") begin
      run_kind = "force";
      run_error = forced_error;
      broken = 1'b1;
    end else if (!acknowledged) begin
      run_kind = "no acknowledge";
      run_error = $sformatf("no acknowledge within %0d register cycles after the reset", ACK_TIMEOUT_CYCLES);
    end else if (stray_accesses > 0) begin
      run_kind = "stray access";
      run_error = $sformatf("%0d other bus accesses, last %s", stray_accesses, stray_text);
    end else if (write) begin
      expected = (total == 1 && writes[AFTER_RESET] == 1) ? write_data : TARGET_RESET;
      if (reset_edge == 0) expected = write_data;
      if (total == 0) begin
        run_kind = "write never made";
        run_error = "write acknowledged but never made on the bus";
      end else if (total > 1) begin
        run_kind = "repeated write";
        run_error = $sformatf("write made %0d times (%0d before, %0d in and %0d after the reset)", total,
                              writes[BEFORE_RESET], writes[IN_RESET], writes[AFTER_RESET]);
      end else if (target_register !== expected) begin
        run_kind = "register value";
        run_error = $sformatf("register holds 0x%08h after the write, expected 0x%08h", target_register, expected);
      end
    end else begin
      if (acknowledged_data === previous) begin
        run_kind = "stale read";
        run_error = $sformatf("stale read: acknowledged 0x%08h, the previous access's word", acknowledged_data);
      end else if (acknowledged_data !== value && acknowledged_data !== TARGET_RESET) begin
        run_kind = "wrong read";
        run_error = $sformatf("read acknowledged with 0x%08h, neither 0x%08h nor the reset value",
                              acknowledged_data, value);
      end else if (total == 0) begin
        run_kind = "read never made";
        run_error = "read acknowledged but never made on the bus";
      end else if (total > 1) begin
        run_kind = "repeated read";
        run_error = $sformatf("read made %0d times (%0d before, %0d in and %0d after the reset)", total,
                              reads[BEFORE_RESET], reads[IN_RESET], reads[AFTER_RESET]);
      end else if (acknowledged_data !== last_read_value) begin
        run_kind = "wrong read";
        run_error = $sformatf("read acknowledged with 0x%08h, but the bus read 0x%08h",
                              acknowledged_data, last_read_value);
      end
    end
  endtask

  // Make every split of one reset edge and tally the outcome
  task automatic sweep_edge(input bit write, input int reset_edge, inout int number);
    logic [FLOPS-1:0] differ;
    logic [FLOPS-1:0] first_differ;
    logic [FLOPS-1:0] split = '0;
    int               count = 0;
    string            operation = operation_name(write);
    string            runs_text;

    forever begin
      run_once(write, number, reset_edge, split, differ);
      number++;
      count++;
      runs[write]++;
      if (split == '0) first_differ = differ;
      if (run_error == "" && differ !== first_differ) begin
        run_kind = "flops apart";
        run_error = $sformatf("the copies differ in %s, but in %s on the first run", flop_list(differ),
                              flop_list(first_differ));
      end
      if (acknowledged_in_reset) acks_in_reset[write]++;
      if (run_error != "") begin
        string where = $sformatf("reset at edge %0d of phase %0d taken late by %s and early by %s", reset_edge,
                                 phase, flop_list(split), flop_list(first_differ & ~split));
        string text;
        string key = {operation, " ", run_kind};
        if (first_differ == '0) where = $sformatf("reset at edge %0d of phase %0d, no flop apart", reset_edge, phase);
        text = $sformatf("%s, %s: %s", operation, where, run_error);
        failures[write]++;
        if (!failure_kinds.exists(key)) kind_examples[key] = where;
        failure_kinds[key]++;
        if (failures[write] <= REPORTED_FAILURES) $display("[reg_bridge] %s", text);
      end
      if (broken) return;

      // step to the next subset of the differing flops
      split = (split - 1'b1) & first_differ;
      if (split == '0) break;
    end
    if (count == 1) runs_text = "1 run";
    else runs_text = $sformatf("%0d runs", count);
    $display("[reg_bridge] phase %0d, %s, reset at edge %0d: %s apart, %s", phase, operation, reset_edge,
             flop_list(first_differ), runs_text);
  endtask

  // Report one access kind
  task automatic report(input bit write);
    string operation = operation_name(write);
    string name = {"fid_reg_bridge_", operation, suffix()};
    string kinds = "";
    if (failures[write] == 0 && runs[write] > 0) begin
      $display("PASS %s: %0d runs with the core reset split across each edge in %0d clock phases, every %s made once and acknowledged with its outcome (%0d acknowledged while the reset was low)",
               name, runs[write], PHASES, operation, acks_in_reset[write]);
    end else if (failures[write] == 0) begin
      $display("FAIL %s: not run, because the bench stopped on an earlier failure", name);
    end else begin
      foreach (failure_kinds[key]) begin
        if (key.substr(0, operation.len() - 1) == operation) begin
          if (kinds != "") kinds = {kinds, "; "};
          kinds = $sformatf("%s%s in %0d, first with the %s", kinds, key.substr(operation.len() + 1, key.len() - 1),
                            failure_kinds[key], kind_examples[key]);
        end
      end
      $display("FAIL %s: %0d of %0d runs failed: %s", name, failures[write], runs[write], kinds);
    end
  endtask

  initial begin
    int number;
    logic [FLOPS-1:0] differ;

    number = 0;

    // power on
    repeat (4) @(posedge reg_clk);
    reg_reset_n = 1'b1;

    for (phase = 0; phase < PHASES && !broken; phase++) begin
      if (phase > 0) begin
        core_delay = PHASE_STEP;
        repeat (4) @(posedge core_clk);
      end
      @(posedge core_clk);
      $display("[reg_bridge] phase %0d: a core edge %0.3f ns before each register edge", phase, core_lead());

      for (int operation = 1; operation >= 0 && !broken; operation--) begin
        int first_edge;
        int last_edge;

        // find the edges of an undisturbed access
        run_once(operation[0], number, 0, '0, differ);
        number++;
        if (run_error != "" || request_edge < 0 || answer_edge < 0 || answer_end_edge < 0) begin
          $display("[reg_bridge] undisturbed %s failed: %s (request at edge %0d, answer %0d to %0d)",
                   operation_name(operation[0]), run_error, request_edge, answer_edge, answer_end_edge);
          failures[operation]++;
          failure_kinds[{operation_name(operation[0]), " undisturbed"}]++;
          kind_examples[{operation_name(operation[0]), " undisturbed"}] = $sformatf("core reset left out (%s)", run_error);
          continue;
        end
        first_edge = request_edge - EDGES_BEFORE_REQUEST;
        last_edge = answer_end_edge + EDGES_AFTER_ANSWER_END;
        $display("[reg_bridge] %s: the core sees the request after edge %0d and answers from edge %0d to %0d; reset at edges %0d to %0d",
                 operation_name(operation[0]), request_edge, answer_edge, answer_end_edge, first_edge, last_edge);

        for (int reset_edge = first_edge; reset_edge <= last_edge && !broken; reset_edge++) begin
          sweep_edge(operation[0], reset_edge, number);
        end
      end
    end

    report(1'b1);
    report(1'b0);
    $finish;
  end

endmodule
