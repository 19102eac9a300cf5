IR drop bound with every SRAM accessed (ir-bound)
=================================================

The signed-off IR drop takes each SRAM at its gated Liberty power plus the
specification's average figure, about 1.7 mW at 800 MHz, below the 4 mW that
the specification gives an accessed SRAM (R25).
``make ir-bound`` bounds that estimate: it derives a configuration from each
sign-off configuration at run time, with every SRAM's configured figure at the
accessed 4 mW (4.25 mW in the grade), and runs sign-off's power and IR checks
alone on the final layout, with an output folder of its own.
All eight SRAMs at the accessed figure, on top of their Liberty power, is more
than the specification's case of two accessed and six idle.
It ran on the layout of run ``release-1.5-signoff`` (commit ``ba50eee``).

At 800 MHz:

.. code-block:: text

   PASS  power        5 of 5 items passed, 736 s
   PASS  ir           2 of 2 items passed, 1118 s
   drop/VDD 0.57386 % (at most 3), 4.02 mV at clkbuf_1_1__f_u_clock_mux_u_scan_select_clk_out (150.822, 44.55)
   drop/VSS 0.44157 % (at most 3), 3.09 mV at clkbuf_1_1__f_u_clock_mux_u_scan_select_clk_out (150.822, 44.28)
   figures: power_mw=52.472
   SIGNOFF PARTIAL sacile_fid_ir_bound (not signed off): 2 passed

The total rises from 29.67 to 52.47 mW, and the worst drop from 0.559% to
0.574% on ``VDD`` (0.428% to 0.442% on ``VSS``).
The worst drop stays at the same clock tree buffer as in the signed-off run,
in the channel east of SRAM 2, so the SRAMs' own power moves the worst point
by 0.015 points.
How the check spreads a macro's power over the grid was not read.
The bound is well inside the 3% budget, and the signed-off IR figure stays an
estimate.

In the grade, with every SRAM at 4.25 mW:

.. code-block:: text

   PASS  power        5 of 5 items passed, 695 s
   PASS  ir           2 of 2 items passed, 1025 s
   drop/VDD 0.60443 % (at most 3), 4.23 mV at clkbuf_1_1__f_u_clock_mux_u_scan_select_clk_out (150.822, 44.55)
   drop/VSS 0.46586 % (at most 3), 3.26 mV at clkbuf_1_1__f_u_clock_mux_u_scan_select_clk_out (150.822, 44.28)
   figures: power_mw=55.361
   SIGNOFF PARTIAL sacile_fid_850_ir_bound (not signed off): 2 passed

The total rises from 31.06 to 55.36 mW and the worst drop from 0.589% to
0.604% on ``VDD`` (0.452% to 0.466% on ``VSS``), at the same buffer.
``make ir-bound`` ended with status 0.
