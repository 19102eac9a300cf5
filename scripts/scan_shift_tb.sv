// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"
  `include "scan_probes.svh"

  localparam int CYCLES = MAX_LENGTH + 64;

  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        reg_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tuser;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  sacile_fid dut (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .rst_n         (rst_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (10'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run the rate clocks as in test, and shift at 100 MHz
  always #0.625 clk_a = !clk_a;
  always #0.8 clk_b = !clk_b;
  always #5 reg_clk = !reg_clk;

  logic [CYCLES-1:0] pattern [16];
  int checked [16];
  int mismatches [16];
  int failures;
  int probe_checked [$];
  int probe_mismatches [$];

  // draw a pattern for each chain from a 16-bit LFSR
  initial begin
    logic [15:0] lfsr;
    for (int chain = 0; chain < 16; chain++) begin
      lfsr = 16'hace1 ^ (16'(chain) * 16'h1021);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    foreach (probe_name[probe]) begin
      probe_checked.push_back(0);
      probe_mismatches.push_back(0);
    end
  end

  initial begin
    $display("[scan_shift] %0d chains, longest %0d flops, %0d shift cycles", CHAINS, MAX_LENGTH, CYCLES);
    #100;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // drive the next bit, then compare what each chain has shifted through
      for (int chain = 0; chain < 16; chain++) scan_in[chain] = pattern[chain][cycle];
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERTS[chain])) begin
            if (mismatches[chain] < 4) begin
              $display("[scan_shift] chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][cycle - LENGTH[chain]] ^ INVERTS[chain]);
            end
            mismatches[chain]++;
          end
        end
      end

      // compare each probe with the bit that has reached its position
      // After the edges of cycles 0 to cycle-1, flop p holds the bit driven in cycle
      // cycle-1-p, inverted once by each flop before it and once more by its own QN.
      foreach (probe_name[probe]) begin
        int position;
        logic expected;
        position = probe_position[probe];
        if (cycle > position) begin
          expected = pattern[probe_chain[probe]][cycle - 1 - position] ^ !position[0];
          probe_checked[probe]++;
          if (probe_output(probe) !== expected) begin
            if (probe_mismatches[probe] < 4) begin
              $display("[scan_shift] probe %s cycle %0d: QN %b, expected %b", probe_name[probe], cycle,
                       probe_output(probe), expected);
            end
            probe_mismatches[probe]++;
          end
        end
      end
      #2.5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      if (cycle % 200 == 0) $display("[scan_shift] cycle %0d", cycle);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("[scan_shift] chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, LENGTH[chain],
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < 64) failures++;
    end
    foreach (probe_name[probe]) begin
      bit passed;
      passed = probe_mismatches[probe] == 0 && probe_checked[probe] >= 64;
      $display("[scan_shift] probe %s: chain %0d, position %0d, %0d cycles checked, %s", probe_name[probe],
               probe_chain[probe], probe_position[probe], probe_checked[probe],
               passed ? "PASS" : $sformatf("%0d mismatches, FAIL", probe_mismatches[probe]));
      if (!passed) failures++;
    end
    if (failures == 0) $display("PASS");
    else $error("FAIL: %0d chains or probes", failures);
    $finish;
  end

endmodule
