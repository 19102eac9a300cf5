Release 1.3 (release-1.3)
=========================

Release 1.3 is ECO 2 on the spare-cell base (``doc/plan.rst``, Spare cells and
ECO 2).
Its release run has three parts:

1. Release 1.2's abstract, the reference of ``make lef-compare``: a fresh
   clone at release 1.2's commit ``e011aa2``, with an empty build folder and
   an empty ``HOME``, ran ``make build/sacile_fid/handoff/sacile_fid.lef`` in
   11 minutes, which built 1.2's layout from its RTL and wrote the abstract.
2. ``make signoff RECORD=1``: a fresh clone at commit ``952f592``, with an
   empty build folder and an empty ``HOME``, and that abstract as
   ``LEF_REFERENCE``.
   It rebuilt the base from the RTL at the grade's 1176 ps, applied ECO 2 to
   the base's final DEF, ran the four sign-off configurations one after the
   other with the project's own checks on both builds and ECO 2's hand-off
   beside them, and wrote the four configurations' figures to
   ``runs/signoff.csv``.
   It took 118 minutes.
3. ``make release``: a second fresh clone at commit ``89470a1``, with an
   empty ``HOME`` and a copy of the second part's build folder (without its
   sign-off folders and simulations), the same reference abstract.
   ``89470a1`` adds ``make switch-plans``, ``make handoff-base`` and
   ``make clock-extraction``, makes ``make handoff`` write ECO 2's views by
   default and rebuild them when ECO 2's constraints change, and adds the
   record of ``switch-eco2``; it changes no layout input, and make rebuilt no
   layout stage.
   It ran the four configurations under the release bars, with the own checks
   and ECO 2's hand-off beside them (the views written again), in 93 minutes.

The second part ended so:

.. code-block:: text

   SIGNOFF PASS sacile_fid: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sacile_fid_850: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sacile_fid_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sacile_fid_eco2_850: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   checks and views: 0 lines with FAIL, see build/checks.log

The third part ended in SIGNOFF PASS for all four, ``record`` passing
against ``runs/signoff.csv`` in each:

.. code-block:: text

   SIGNOFF PASS sacile_fid: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sacile_fid_850: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sacile_fid_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sacile_fid_eco2_850: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

and its own checks passed again, with no line with FAIL in ``build/checks.log``:
the 12 read-back runs, the comparison with 1.2's abstract and the 12 timed
switch runs at 1176 ps among them.

``lock`` has nothing to compare in a clone that stands apart from the locked
files; ``signoff run --only lock`` passes in the working tree for all four
configurations, run again after the release run.
``record`` has no row to compare with in a recording run.
The figures written to ``runs/signoff.csv`` are byte for byte those already
committed from runs ``base-1.3`` and ``eco2``, so the file did not change, and
the base's figures (setup, hold, wire length, power) equal ``base-1.3``'s: the
layout is rebuilt exactly.

