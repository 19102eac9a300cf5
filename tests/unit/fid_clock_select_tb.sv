// Scan clock mux testbench

`timescale 1ns/1ps

module fid_clock_select_tb;

  logic functional_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic clk_out;

  int checks = 0;
  int errors = 0;

  fid_clock_select dut (
    .functional_clk (functional_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_out)
  );

  // clocks on unrelated periods
  always #0.625 functional_clk = !functional_clk;
  always #5.0 scan_clk = !scan_clk;

  // compare the output with the selected clock in phase, just after every input change
  always @(functional_clk or scan_clk or scan_mode) begin
    #0.001;
    checks++;
    if (clk_out !== (scan_mode ? scan_clk : functional_clk)) begin
      errors++;
      if (errors <= 5) begin
        $display("[clock_select] at %0.3f ns clk_out is %b with scan_mode %b, functional_clk %b and scan_clk %b",
                 $realtime, clk_out, scan_mode, functional_clk, scan_clk);
      end
    end
  end

  // run each mode for several scan clock periods
  initial begin
    #42.1;
    scan_mode = 1'b1;
    #60.3;
    scan_mode = 1'b0;
    #30.0;
    if (checks > 200 && errors == 0) begin
      $display("PASS fid_clock_select%s: clk_out follows the rate clock, and scan_clk in scan mode, in phase (%0d checks)",
               suffix(), checks);
    end else begin
      $display("FAIL fid_clock_select%s: %0d of %0d checks wrong", suffix(), errors, checks);
    end
    $finish;
  end

  function automatic string suffix();
    string text;
    if (!$value$plusargs("suffix=%s", text)) text = "";
    return text;
  endfunction

endmodule
