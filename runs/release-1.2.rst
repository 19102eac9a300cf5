Release 1.2 (release-1.2)
=========================

A fresh clone at commit ``e011aa2``, with an empty build folder and an empty
``HOME``, ran ``make signoff RECORD=1`` and then ``make release``.
The first rebuilt the layout from the RTL at the grade's 1176 ps, ran both
sign-off configurations one after the other with the project's own checks and
the hand-off beside them, and wrote both configurations' figures to
``runs/signoff.csv`` (committed as ``b17fdf7``).
It took 47 minutes and ended in SIGNOFF PASS for both:

.. code-block:: text

   SIGNOFF PASS sacile_fid: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sacile_fid_850: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   checks and views: 0 lines with FAIL, see build/checks.log

``lock`` has nothing to compare in a clone that stands apart from the locked
files; ``signoff run --only lock`` passes in the working tree for both
configurations.
``record`` has no row to compare with in a recording run.
The second, ``make release`` at commit ``b17fdf7`` (which adds only the
recorded figures) on the same build, rebuilt nothing, ran both under the
release bars in 32 minutes, and ended in SIGNOFF PASS for both with 28 checks
passed each, ``record`` among them; its own checks and hand-off passed again.

The final DEF of the clone is byte for byte that of the working tree's build
from the same sources (``build/sacile_fid``, run ``signoff-prerelease``), so the
layout is rebuilt exactly.

Sign-off figures
----------------

====================================== ====================== ======================
Figure                                 ``sacile_fid``         ``sacile_fid_850``
====================================== ====================== ======================
clk_a period                           1.25 ns                1.176 ns
Setup at SS: rate_a, rate_b, scan      +100.6, +379.9,        +28.8, +379.9,
shift                                  +670.0 ps              +596.0 ps
Hold at SS and FF, every mode          +10.7 and +5.9 ps      +10.7 and +5.9 ps
Power on the workload (estimate)       49.5 mW                52.3 mW
Static IR drop (estimate)              0.48%                  0.51%
Mutants caught                         28 of 30, 16 of 20     28 of 30, 16 of 20
Coverage, lines and branches           99.6%, 99.4%           99.6%, 99.4%
Synthesized and placed cells           72,455 and 82,122      the same
DRC deck, router                       0 and 0 violations     the same
====================================== ====================== ======================

The worst setup path in the grade runs between stages 0 and 1 of a vectoring
CORDIC (``y_stage[0][2]`` to ``y_stage[1][16]``), and the worst hold at FF is an
SRAM write-data pin.

Own checks
----------

Every check of ``make signoff``'s own list passed on the release build
(``build/checks.log``).

==================================== ==========================================================
Check                                Result
==================================== ==========================================================
Clock tree, rate_a at SS             Skew 34.9 ps, insertion 281.2 ps (rate_b 35.0 and 280.0)
SLVT share                           3.8% (3,141 of 82,122 cells)
Utilization at the start             54.5% of the free area; 57.7% final
Scan shift, every chain              PASS; ``cut_pending`` is chain 15, position 95, and its
                                     probe checked 878 cycles
Scan capture                         PASS at SS and FF
Switch simulation, RTL and both      109 of 109 checks at 1250 ps and at 1176 ps, each
netlists                             netlist, full plan
Timed switch simulation, 1176 ps     47 of 47 checks in each of three seeds at SS and at FF;
                                     scan mux shortest phase 581.4 ps at SS, 586.3 ps at FF
                                     (join 584.8 and 587.3 ps)
Reset simulation, final netlist      PASS
Pulse width at the mux outputs       Scan mux low phase at SS 604.2 ps (1250 ps) and 567.2 ps
                                     (1176 ps); join 612.9 and 575.9 ps
Hand-off read-back, 12 runs          Every pin on its edge; largest difference 1.4 ps
Abstract against release 1.1's       ``make lef-compare``: PASS, frame and 258 pins alike, no
                                     obstruction differs
==================================== ==========================================================

The abstract was compared with release 1.1's, as built by its own release run
from commit ``0b1eb31``, once, on this build.

Before the release
------------------

The working tree ran both whole sign-off runs on the same sources before the
release (``signoff-prerelease``): all checks passed but ``record``, whose rows
then were release 1.1's, and the figures were those above.
The surviving mutants (10, 18, 96, 99, 101 and 102 in this draw) are the
mutations proved equivalent for release 1.0, and ``tests/proofs/run.sh`` proved
all seven again on this RTL (``runs/mutants.rst``).

Not run
-------

The DRC deck ran on 84 of the die's 420 windows.
The timed switch simulation ran the aimed plan; the full plan with delays ran
only on release 1.1's layout (``switch-850``).

Continuous integration
----------------------

``.ci/run`` in a fresh clone at ``e011aa2`` with an empty ``HOME`` passed 11 of
11 checks in 17 minutes, run at low priority beside the release's sign-off;
the grade's ``lock,design,bench`` and its early run are among them.