CI (``.ci/run``, the README's test command) from a fresh clone at
``df47bf9`` with an empty ``HOME`` passed 14 of 14 steps in 17 minutes, ECO
2's ``lock,design,bench`` among them.

Sign-off figures
----------------

=============================== ============== ============== =================== ==============
Figure                          ``sacile_fid`` ``_850``       ``sacile_fid_eco2`` ``_eco2_850``
=============================== ============== ============== =================== ==============
clk_a period                    1.25 ns        1.176 ns       1.25 ns             1.176 ns
Setup at SS: rate_a             +99.3 ps       +27.5 ps       +99.3 ps            +27.5 ps
Setup at SS: rate_b, scan shift +438.8, +684.4 +438.8, +610.4 +438.8, +684.4      +438.8, +610.4
Hold at SS and FF, every mode   +35.7, +12.0   +35.7, +12.0   +35.8, +9.4         +35.8, +9.4
Power (estimate)                49.9 mW        52.7 mW        49.9 mW             52.7 mW
IR drop (estimate)              0.60%          0.63%          0.60%               0.63%
Synthesized and placed cells    72,455, 83,827 the same       72,328, 83,827      the same
Wire length                     496,852 um     496,852 um     496,961 um          496,961 um
Router and deck violations      0 and 0        0 and 0        0 and 0             0 and 0
Mutants, all and control        28/30, 16/20   28/30, 16/20   28/30, 17/20        28/30, 17/20
Coverage, lines and branches    99.6%, 99.4%   the same       99.6%, 99.4%        the same
=============================== ============== ============== =================== ==============

ECO 2's synthesized cells are those of the patched RTL's synthesis, which
``equiv`` compares with the ECO netlist; the placed cells are the base's.

ECO 2's goals, the same in both of its configurations:

================ ====== =========
Figure           Goal   Measured
================ ====== =========
cells_added      0      0
cells_removed    0      0
cells_moved      0      0
cells_resized    0      0
nets_rerouted    40     6
================ ====== =========

``frozen`` found 0 changes against the base's final DEF in base layers,
placement, pins, pin order, outline, ports and the layers M5 to M7 and V4 to
V6.
``equiv`` proved the ECO netlist equal to the patched RTL's synthesis, and
``rtl`` passed against the patched RTL, 1,536 of its 44,407 compare points
resting on random cycles (1,488 of 44,410 on the base).

ECO 2's mutant survivors are the same mutations as release 1.2's: square bit
1, the answer synchronizer's first stage, ``read_pending`` inverted,
``agree_with_kept`` inverted and the third miss (``runs/mutants.rst``).
``tests/proofs/run.sh`` of the patched copy proved all seven of its mutant
proofs equivalent again on the patched RTL (7 passed, 0 failed, 11 minutes).

Own checks
----------

Every check of ``make signoff``'s list passed on both builds
(``build/checks.log``).

======================================== ======================================= =======================================
Check                                    Base                                    ECO 2
======================================== ======================================= =======================================
Clock tree, rate_a at SS                 insertion 277.6 ps, skew 44.1 ps        insertion 283.9 ps, skew 44.9 ps
SLVT share                               3.8% (3,225 of 83,827 cells)            the same
Start utilization                        54.5% without spares, 55.1% with them   the same
Spare islands                            73 islands, 146 flops, 1.03%,           the same, ``spare_00_aoi21`` and
                                         farthest register 15.8 um               ``spare_00_flop_0`` in use
Scan shift, 16 chains                    PASS, ``cut_pending`` and 146 spare     PASS, the rate register at chain 13,
                                         flops probed                            position 770
Scan capture                             PASS at SS and FF                       PASS at SS and FF
Switch, RTL and both netlists, no        109 checks each, PASS                   110 checks each, PASS (patched
delays, 1250 and 1176 ps                                                         benches)
Reset simulation, final netlist          PASS                                    PASS
Static pulse, scan mux low phase at SS   605.3 ps (1250), 568.3 ps (1176)        605.3 ps (1250), 568.3 ps (1176)
======================================== ======================================= =======================================

ECO 2's hand-off:

======================================== ==========================================================
Check                                    Result
======================================== ==========================================================
Views written                            abstract, GDS, netlist, parasitics, and each mode's SDC and
                                         SS and FF models at 1250 and 1176 ps, from ECO 2's database
Hand-off read-back, 12 runs              PASS; every pin on its edge, largest difference 1.4 ps
Abstract against release 1.2's           PASS, frame and 258 pins alike, no obstruction differs
Switch of the hand-off netlist           110 checks at 1250 and at 1176 ps, PASS
Timed switch at 1176 ps, full plan       3 of 3 seeds at SS and 3 at FF, 112 checks each, PASS
Timed switch at 1176 ps, aimed plan      3 of 3 seeds at SS and 3 at FF, 48 checks each, PASS
Shortest phase, scan mux, timed, 1176 ps 582.9 ps at SS (low), 586.8 ps at FF (high)
======================================== ==========================================================

Every change of the timed runs cleared in cycle 2 of the new clock, its third
edge, and every segment relocked within the bound.
The views' SDC files hold ECO 2's constraints (the rate register's bounds and
hold exceptions name ``spare_00_flop_0``).

Clock insertion of ECO 2 against the base
-----------------------------------------

ECO 2's clock report reads 6.3 ps more insertion at SS than the base's, with
the same tree.
``make clock-extraction`` (``flow/clock_extraction.tcl``) traced it on this
run's build: it extracts the final database as the flow wrote it and, apart,
the final DEF read into a fresh database, as ECO 2's final stage reads its
spliced DEF, and reports clk_a's late arrival at SS in rate_a at every 25th
core register.

========================== ============================ ============================ ===========================
Build                      From the database            From the DEF                 Root net resistors
========================== ============================ ============================ ===========================
Base                       mean 262.7 ps, latest 276.6  mean 269.0 ps, latest 284.1  158 and 183
ECO 2                      mean 268.8 ps, latest 283.9  mean 268.8 ps, latest 283.9  183 and 183
========================== ============================ ============================ ===========================

The base read from its own DEF times the tree 6.3 ps later, as ECO 2 does, and
ECO 2 adds 0.2 ps or less: the same wires, read back from DEF, are extracted
into a finer resistor network (183 resistors on the root net instead of 158)
with about 14% more resistance.
The difference is the project's own extraction, not ECO 2's wiring; sign-off
extracts both from DEF, and its setup slacks of the base and ECO 2 are equal.
The probe fails on an unknown source (``CLOCK_SOURCES="db spef"`` gives
``spef: no result`` and a failing exit).

Not run
-------

* The full and aimed plans with delays at 1250 ps and the plans without
  delays are not part of ``make signoff``; they ran on this run's build as
  ``switch-eco2``.
* The window plan is not part of ``make signoff`` either (``make
  switch-window``, run ``eco2``).
* The base's own hand-off views (``make handoff-base``) were not built; the
  release's views are ECO 2's.
