First full sign-off run
=======================

The layout was taken through the clock tree, repair at SS and FF in every mode,
global and detailed routing on M1 to M7, fill and the GDS merge, and the whole
``signoff run`` was run on it (06:48 to 07:34).
Its netlist was synthesized before the monitor registers and the read-data
change, so the checks that compare the netlist with the RTL (``rtl``,
``gatesim``) judged an older RTL.
The run ended in SIGNOFF FAIL: 22 checks passed and 7 failed.

======================== ======= ======= ======= ======= ======= =======
Mode                     Setup   Setup   Setup   Hold    Hold    Hold
                         SS      TT      FF      SS      TT      FF
======================== ======= ======= ======= ======= ======= =======
rate_a (ps)              +47.5   +381    +437    +35.0   +20.7   +4.6
rate_b (ps)              +387    +548    +602    +35.0   +20.7   +4.6
scan_shift (ps)          +649    +820    +914    +35.0   +20.7   +4.6
======================== ======= ======= ======= ======= ======= =======

============================================ ===============================
Figure                                       Value
============================================ ===============================
Die                                          195.8 x 202.0 um
Placed cells                                 80,078
Utilization of the free area                 53.7% at the start, 56.6% final
Core insertion delay and skew, SS, pin to    293 ps and 31.8 ps
flop (``scripts/check_clock_tree.py``)
Static IR drop                               0.40% (2.8 mV), estimate
SLVT share                                   3.6%
Power, workload                              49.2 mW
DRC and LVS                                  pass
Router markers                               1 (Corner_Spacing, M1)
============================================ ===============================

The IR drop and power rest on the SRAM's fixed 1.15 mW and its typical-only
view, so they are estimates.

Failing checks and their causes:

* ``crossings``: the scan stitch hangs a lockup latch on the first stage of the
  bridge's answer synchronizer, and synthesis builds the scan bypass of
  ``fid_reset_sync`` as an OA222 whose ``rst_n`` arc stays live in functional
  mode, so ``rst_n`` reaches 2,312 core pins.
* ``electrical``: one hold buffer drives 0.3223 ns against 0.32 ns at SS, and
  five ports have no buffer.
* ``rtl`` and ``gatesim``: the netlist is older than the RTL. That holds for
  ``gatesim``; the register difference in ``rtl`` stayed on the present
  netlist and had another cause (``signoff-second.rst``).
* ``routing``: one M1 corner-spacing marker. A finishing pass in the route stage
  left 0 markers on the rebuilt layout, and ``--only routing`` passed on it.
* ``mutants``: the bench of that time caught 20 of 30. The present bench passes
  the check (26 of 30 and 16 of 20).
* ``record``: no row in ``runs/signoff.csv`` yet.

Each open miss stands in ``signoff/pending``.
A second full run on the present RTL was started and stopped before it ended,
so it gave no figures.
