Base of release 1.3 (base-1.3)
==============================

The base of release 1.3 is release 1.2's RTL laid out again with the spare
fabric in its base layers (``doc/plan.rst``, Spare cells).
A fresh clone at commit ``cf26791``, with an empty build folder and an empty
``HOME``, ran ``make signoff RECORD=1`` with release 1.2's abstract as the
reference of ``make lef-compare``.
It rebuilt the layout from the RTL at the grade's 1176 ps, ran both sign-off
configurations with the project's own checks and the hand-off beside them, and
wrote both configurations' figures to ``runs/signoff.csv``.
It took 65 minutes and ended in SIGNOFF PASS for both:

.. code-block:: text

   SIGNOFF PASS sacile_fid: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sacile_fid_850: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   checks and views: 1 lines with FAIL, see build/checks.log

``lock`` has nothing to compare in a clone; ``signoff lock`` passes in the
working tree.
The one failing line is the timed switch simulation at SS, seed 1, which meets
the early clearing edge that ECO 2 fixes (below).
The clone's final DEF is byte for byte that of the working tree's build from
the same sources.

Sign-off figures
----------------

====================================== ====================== ======================
Figure                                 ``sacile_fid``         ``sacile_fid_850``
====================================== ====================== ======================
clk_a period                           1.25 ns                1.176 ns
Setup at SS: rate_a, rate_b, scan      +99.3, +438.8,         +27.5, +438.8,
shift                                  +684.4 ps              +610.4 ps
Hold at SS and FF, every mode          +35.7 and +12.0 ps     +35.7 and +12.0 ps
Power                                  49.9 mW                52.7 mW
IR drop                                0.60%                  0.63%
Placed cells                           83,827                 83,827
Wire length                            496,852 um             496,852 um
Router DRC                             0                      0
Mutants, all and control               28 of 30, 16 of 20     28 of 30, 16 of 20
====================================== ====================== ======================

Against release 1.2 at 850 MHz, setup lost 1.3 ps and hold at FF gained
6.2 ps; power rose by 0.42 mW, of which the plan puts about 0.25 mW on the
spare flops' clock, the rest on the re-layout.
Global routing ended with 86 tracks of overflow on 78 gcell edges (84 in 1.2)
and detailed routing with none.

Own checks
----------

======================================== ==========================================
Check                                    Result
======================================== ==========================================
Clock tree, rate_a at SS                 insertion 277.6 ps, skew 44.1 ps
Clock tree, rate_a at FF                 insertion 182.5 ps, skew 38.0 ps
SLVT share                               3.8%
Start utilization                        54.5% without spares, 55.1% with them
Spare islands (``make spare-check``)     73 islands, 146 flops, 133.0 um2 (1.03%),
                                         farthest register 15.8 um
Scan shift                               16 chains of up to 919 flops,
                                         ``cut_pending`` and the 146 spare flops
                                         probed, PASS
Static pulse, scan mux, 1176 ps, SS      high 577.2 ps, low 568.3 ps
Static pulse, scan mux, 1250 ps, SS      high 614.2 ps, low 605.3 ps
Hand-off read-back, 12 runs              PASS
Abstract against release 1.2's           PASS, frame and 258 pins alike
Switch, RTL and both netlists, no delays PASS at 1250 and 1176 ps
Timed switch, aimed plan, FF seeds 1-3   PASS
Timed switch, aimed plan, SS seeds 2-3   PASS
Timed switch, aimed plan, SS seed 1      FAIL: 4 of 22 writes cleared before the
                                         hand-over
======================================== ==========================================

The skew at SS is 44.1 ps against 34.9 ps in release 1.2, within the 80 ps
target; the tree now has 146 more sinks, spread over the islands.

Clock pulse
-----------

Run ``pulse-1.3`` found on release 1.2's database that taking the rate clock
on the scan mux's A2 input, whose fall lies nearer its rise, widens the low
phase, and that clocking the gates straight from their pins widens it further.
The base carries the first change.
The second was tried on the base and taken out again: the timed switch
simulation at SS then failed as above, and the gate change was suspected,
since it moves the mux flops' clock about 12 ps later.
The base without it fails in the same way, so the suspicion was wrong; the
failure is the select window that ``runs/switch-window.rst`` times at 38.5 ps
at SS on release 1.2's layout, and the aimed plan's back-to-back changes
(0.849 to 0.868 ns after a clk_b edge) fall in it here.
The gate change stays out, because its later mux clock also costs the
crossings into the core about 25 ps of setup for 1.1 ps of low phase.
The base's low phase at SS and 1176 ps is 568.3 ps, 1.1 ps above release 1.2's.

Checks seen to fail
-------------------

* ``flow/spare_check.tcl`` on release 1.2's final database: no spare cells,
  and a register 10^9 um from an island (2 faults).
* ``scripts/scan_shift.sh`` with ``spare_40_flop_0`` moved five places in a
  copy of the order file: its probe reads the wrong bit from cycle 632.
* ``scripts/check_utilization.py --spares-from`` on a DEF without spares.

Not checked
-----------

* The full plan of the timed switch simulation ran on release 1.2's layout
  only (``runs/switch-window.rst``), not on the base.
* The spare gates' use: only ECO 2's flop and AOI21 have been wired (``eco2``).
