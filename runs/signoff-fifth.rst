Fifth full sign-off run
=======================

``make signoff`` in a fresh clone at commit ``f61e110``, with an empty build
folder, in 24 minutes (layout at 8 threads).
It was the first whole run with the ECO stage in the flow, the hand-off views
and the bench's checks for the freeze survivors (``mutants.rst``), and it
ended in SIGNOFF PASS, with the ``record`` check passing against
``runs/signoff.csv``.
``lock`` was not applicable in the clone; ``signoff run --only lock`` in the
working tree at the same commit compared the locked limits and passed.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 88 s
   PASS  gatesim      24 of 24 items passed, 630 s
   PASS  drc          3 of 3 items passed, 827 s
   PASS  mutants      2 of 2 items passed, 911 s
   PASS  rtl          7 of 7 items passed, 1131 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sacile_fid: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ECO stage found no miss on the extracted wires and kept the routed design:

.. code-block:: text

   eco: ss setup 29.88 hold 28.46
   eco: ff setup 413.86 hold 10.16
   eco: no setup or hold miss on the extracted wires, design unchanged

So the final DEF is byte for byte that of runs ``signoff-third`` and
``signoff-fourth``, and the layout's figures are theirs (``signoff-third.rst``).
The bench on the routed and synthesized netlists (``gatesim``), which now holds
the new checks, passed all 24 items.

====================================== =============== ===============
Figure                                 signoff-fourth  signoff-fifth
====================================== =============== ===============
Mutation check, all modules            26 of 30        28 of 30
Mutation check, control logic          14 of 20        15 of 20
Lines and branches covered             99.6%, 99.4%    99.6%, 99.4%
Bench on the RTL, sign-off's time      108 s           88 s
====================================== =============== ===============

The seven survivors are those read as equivalent in ``mutants.rst``; none
was proved so.
``make handoff`` wrote the six timing models, the abstract and the constraints,
and the rate-switch simulation of the handed-off netlist passed (14 checks).
The notes on what the run leaves out are those of run ``signoff-third``: the
DRC deck on 84 of 420 windows, the register comparison with ``scan_en`` at 0
and 1,504 compare points on random cycles, and IR drop, power and SRAM paths
as estimates.
