Release 1.4 sign-off from a clean checkout (release-1.4)
========================================================

Run ``release-1.4`` is release 1.4's sign-off from a clean checkout: ECO 2
folded into the RTL, the new clock gates and the idle slot's selects
(``doc/plan.rst``, Rate register and Power).
Release 1.3's abstract, the reference of ``make lef-compare``, was first
rebuilt in a fresh clone at 1.3's commit ``fa5ea92`` with
``make build/sacile_fid_eco2/handoff/sacile_fid.lef`` (about 30 minutes at 4
threads); it equals the abstract of run ``release-1.3`` byte for byte.

``make signoff RECORD=1``
-------------------------

A fresh clone at commit ``6b17143``, with an empty build folder and an empty
``HOME``, ran ``make signoff RECORD=1`` with that abstract as
``LEF_REFERENCE``.
It built the layout from the RTL, signed off both configurations with the
project's checks and the hand-off beside them, and wrote both
configurations' figures to ``runs/signoff.csv``, in 92 minutes:

.. code-block:: text

   SIGNOFF PASS sacile_fid: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sacile_fid_850: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   checks and views: 0 lines with FAIL, see build/checks.log

``lock`` has nothing to compare in a clone; ``signoff lock`` passes in the
working tree.
The clone's final DEF is byte for byte that of run ``power-trial-2``.

====================================== ====================== ======================
Figure                                 ``sacile_fid``         ``sacile_fid_850``
====================================== ====================== ======================
clk_a period                           1.25 ns                1.176 ns
Power on the workload (goal)           44.01 mW (44.9)        46.35 mW (47.4)
Release 1.3's power                    49.93 mW               52.67 mW
Setup at SS: rate_a, rate_b, scan      +104.9, +436.9,        +33.2, +434.7,
shift                                  +506.5 ps              +434.7 ps
Hold at SS and FF, every mode          +27.0 and +8.9 ps      +27.0 and +8.9 ps
IR drop                                0.45%                  0.47%
Placed cells (synthesized)             83,220 (72,406)        83,220 (72,406)
Wire length                            493,617 um             493,617 um
Router DRC, deck                       0, 0                   0, 0
Coverage, lines and branches           99.6%, 99.1%           99.6%, 99.1%
Mutants, all and control               26 of 30, 14 of 20     26 of 30, 14 of 20
====================================== ====================== ======================

Own checks
----------

======================================== ==========================================
Check                                    Result
======================================== ==========================================
Clock tree, rate_a at SS                 insertion 299.7 ps, skew 29.4 ps
Clock tree, rate_a at FF                 insertion 197.8 ps, skew 29.6 ps
Clock tree, rate_b at SS                 insertion 298.7 ps, skew 29.4 ps
SLVT share                               3.6%
Start utilization                        54.5% without spares, 55.1% with them
Spare islands                            72 islands, 144 flops, 131.2 um2 (1.02%),
                                         farthest register 16.1 um
Scan capture                             0 register-to-core hold misses at SS and FF
Scan shift                               every chain and every spare flop probed, PASS
Pulse width, scan mux low phase at SS    605.3 ps at 1250 ps, 568.3 ps at 1176 ps
Switch simulation, RTL and both          full plan passes at both periods; the reset
netlists                                 plan on the routed netlist too
Four-state reset simulation              45 checks pass
Hand-off read-back                       12 of 12 pass, largest difference 1.1 ps
Abstract against release 1.3's           PASS, frame and 258 pins alike, no
                                         obstruction differs
======================================== ==========================================

The static pulse widths equal release 1.3's (605.3 and 568.3 ps), so the
gates added below the mux change nothing ahead of it.

Timed switch simulation
-----------------------

``make handoff`` ran the full and aimed plans on the routed netlist with SDF
delays at the grade's 1176 ps, three seeds at SS with the late delays and
three at FF with the early ones: 12 of 12 pass (113 checks in each full plan,
49 in each aimed plan), every change clearing on the new clock's third edge.
The shortest core clock phase at the scan mux was 582.8 ps at SS and 587.1 ps
at FF (release 1.3: 582.9 and 586.8 ps); a full plan took 34 to 44 minutes
with delays.

Window and 1250 ps plans
------------------------

After the sign-off run, the same build ran ``make switch-window`` (the window
plan with SDF at SS and FF, both periods, three seeds each) and
``make switch-timed SWITCH_PLANS=aimed SWITCH_CLK_A_PERIOD=1250``.
All 12 window runs passed, each with 12 changes aimed at the select windows
and none cleared before the hand-over, and all six aimed runs at 1250 ps
passed (49 checks each), with the shortest phase at the scan mux 619.8 ps at
SS and 624.1 ps at FF.
A first attempt that started both targets at once in the same tree failed
before any simulation, because both rewrote the build's period file; they
were then run one after the other.

Power against fold-1.4
----------------------

``scripts/power_profile.py`` (the script of ``make power-profile``) on this
run's sign-off folders wrote ``runs/power-profile/release-1.4-800.rst`` and
``-850.rst``, and ``scripts/power_compare.py`` set them against fold-1.4's
profiles.
The flop clock pins, the clock tree's buffers and the combinational cells
take the saving.
The gated subtrees gain because the tree buffers behind the new gates count
there, and the repair and hold buffers gain 0.19 mW at 800 MHz.

By class (mW), fold-1.4, 800 MHz against release-1.4, 800 MHz

