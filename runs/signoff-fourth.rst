Fourth full sign-off run
========================

``make signoff`` in a fresh clone at commit ``4295a50`` on a newly set-up
machine, with an empty build folder: synthesis, the layout to GDS, the project's
checks and the whole ``signoff run``, in 27 minutes (layout at 8 threads).
It ended in SIGNOFF PASS with ``runs/signoff.csv`` beside it, so the
``record`` check passed in the same run.
``lock`` was not applicable, since the clone has no copy of the locked limits
beside it.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 108 s
   PASS  gatesim      24 of 24 items passed, 855 s
   PASS  drc          3 of 3 items passed, 1047 s
   PASS  mutants      2 of 2 items passed, 1166 s
   PASS  rtl          7 of 7 items passed, 1310 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sacile_fid: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The final DEF is byte for byte that of run ``signoff-third``, and every figure
equals that run's (``signoff-third.rst``): setup +39.4 ps at SS in rate_a,
hold +9.0 ps at FF, die 39,566 um2, 53.7% of the free area at the start, skew
31.8 ps and insertion 292.7 ps at SS, IR drop 0.43% (estimate), SLVT 3.0%.
The project's checks beside it passed: clock tree, SLVT share, utilization,
scan shift through all 16 chains, scan capture, and the rate-switch and reset
simulations of the final netlist.

The mutation check drew the same survivors as run ``signoff-third``
(``mutants.rst``), and the notes on what the run leaves out are those of that
run: the DRC deck on 84 of 420 windows, the register comparison with
``scan_en`` at 0 and 1,504 compare points on random cycles, and IR drop, power
and SRAM paths as estimates.
