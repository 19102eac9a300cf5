Release 1.1
===========

A fresh clone at commit ``0b1eb31``, with an empty build folder, ran
``make signoff RECORD=1`` and then ``make release``.
The first rebuilt the 1.0 layout from the RTL, ran ECO 1 on its final
database, ran the project's own checks on both builds and both hand-offs
beside the two sign-off runs, and wrote the figures of both configurations to
``runs/signoff.csv``.
It took 47 minutes and ended in SIGNOFF PASS for ``sacile_fid`` and for
``sacile_fid_eco1``.
The second ran the same checks and hand-offs again on that build, beside
sign-off under the release bars for both.

The final DEF of 1.0 is the same, byte for byte, as that of ``release-1.0``,
and the ECO's final DEF the same as that of ``eco1`` in the working tree, so
the figures of ``eco1.rst`` stand.

Sign-off
--------

``make signoff RECORD=1``, ``sacile_fid``::

   PASS  bench        18 of 18 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  slack        72 of 72 items passed, 538 s
   PASS  gatesim      24 of 24 items passed, 701 s
   PASS  drc          3 of 3 items passed, 988 s
   PASS  mutants      2 of 2 items passed, 1090 s
   PASS  rtl          7 of 7 items passed, 1326 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS sacile_fid: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``sacile_fid_eco1``::

   PASS  bench        18 of 18 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  frozen       7 of 7 items passed, 307 s
         note: placement: frozen.except allows 12 changes
         note: clock_tree: frozen.except allows 1 changes
   PASS  slack        72 of 72 items passed, 437 s
   PASS  equiv        6 of 6 items passed, 519 s
   PASS  gatesim      24 of 24 items passed, 666 s
   PASS  drc          3 of 3 items passed, 879 s
   PASS  mutants      2 of 2 items passed, 937 s
   PASS  rtl          7 of 7 items passed, 1092 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... setup_slack_ns=0.039395 hold_slack_ns=0.008939 ... cells_added=18 cells_removed=12 cells_moved=0 nets_rerouted=58
   SIGNOFF PASS sacile_fid_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``record`` does not apply to a recording run, and ``lock`` does not apply in a
clone without the locked limits beside it; ``signoff run --only lock`` of both
configurations passed in the working tree.
``equiv`` proves the ECO's netlist against the patched RTL's synthesized
netlist, and ``rtl`` compares it with the patched RTL.

============================== ================ ================
Figure                         ``sacile_fid``   ``sacile_fid_eco1``
============================== ================ ================
Setup slack (worst scene)      +39.4 ps         +39.4 ps
Hold slack (worst scene)       +9.0 ps          +8.9 ps
Synthesized cells              71,111           71,467
Cell area                      12,670 um2       12,671 um2
Wire length                    488,022 um       488,089 um
Static IR drop, VDD            0.43%            0.43% (estimate)
Coverage, lines and branches   99.6%, 99.4%     99.6%, 99.4%
Mutants, all and control       28/30, 15/20     28/30, 17/20
============================== ================ ================

The ECO's mutants are drawn over the patched RTL.
Its five survivors are the same mutations as five of the seven survivors of
1.0 (the square bit, the answer synchronizer, the read hold, ``agree_with_kept``
and the third miss), in units that the patch does not touch, and their proofs
in ``mutants.rst`` hold for them.

Own checks
----------

On each build: the clock tree, SLVT share, utilization, scan shift through
every chain, scan capture, the switch simulation of the RTL, the synthesized
and the final netlist (59 checks each, the ECO's with the patched bench), the
reset simulation (45 checks) and the pulse widths in every mode at SS and FF
all passed.
Each hand-off's switch simulation passed (59 checks), and each was read back
at the stand-in top in every mode at SS and FF with the largest difference
1.2 ps.
The ECO's hand-off also ran the timed switch simulation at SS and FF, 61
checks passing at each, with the phases given in ``eco1.rst``.

Release bars
------------

``make release`` on the same build took 37 minutes, with the own checks and
both hand-offs passing again beside it::

   PASS  mutants      2 of 2 items passed, 786 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sacile_fid: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 1004 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sacile_fid_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``record`` compared the figures of each configuration with the
``runs/signoff.csv`` that the first run wrote, which the working tree now
holds; the rows of ``sacile_fid`` are unchanged from ``release-1.0``.

Not checked
-----------

* ``lock`` in the clone (it passed in the working tree).
* ``make ci`` ran in a clone of its own, not in this one: through
  ``.ci/run`` with an empty HOME at commit ``e225339``, 11 of 11 checks passed
  in 7 minutes, the ECO's ``design`` and ``bench`` on the patched copy among
  them.