==============  ======  ======  ======
class           before  after   change
==============  ======  ======  ======
SRAM Liberty    17.232  17.232  +0.000
SRAM fixed      9.200   9.200   +0.000
flop clock pin  7.567   4.533   -3.034
combinational   7.164   5.097   -2.067
clock buffers   3.299   2.313   -0.986
flop data       1.987   1.949   -0.038
flop output     1.654   1.725   +0.071
leakage         1.088   1.103   +0.015
repair buffers  0.410   0.551   +0.141
hold buffers    0.161   0.205   +0.044
clock gates     0.034   0.039   +0.005
flop unsplit    0.017   0.060   +0.044
total           49.812  44.007  -5.804
==============  ======  ======  ======

By unit (mW), units that moved by 0.05 mW or more

======================  ======  ======  ======
unit                    before  after   change
======================  ======  ======  ======
u_correlator            13.891  11.181  -2.710
clock tree u_clock_mux  2.671   0.835   -1.835
u_header_decoder        2.686   0.921   -1.765
g_tracker               0.443   0.226   -0.217
u_acquisition           0.222   0.082   -0.140
u_frame_buffer          28.519  28.576  +0.057
clock gated subtrees    0.581   1.433   +0.852
======================  ======  ======  ======

By class (mW), fold-1.4, 850 MHz against release-1.4, 850 MHz

==============  ======  ======  ======
class           before  after   change
==============  ======  ======  ======
SRAM Liberty    18.313  18.313  +0.000
SRAM fixed      9.700   9.700   +0.000
flop clock pin  8.019   4.749   -3.270
combinational   7.477   5.320   -2.157
clock buffers   3.495   2.431   -1.064
flop data       2.077   2.042   -0.034
flop output     1.726   1.800   +0.074
leakage         1.088   1.103   +0.015
repair buffers  0.428   0.575   +0.147
hold buffers    0.168   0.214   +0.046
clock gates     0.036   0.041   +0.006
flop unsplit    0.018   0.063   +0.046
total           52.544  46.352  -6.191
==============  ======  ======  ======

By unit (mW), units that moved by 0.05 mW or more

======================  ======  ======  ======
unit                    before  after   change
======================  ======  ======  ======
u_correlator            14.564  11.678  -2.886
clock tree u_clock_mux  2.838   0.888   -1.950
u_header_decoder        2.844   0.965   -1.879
g_tracker               0.463   0.236   -0.227
u_acquisition           0.235   0.087   -0.148
u_frame_buffer          30.150  30.209  +0.059
clock gated subtrees    0.607   1.496   +0.889
======================  ======  ======  ======

Timed full plan at 1250 ps
--------------------------

The same build then ran ``make switch-timed SWITCH_PLANS=full
SWITCH_CLK_A_PERIOD=1250`` at commit ``6b17143``'s switch bench.
Five runs passed (113 checks each) and one failed:

.. code-block:: text

   [switch] aiming a change to B at output word 78489 (no word, after the superframe's last word, superframe word 1792)
   [switch] no request within 40 reg_clk cycles can be aimed at output word 78489
   [switch] FAIL: clk_a period 1250 ps, seed 3, plan full, 77 passed, 1 failed, 1686 s

The failure is the bench's, not the design's: every check of the first 14
changes passed, and the run stopped when the bench could not plan the 15th.
A request is passed over when its select would reach a first stage within
25 ps of the old clock's edge, and the bench tries the next 40 reg_clk falling
edges.
At 1250 ps, reg_clk (9.999140 ns in seed 3) is eight clk_a periods within
0.9 ps, so the select's phase against clk_a moves by less than 1 ps from one
candidate to the next, and all 40 fell inside the guard band.
At 1176 ps the phase moves by half a period each reg_clk cycle, so this
cannot happen there.

The bench now stretches one low phase of reg_clk by a third of the old
clock's period and plans again when no candidate clears the guard, as its
reset plan already did (commit ``e536a91``).
A run that aims every change on the first try takes the same path as before.
With the changed bench the same seed passed (113 passed), after one stretch
of 0.417 ns.
``make switch-timed SWITCH_PLANS=full SWITCH_CLK_A_PERIOD=1250`` then ran all
six again on this build at that commit: 6 of 6 pass (113 checks each), with
one stretch in SS seed 3 and none elsewhere, every change clearing on the new
clock's third edge.
The shortest core clock phase at the scan mux was 619.8 ps at SS and 623.8 ps
at FF (the aimed plan's 619.8 and 624.1 ps).
The first attempt's failed run stays in this record as the bench's miss.

``make release``
----------------

A fresh clone at commit ``2afaf96`` (the same design as ``6b17143``, with the
records since), on a copy of the sign-off run's build and with an empty
``HOME``, ran ``make release LEF_REFERENCE=...`` with release 1.3's abstract.
Nothing was rebuilt, since no input of a stage had changed.
Both configurations passed under the release bars, with ``record`` comparing
their figures with ``runs/signoff.csv`` as the recording run wrote it, and the
project's checks, the hand-off views, their read-back, the comparison of the
abstract and the timed full and aimed plans at 1176 ps ran again beside them,
in 77 minutes:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sacile_fid: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sacile_fid_850: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``build/checks.log`` has no line with FAIL: clock tree, SLVT share,
utilization, spare islands, scan capture and shift, the switch simulation of
the RTL and both netlists with the reset plan, the four-state reset
simulation, the pulse widths, the hand-off read-back (12 of 12), the abstract
against release 1.3's (PASS, 258 pins alike, obstructions differ on 0 layers)
and the 12 timed runs at 1176 ps (113 checks in each full plan, 49 in each
aimed plan) all passed with the figures above.
The clone carried neither the unit test of the window and pair sums nor the
switch bench's change above, which came after it.

CI from a fresh clone at ``e536a91`` (the unit test of the window and pair
sums and the switch bench's change included) passed 14 of 14 in 16 minutes.
