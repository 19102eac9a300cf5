Power trial 1: gates on the header decoder, the correlator window, the tracker loop and the acquisition (power-trial-1)
=======================================================================================================================

Trial 1 takes measures 1, 2, 4 and part of 5 of the yield table
(``doc/plan.rst``, Power) on the RTL of fold-1.4: the header decoder's
rotation CORDICs, their feed and the soft values behind three gates, the
correlator's window and pair sums behind a gate opened by the word valid, a
nested gate over each phase tracker's loop, and a gate on the acquisition's
dwell patterns and candidates.
It was laid out from synthesis in a worktree of its own
(``make build/sacile_fid/final.gds``) and signed off at 800 MHz.

Before the layout, each gate's enabled share was counted on the workload's
RTL run and the saving estimated from the profile's clock power per flop
(1.2 uW at 800 MHz for the header decoder and the correlator): about 2.4 mW
for the header decoder, 1.3 mW for the window and sums, 0.2 mW for the tracker
loop and 0.2 mW for the acquisition, 4.1 mW in all.
The gate-level shares in the check's activity equal the RTL counts (6.6%,
7.1%, 4.2%, 70.4%, 8.4% of the locked slot's clock and 3.4%).

Result
------

Sign-off's power check gave 46.015 mW at 800 MHz against fold-1.4's
49.812 mW, 3.80 mW less, and 48.45 mW in the grade against 52.54 mW.
The grade's run was stopped by the machine's memory limit after its power check
had passed, while a second sign-off ran beside it, so its figure is the sum of
the check's per-instance file and the fixed SRAM figures (9.7 mW), the sum
that the profile reconciles with the report in every other run.
Every other check of the 800 MHz run passed but the power goal and
``record``; setup at SS was +115.2 ps and hold at FF +6.2 ps, and the
flow's final timing at 1176 ps was +33.9 ps.
The core tree's insertion rose to 292 ps at SS and its skew to 49 ps, both
within their limits.

At 800 MHz
----------

By class (mW), fold-1.4, 800 MHz against power-trial-1, 800 MHz

==============  ======  ======  ======
class           before  after   change
==============  ======  ======  ======
SRAM Liberty    17.232  17.224  -0.008
SRAM fixed      9.200   9.200   +0.000
flop clock pin  7.567   4.592   -2.975
combinational   7.164   7.036   -0.128
clock buffers   3.299   2.391   -0.908
flop data       1.987   1.987   +0.000
flop output     1.654   1.736   +0.083
leakage         1.088   1.098   +0.010
repair buffers  0.410   0.534   +0.124
hold buffers    0.161   0.158   -0.002
clock gates     0.034   0.041   +0.007
flop unsplit    0.017   0.018   +0.001
total           49.812  46.015  -3.796
==============  ======  ======  ======

By unit (mW), units that moved by 0.05 mW or more

======================  ======  ======  ======
unit                    before  after   change
======================  ======  ======  ======
clock tree u_clock_mux  2.671   0.794   -1.877
u_header_decoder        2.686   0.916   -1.770
u_correlator            13.891  13.056  -0.835
g_tracker               0.443   0.241   -0.202
u_acquisition           0.222   0.082   -0.140
u_frame_buffer          28.519  28.607  +0.088
clock gated subtrees    0.581   1.556   +0.975
======================  ======  ======  ======


The header decoder lost 1.77 mW and the core tree's own buffers 1.88 mW, of
which the gated subtrees took back 0.98 mW; the correlator lost 0.84 mW,
less than estimated, because the window and sums are open on 70% of cycles
and their data power stays.
The idle slot's adders (2.0 mW) were untouched, so trial 2 takes them next.
