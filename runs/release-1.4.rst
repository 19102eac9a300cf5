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

Not run yet
-----------

``make release`` and the timed full plan at 1250 ps on this layout are still
to come.
CI from a fresh clone at ``259ea4b`` (the same design, with documents since)
passed 14 of 14 in 20 minutes.
