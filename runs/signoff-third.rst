Third full sign-off run
=======================

``make signoff`` in a fresh clone of the repository at commit ``539cc35``, with
an empty build folder: synthesis, the layout to GDS and the project's checks,
then the whole ``signoff run`` (41 minutes in all, layout at 8 threads).
It judged the packed sign bits of the Hadamard search and the router starting
at M2, the two changes that run ``signoff-second`` led to.
The layout is the same as that of the build it was compared with (the final DEF
is byte for byte equal), so the flow repeats at a fixed thread count.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 490 s
   PASS  lvs          7 of 7 items passed, 628 s
   PASS  electrical   19 of 19 items passed, 672 s
   PASS  slack        72 of 72 items passed, 686 s
   PASS  gatesim      24 of 24 items passed, 742 s
   PASS  routing      6 of 6 items passed, 1190 s
   PASS  ir           2 of 2 items passed, 1251 s
   PASS  drc          3 of 3 items passed, 1287 s
   PASS  mutants      2 of 2 items passed, 1366 s
   PASS  rtl          7 of 7 items passed, 1577 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN sacile_fid (not signed off): 27 passed; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable in the fresh clone, which has no copy of the locked
limits beside it; the runs in the working tree compare them and pass.
The only open item was the record, which a ``--record`` run writes.

What the run says and leaves out, from its notes:

* ``drc`` ran the deck on 84 of the die's 420 windows; 34,038 markers in 13
  rules that stock blocks also break were not judged.
* ``rtl`` compared with ``scan_en`` at 0, without the scan outputs, and 1,504 of
  44,275 compare points rest on 20,000 random cycles, not on a proof.
* IR drop and power rest on the SRAM's fixed 1.15 mW and its typical-only view,
  and are estimates; paths through the SRAMs are estimates for the same reason.

Figures
-------

Setup and hold slack, worst path, TNS 0 in every mode and corner:

======================== ======= ======= ======= ======= ======= =======
Mode                     Setup   Setup   Setup   Hold    Hold    Hold
                         SS      TT      FF      SS      TT      FF
======================== ======= ======= ======= ======= ======= =======
rate_a (ps)              +39.4   +353    +422    +28.4   +20.7   +9.0
rate_b (ps)              +379    +518    +587    +28.4   +20.7   +9.0
scan_shift (ps)          +614    +798    +898    +28.4   +20.7   +9.0
======================== ======= ======= ======= ======= ======= =======

The setup columns give the worst late check of each mode and corner, setup or
recovery. In scan_shift that is the recovery of ``reg_rst_n`` at the clock
mux's synchronizer; the worst setup path proper there has +812, +920 and +981 ps
(read from run ``signoff-fifth``, on the same layout).
The worst setup path at SS runs inside the phase tracker's vectoring CORDIC
(``x_stage[0][3]`` to ``y_stage[1][17]``); the worst hold path at FF is a scan
hop into a flop's SI.

============================================ ===============================
Figure                                       Value
============================================ ===============================
Die                                          195.9 x 202.0 um, 39,566 um2
Placed cells                                 80,322 (71,063 without buffers and ties)
Utilization of the free area                 53.7% at the start, 56.7% final
(``scripts/check_utilization.py``)
Core insertion delay and skew, pin to flop,  292.7 ps and 31.8 ps at SS, 189.7 ps and 25.8 ps at FF
rate_a (``scripts/check_clock_tree.py``)
The same, rate_b                             292.0 ps and 31.8 ps at SS, 189.3 ps and 25.8 ps at FF
Static IR drop                               0.43% VDD (3.04 mV), 0.41% VSS (estimate)
SLVT share (``scripts/check_slvt_share.py``) 3.0% (2,389 of 80,322 cells)
Power, workload at TT                        49.3 mW (estimate)
Wire on M1                                   0 um
Coverage, lines and branches                 99.6% and 99.4%
Mutation check                               26 of 30 and 14 of 20 caught
============================================ ===============================

The project's checks beside it passed on the final netlist: scan shift through
all 16 chains, scan capture timing (no register-to-core hold miss at SS or FF),
the rate-switch simulation (14 checks) and the four-state reset simulation
(45 checks).
