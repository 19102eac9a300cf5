Power trial 2: the idle slot held still (power-trial-2)
=======================================================

Trial 2 is trial 1 with measure 3 of the yield table (``doc/plan.rst``,
Power): each hypothesis slot decodes its registered sum index into four select
lines qualified by ``slot_active``, so the idle slot's terms are constant and
its group adders keep still.
It adds no gate and no flop; synthesis gave 367 more cells for the decode and
the same area within 10 um2.
An assertion that the header decoder's CORDIC gate opens only in the ten
cycles after a take or a reset came with it.
It was laid out from synthesis in a worktree of its own and signed off at both
rate A clocks, one after the other.

Before the layout, the idle slot's combinational power was estimated by
replaying the workload's slot inputs into the unit's netlist: 1.55 mW before
and 0.07 mW after, so about 1.95 mW of the profile's 2.04 mW.

Result
------

Sign-off's power check gave 44.007 mW at 800 MHz (goal 44.9 mW) and 46.35 mW
in the grade (goal 47.4 mW), against fold-1.4's 49.81 and 52.54 mW: 5.80 mW
(11.7%) and 6.19 mW (11.8%) less.
The grade's figure is the sum of the check's per-instance file and the fixed
SRAM figures, read before that run had ended.
The 800 MHz run passed every check but ``record``, whose rows are release
1.3's, and the power goal's pending row, which no longer failed and was then
removed from ``tb/pending``.
Setup at SS was +104.9 ps at 800 MHz, hold at FF +8.9 ps, and the flow's final
timing at 1176 ps +23.1 ps; the core tree's insertion was 299.7 ps at SS and
its skew 29.4 ps.
The mutation check caught 26 of 30 and 14 of 20, each at its bar; the new
survivors are a pair-sum bit stuck in one slot's term selection, which no
testbench pattern selects, and the CORDIC flush count kept open, which only
power shows and which the decoder's assertion catches in the project's bench
(``tb/faults/rotate_flush_runs_on.patch``).

At 800 MHz, trial 1 against trial 2
-----------------------------------

By class (mW), power-trial-1, 800 MHz against power-trial-2, 800 MHz

==============  ======  ======  ======
class           before  after   change
==============  ======  ======  ======
SRAM Liberty    17.224  17.232  +0.008
SRAM fixed      9.200   9.200   +0.000
combinational   7.036   5.097   -1.939
flop clock pin  4.592   4.533   -0.060
clock buffers   2.391   2.313   -0.078
flop data       1.987   1.949   -0.038
flop output     1.736   1.725   -0.012
leakage         1.098   1.103   +0.005
repair buffers  0.534   0.551   +0.017
hold buffers    0.158   0.205   +0.047
clock gates     0.041   0.039   -0.002
flop unsplit    0.018   0.060   +0.043
total           46.015  44.007  -2.008
==============  ======  ======  ======

By unit (mW), units that moved by 0.05 mW or more

====================  ======  ======  ======
unit                  before  after   change
====================  ======  ======  ======
u_correlator          13.056  11.181  -1.875
clock gated subtrees  1.556   1.433   -0.122
====================  ======  ======  ======


From fold-1.4 the standard cells outside the SRAMs fell from 22.4 to 16.5 mW:
flop clock pins by 3.03 mW, combinational cells by 2.07 mW and clock buffers
by 0.99 mW, with 0.19 mW more in repair and hold buffers.
The SRAMs' 26.4 mW is unchanged, as planned.
