Release 1.3 with ECO 2 folded (fold-1.4)
========================================

Run ``fold-1.4`` lays out the RTL of commit ``97c599f``, which is release
1.3's with ECO 2's rate register in the RTL (``doc/plan.rst``, Rate register),
and signs it off at both rate A clocks.
It is the baseline of the power profile (run ``power-profile``).
The layout was built from synthesis in the working tree with
``make build/sacile_fid/final.gds`` (about 35 minutes at 8 threads), and each
configuration then ran ``signoff run`` alone (about 17 minutes each).

.. code-block:: text

   SIGNOFF FAIL sacile_fid (not signed off): 27 passed; failed: record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sacile_fid_850 (not signed off): 27 passed; failed: record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every limit passed but the power goals, which stand in ``tb/pending``:

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 49.812 (at most 44.9) [open: ...]
   FAIL  record       15 of 17 items passed, 0 s
           fail excepted_endpoints: 422, recorded as 416 (within 0.02)
           fail exceptions: 65, recorded as 59 (within 0.02)

The grade's run gave 52.544 mW against 47.4 mW.
``record`` compares the figures with release 1.3's rows of
``runs/signoff.csv``: the rate register's six exceptions (two in each mode)
are new in the base's constraints, and the next recording run writes the
rows.
``lock`` passed in the working tree with the locked limits, testbench and
pending list copied in.

Sign-off figures
----------------

====================================== ====================== ======================
Figure                                 ``sacile_fid``         ``sacile_fid_850``
====================================== ====================== ======================
clk_a period                           1.25 ns                1.176 ns
Setup at SS: rate_a, rate_b, scan      +118.7, +440.9,        +46.9, +440.9,
shift                                  +556.3 ps              +484.5 ps
Hold at SS and FF, every mode          +30.5 and +6.2 ps      +30.5 and +6.2 ps
Power                                  49.81 mW               52.54 mW
IR drop                                0.57%                  0.61%
Placed cells (synthesized)             82,626 (72,342)        82,626 (72,342)
Wire length                            504,428 um             504,428 um
Router DRC, deck                       0, 0                   0, 0
Coverage, lines and branches           99.6%, 99.4%           99.6%, 99.4%
Mutants, all and control               27 of 30, 16 of 20     27 of 30, 16 of 20
====================================== ====================== ======================

Against release 1.3 (ECO 2's layout, run ``release-1.3``), setup at 850 MHz
gained 19.4 ps and hold at FF lost 3.2 ps; the layout is new from synthesis,
so these are placement differences, not effects of the fold.
Global routing ended with one track of overflow on one gcell edge of M6 and
detailed routing with no violation.
The spare stage laid 72 islands with 144 spare flops, one fewer than release
1.3, because this placement left no register beyond the gap fill's reach
(``doc/plan.rst``, Spare cells).

Mutants: 27 of 30 and 16 of 20 pass the bars.
The survivors are release 1.2's (``runs/mutants.rst``) but for one new one in
the rate register, ``rate_n`` stuck at 1 at the AOI21's A2, which makes the
register fall to A on the old clock's last B edge.
Without delays the core edge samples the enable before it falls, so no
testbench run without delays can show it; the switch simulation's checks of
the gate's inputs catch it (below).

Own checks
----------

======================================== ==========================================
Check                                    Result
======================================== ==========================================
Clock tree, rate_a at SS                 insertion 275.1 ps, skew 36.2 ps
Clock tree, rate_a at FF                 insertion 180.3 ps, skew 28.0 ps
Clock tree, rate_b at SS                 insertion 274.7 ps, skew 36.2 ps
SLVT share                               3.3%
Start utilization                        54.4% without spares, 55.0% with them
Spare islands                            72 islands, 144 flops, 131.2 um2 (1.02%),
                                         farthest register 16.2 um
Scan capture                             0 register-to-core hold misses at SS and FF
Scan shift                               every chain and every spare flop probed, PASS
Pulse width, scan mux low phase at SS    605.3 ps at 1250 ps, 568.3 ps at 1176 ps
======================================== ==========================================

The static pulse widths equal release 1.3's (605.3 and 568.3 ps).

Switch and reset simulations
----------------------------

The switch bench of commit ``25b53a5`` ran on the layout's netlists.

========================================================= =====================================
Run                                                       Result
========================================================= =====================================
Full plan, RTL, synthesized and routed netlist,           6 of 6 pass, 111 checks each
1250 and 1176 ps, no delays
Reset plan, routed netlist, 1250 and 1176 ps              2 of 2 pass, 93 checks each
Window plan with SDF, SS and FF, 1250 and 1176 ps,        12 of 12 pass; 12 changes aimed at the
three seeds each (``make switch-window``)                 select windows in each, none cleared
                                                          before the hand-over
Every plan (full, aimed, window, reset) without delays    72 of 72 pass
on the RTL and both netlists, both periods, three seeds
(``make switch-plans``)
Reset plan with SDF at SS and FF, 1250 ps, seed 1         2 of 2 pass, 95 checks each (20 and 19
                                                          minutes)
Four-state reset simulation, routed netlist               45 checks pass
========================================================= =====================================

Every change cleared on the new clock's third edge in each of these runs.
The reset plan first ran with three quiet edges after ``rst_n`` rises, as the
interface then said, and failed on changes whose first edge was the fourth:
the core leaves reset on the second edge after ``rst_n`` rises and the rate
change's settle count then covers two more, so four edges are quiet.
The RTL is release 1.3's there, so the interface now states four
(``doc/interface.rst``, Rate change from release 1.3) and the bench checks
four.
The mutant that holds the AOI21's A2 high fails the full plan
(``tests/switch/faults/rate_gate_a2_high.patch``: 109 passed, 2 failed,
both at the gate's pins as ``enable_b`` falls).
