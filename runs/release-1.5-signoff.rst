Sign-off of release 1.5's design from a clean checkout (release-1.5-signoff)
===========================================================================

A fresh clone at commit ``ba50eee`` (the SRAM clock gates, their checks and
documents), with an empty build folder and an empty ``HOME``, ran ``make
signoff RECORD=1``.
It built the layout from the RTL at 1176 ps, signed it off at 800 MHz and in
the grade, and ran the project's checks and the hand-off views beside them.
CI ran at the same time at commit ``a3d228f`` in another clone (14 of 14
passed), which slowed both.

Both configurations end in SIGNOFF FAIL on two checks, each of which is a
pending row now:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2179 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   FAIL  goals        3 of 4 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row sacile_fid:goals:power_mw: remove the row
   SIGNOFF FAIL sacile_fid (not signed off): 25 passed; failed: mutants, goals

The power goal is met (29.67 mW against 33.0 mW at 800 MHz, 31.06 mW against
34.7 mW in the grade), so its rows were removed from ``tb/pending``.
The mutation check's new draw holds mutant 20, ``scan_clk`` inverted at the
core scan mux, which no run of the locked testbench can show because none
toggles ``scan_clk``; it is listed in ``tb/pending`` and ``runs/mutants.rst``,
and ``tests/unit/fid_clock_select_tb.sv`` catches it.
Every other check passed in both configurations.

Figures
-------

=============================================== ====================== ======================
Figure                                          800 MHz                Release 1.4, 800 MHz
=============================================== ====================== ======================
Setup at SS: rate_a, rate_b, scan_shift          +112.0, +451.5,        +104.9, +436.9,
                                                 +560.9 ps              +506.5 ps
Hold at SS and FF                                +31.6, +8.2 ps         +27.0, +8.9 ps
Static IR drop, VDD and VSS (estimate)           0.56%, 0.43%           0.45%
Power on the workload (estimate)                 29.67 mW               44.01 mW
Cells from synthesis                             72,380                 72,406
Wire length                                      482,336 um             493,617 um
=============================================== ====================== ======================

In the grade (``sacile_fid_850``) setup at SS was +40.2 ps in rate_a
(release 1.4: +33.2 ps), +451.5 ps in rate_b and +489.1 ps in scan_shift,
hold +31.6 ps at SS and +8.2 ps at FF, the static IR drop 0.59% and 0.45%,
and the power 31.06 mW (release 1.4: 46.35 mW).

The project's checks, from ``build/checks.log``:

.. code-block:: text

   clock_tree: rate_a ss: 14591 registers, insertion 292.7 ps (limit 350), skew 36.1 ps (limit 80) PASS
   clock_tree: rate_b rate_b_ss: 14591 registers, insertion 292.1 ps (limit 350), skew 36.1 ps (limit 80) PASS
   slvt_share: 3.9% (limit 32%) PASS
   utilization: start 54.5% of the free area without the spares, 55.1% with them (target 54 +/- 1 without) PASS
   spares: 74 islands, 148 spare flops, 134.9 um2 of spares, 1.05% of the other cells' 12831.0 um2
   scan_capture: ss, SRAM gate enables' worst hold slack 189.1
   scan_capture: ff, SRAM gate enables' worst hold slack 92.0
   scan_capture: PASS
   pulse_width: rate_a ss clk_a 1250 ps u_clock_mux.u_scan_select.u_select/Y clk_a low width 605.3 required 560.0 slack 45.3
   pulse_width: rate_a ss clk_a 1176 ps u_clock_mux.u_scan_select.u_select/Y clk_a low width 568.3 required 560.0 slack 8.3

The scan shift simulation passed through every chain with every spare flop
probed, the reset simulation passed, the switch plans passed on the RTL and
both netlists at both periods (113 checks in each full plan), and the
hand-off views were read back 12 of 12.
The static pulse widths equal release 1.4's (605.3 and 568.3 ps at SS).
``scripts/compare_lef.py`` found this run's abstract equal to release 1.4's,
rebuilt from ``424ce3b`` (``PASS, frame and 258 pins alike, obstructions
differ on 0 layers``).

``make clock-extraction`` on this run's database (its fixed root net name no
longer matched 1.5's tree, so the script now finds the root by query) gave:

.. code-block:: text

   clock_extraction: db: clk_a late arrival at SS over 583 core registers, mean 276.1 ps, latest 290.5 ps; 108 resistors on clknet_0_u_clock_mux_u_scan_select_clk_out
   clock_extraction: def: clk_a late arrival at SS over 583 core registers, mean 281.1 ps, latest 296.4 ps; 128 resistors on clknet_0_u_clock_mux_u_scan_select_clk_out

The database read from the DEF gives 5.0 ps more insertion than the final
database, as release 1.3's base gave 6.3 ps, so the project's clock report,
which reads the database, is the lower of the two.

The hand-off's timed switch plans with SDF delays at 1176 ps (``make
switch-timed``, three seeds a plan and corner) ran beside CI and the IR bound
run, and took up to 85 minutes each.
When this record was written 7 of the 12 had ended, each passing:

=================== ========== ================ ===================================
Plan, corner        Seeds      Checks           Shortest phase at the scan mux
=================== ========== ================ ===================================
Full, SS            1, 2, 3    115 passed each  High 589.6 ps, low 582.9 ps
Aimed, SS           1, 2, 3    51 passed each   High 589.6 ps, low 582.9 ps
Aimed, FF           1, 2       51 passed each   High 586.8 ps, low 587.1 ps
=================== ========== ================ ===================================

Release 1.4 gave 582.8 ps at SS and 587.1 ps at FF at this period.
The full plan at FF (three seeds) and the aimed plan's third FF seed had not
ended, so the run's own end is not recorded here, and the timed plans at
1250 ps and the window plan were not run.
