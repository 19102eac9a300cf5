Release 1.0
===========

A fresh clone at commit ``a8589ee``, with an empty build folder, ran
``make signoff`` and then ``make release``.
The first rebuilt the layout from the RTL, ran the project's own checks and
the hand-off views, and ended in SIGNOFF PASS in 28 minutes.
The second ran the own checks and the hand-off again on the same build, and
sign-off under the release bars.
The final DEF is the same, byte for byte, as that of ``signoff-fifth`` and
``signoff-third``, so the layout figures are unchanged.

What changed since ``signoff-fifth``
------------------------------------

* The limits hold the die's bounding box to at most 40,000 um2 (``goals``).
* ``scan_shift`` carries the 560 ps pulse-width bound at both mux outputs.
  That adds one exception to the count (59 against 58), which the record
  compared and failed on in a trial run of this flow, so ``runs/signoff.csv``
  was written again by ``signoff run --only exceptions,record --record`` on
  that trial's layout before this run.
* The rate-switch simulation runs under traffic with the slowest relock cases,
  on the RTL, the synthesized netlist and the final netlist
  (``switch-traffic.rst``).
* ``make pulse-width`` measures the pulse widths at both mux outputs.
* The seven surviving mutants are proved equivalent in their units
  (``mutants.rst``); the proofs are not part of ``make signoff``.

Sign-off
--------

``make signoff``::

   PASS  size         2 of 2 items passed, 33 s
   PASS  bench        18 of 18 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  lvs          7 of 7 items passed, 445 s
   PASS  slack        72 of 72 items passed, 646 s
   PASS  gatesim      24 of 24 items passed, 746 s
   PASS  drc          3 of 3 items passed, 898 s
   PASS  mutants      2 of 2 items passed, 988 s
   PASS  ir           2 of 2 items passed, 1022 s
   PASS  rtl          7 of 7 items passed, 1241 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=39566 ... setup_slack_ns=0.039395 hold_slack_ns=0.009001 ... exceptions=59
   SIGNOFF PASS sacile_fid: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` does not apply in a clone without the locked limits beside it.
``signoff run --only lock`` in the working tree passed (2 of 2).

``make release`` (sign-off with ``--release``, 19 minutes on the same build)::

   PASS  bench        18 of 18 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  slack        72 of 72 items passed, 432 s
   PASS  gatesim      24 of 24 items passed, 557 s
   PASS  drc          3 of 3 items passed, 793 s
   PASS  mutants      2 of 2 items passed, 860 s
   PASS  rtl          7 of 7 items passed, 1030 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sacile_fid: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passed again in this run, and the hand-off views were written
again.

The figures equal those in ``runs/signoff.csv`` exactly (17 of 17 within the
record's 2%, and every value the same).
A first ``make release RECORD=1`` ended in ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``, after its own
checks had passed, so ``make release`` now leaves the record to ``make record``.
``signoff run --record`` on the same build then wrote ``runs/signoff.csv``
again, the same byte for byte, and ended in SIGNOFF PASS (27 passed, record
not compared).

Own checks
----------

=================================== ================================================= ======
Check                               Result                                            Status
=================================== ================================================= ======
Clock tree, rate A, SS and FF       292.7 and 189.7 ps insertion, 31.8 and 25.8 ps    PASS
                                    skew (limits 350 and 80)
Clock tree, rate B, SS and FF       292.0 and 189.3 ps insertion, 31.8 and 25.8 ps    PASS
SLVT share                          3.0% (2,389 of 80,322 cells, limit 32%)           PASS
Utilization at the start            53.7% of the free area (54 +/- 1)                 PASS
Scan shift                          16 chains on the final netlist                    PASS
Scan capture                        register-to-core hold at SS and FF                PASS
Rate switch, RTL                    59 checks                                         PASS
Rate switch, synthesized netlist    59 checks                                         PASS
Rate switch, final netlist          59 checks                                         PASS
Four-state reset, final netlist     45 checks                                         PASS
Pulse width at the mux outputs      every mode at SS and FF, worst +42.0 ps           PASS
Rate switch, hand-off netlist       59 checks                                         PASS
=================================== ================================================= ======

Relock in every rate-switch run, in valid words from the reset or switch to
the first locked output word (bound 16,128 words, 9 superframes)::

   [switch] segment 0 (pattern 15 from reset, rate A) relock: 7750 valid words, 4.32 superframes, bound 16128
   [switch] segment 1 (pattern 14 after a switch to B, rate B) relock: 7749 valid words, 4.32 superframes, bound 16128
   [switch] segment 2 (pattern 15 after a switch to A, rate A) relock: 7750 valid words, 4.32 superframes, bound 16128
   [switch] segment 3 (first stream of the two-stream case, rate B) relock: 2624 valid words, 1.46 superframes, bound 16128

Pulse width
-----------

Sign-off's slack check reads the ``set_min_pulse_width`` lines but times pulse
width only at register clock pins, so its report has no figure for the two mux
outputs.
``flow/pulse_width.tcl`` measures them from the timer's clock arrivals, one
mode and corner a run, with the open edge late and the close edge early and no
credit for the shared path.
Worst phase of each pin, in ps:

========== ====== ======================== ========= ====== =====
Mode       Corner Pin                      Clock     Width  Slack
========== ====== ======================== ========= ====== =====
rate_a     SS     ``u_join/Y``             clk_a     610.4  +50.4
rate_a     SS     ``u_select/Y`` (scan)    clk_a     602.0  +42.0
rate_a     FF     ``u_join/Y``             clk_a     618.7  +58.7
rate_a     FF     ``u_select/Y`` (scan)    clk_a     614.6  +54.6
rate_b     SS     ``u_join/Y``             clk_b     784.1  +224.1
rate_b     SS     ``u_select/Y`` (scan)    clk_b     775.7  +215.7
rate_b     FF     ``u_join/Y``             clk_b     792.6  +232.6
rate_b     FF     ``u_select/Y`` (scan)    clk_b     788.4  +228.4
scan_shift SS     ``u_join/Y``             clk_a     610.4  +50.4
scan_shift SS     ``u_select/Y`` (scan)    scan_clk  4967.4 +4407.4
scan_shift FF     ``u_join/Y``             clk_a     618.7  +58.7
scan_shift FF     ``u_select/Y`` (scan)    scan_clk  4979.0 +4419.0
========== ====== ======================== ========= ====== =====

Every worst phase is the low one.
In ``scan_shift`` the join carries both rate clocks, and clk_b's worst there is
+224.1 ps at SS.
The bound comes from the same ``set_min_pulse_width`` line in each mode's
constraints (``constraints/rate_a.sdc``, ``rate_b.sdc`` and
``scan_shift.sdc``).
Run on a copy of the rate A constraints with the bound raised to 615 ps, the
script failed on three phases (worst -13.0 ps at the scan mux) and exited 1.

Not run here
------------

* The mutant proofs (``tests/proofs/run.sh``) ran on their own in the working
  tree at the same RTL: 7 passed, 0 failed.
* No top-level run has read the hand-off views.
