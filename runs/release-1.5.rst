Release 1.5 sign-off from a clean checkout (release-1.5)
========================================================

Run ``release-1.5`` is release 1.5's sign-off from a clean checkout: the SRAM
clock gates (``doc/plan.rst``, Superframe buffer and Power), with the scan
capture bench that sign-off's coverage and mutation checks run beside the
locked testbench (``runs/mutants.rst``, Release 1.5).
Release 1.4's abstract, the reference of ``make lef-compare``, is the one
rebuilt from ``424ce3b`` for run ``release-1.5-signoff``.

``make signoff RECORD=1``
-------------------------

A fresh clone at commit ``1233fdd``, with an empty build folder and an empty
``HOME``, ran ``make signoff RECORD=1`` (no ``LEF_REFERENCE``, so the
abstract was compared in the release run below).
It built the layout from the RTL at 1176 ps and signed off both
configurations, with the project's checks and the hand-off beside them:

.. code-block:: text

   SIGNOFF PASS sacile_fid: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sacile_fid_850: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 2467 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release

The whole target took 183 minutes (18:03 to 21:06) and ended with exit status
0 and ``checks and views: 0 lines with FAIL, see build/checks.log``; its
hand-off ran the timed full and aimed plans at 1176 ps, 12 of 12 passing.
``lock`` has nothing to compare in a clone; ``signoff lock`` passes in the
working tree.
The layout and the two sign-off runs took 109 minutes (18:03 to 19:52),
beside the timed switch plans of the next section and another sign-off.
``runs/signoff.csv`` came out byte for byte as committed, and the final DEF is
byte for byte that of run ``release-1.5-signoff`` (``ba50eee``), whose
figures therefore stand for this run (``runs/release-1.5-signoff.rst``):

=============================================== ====================== ======================
Figure                                          ``sacile_fid``         ``sacile_fid_850``
=============================================== ====================== ======================
clk_a period                                    1.25 ns                1.176 ns
Power on the workload (goal)                    29.67 mW (33.0)        31.06 mW (34.7)
Release 1.4's power                             44.01 mW               46.35 mW
Setup at SS: rate_a, rate_b, scan shift         +112.0, +451.5,        +40.2, +451.5,
                                                +560.9 ps              +489.1 ps
Hold at SS and FF, every mode                   +31.6 and +8.2 ps      +31.6 and +8.2 ps
Static IR drop, VDD                             0.56%                  0.59%
Placed cells (synthesized)                      82,238 (72,380)        82,238 (72,380)
Wire length                                     482,336 um             482,336 um
Coverage, lines and branches                    99.6%, 99.1%           99.6%, 99.1%
Mutants, all and control                        26 of 30, 14 of 20     26 of 30, 14 of 20
=============================================== ====================== ======================

The mutation check caught 26 of 30 and 14 of 20 in each configuration, with
mutant 20 caught by the scan capture bench, so ``tb/pending`` is empty; by the
locked testbench alone the figure is 83.3%.

Own checks, from ``build/checks.log``:

======================================== ==========================================
Check                                    Result
======================================== ==========================================
Clock tree, rate_a at SS                 insertion 292.7 ps, skew 36.1 ps
Clock tree, rate_a at FF                 insertion 189.4 ps, skew 31.8 ps
Clock tree, rate_b at SS                 insertion 292.1 ps, skew 36.1 ps
SLVT share                               3.9% (3,239 of 82,238 cells)
Start utilization                        54.5% without spares, 55.1% with them
Scan shift                               every chain, ``cut_pending`` and 148 spare
                                         flops probed, PASS
Hand-off read-back                       12 of 12 pass, largest difference 1.4 ps
Spare islands                            74 islands, 148 flops, 134.9 um2 (1.05%),
                                         farthest register 15.9 um
Scan capture                             0 register-to-core hold misses at SS and FF;
                                         SRAM gate enables' worst hold 189.1 ps at SS,
                                         92.0 ps at FF
Pulse width, scan mux low phase at SS    605.3 ps at 1250 ps, 568.3 ps at 1176 ps
Switch simulation, RTL and both          full plan passes at both periods (113 checks);
netlists, no delays                      the reset plan on the routed netlist too
Four-state reset simulation              PASS
======================================== ==========================================

Timed switch plans
------------------

The switch simulation ran the full, aimed and window plans on the routed
netlist with SDF delays, three seeds at SS with the late delays and three at
FF with the early ones, at 1250 and 1176 ps, on the layout of run
``release-1.5-signoff`` (the same DEF), with ``make switch-timed`` and
``make switch-window`` at ``ba50eee``'s switch bench, which is unchanged
since.
The hand-off of this run and of the release run below ran the full and aimed
plans at 1176 ps again.

=========== ========= ============ ===================== =====================================
Plan        Period    Corners      Result                Shortest phase at the scan mux
=========== ========= ============ ===================== =====================================
Full        1176 ps   SS, FF       6 of 6 pass, 115      SS high 589.6, low 582.9 ps;
                                   checks each           FF high 586.8, low 587.1 ps
Aimed       1176 ps   SS, FF       6 of 6 pass, 51 each  as the full plan
Window      1176 ps   SS, FF       6 of 6 pass, 40 each  as the full plan
Full        1250 ps   SS, FF       6 of 6 pass, 115      SS high 626.6, low 619.9 ps;
                                   checks each           FF high 623.8, low 624.1 ps
Aimed       1250 ps   SS, FF       6 of 6 pass, 51 each  as the full plan
Window      1250 ps   SS, FF       6 of 6 pass, 40 each  as the full plan
=========== ========= ============ ===================== =====================================

In every window run 12 changes were aimed at the select windows and none
cleared before the hand-over.
Release 1.4 gave 582.8 and 587.1 ps at 1176 ps, and 619.8 and 624.1 ps at
1250 ps.
A full plan took 60 to 87 minutes with delays, beside the other runs.
All 36 runs passed.


``make release``
----------------

A second fresh clone at commit ``df3a7ef`` (the same design, with the
records since), with an empty build folder and an empty ``HOME``, ran ``make
release SWITCH_JOBS=6`` with release 1.4's abstract as ``LEF_REFERENCE``.
It rebuilt the layout from the RTL (its final DEF equals this run's byte for
byte) and ran both configurations under the release bars:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 4023 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL sacile_fid (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sacile_fid_850 (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

At a release the mutation check counts the locked testbench alone, without
the scan capture bench, and finds the same 25 of 30 as run
``release-1.5-signoff``: mutant 20 survives, since the locked testbench holds
``scan_mode`` at 0 and never toggles ``scan_clk``.
The check's own note says that mutants changing only scan mode are set aside,
and this one is not.
No ``tb/pending`` row can stand for it: under ``make signoff`` the check
passes, and a row under which nothing fails fails that run (a probe with a row
for the passing ``design`` check gave ``nothing fails under the pending row
sacile_fid:design: remove the row``), while ``--release`` allows no open row.
Every other check passed in both configurations, ``record`` among them, so
the figures of ``runs/signoff.csv`` were met again.

Its own checks and views: the hand-off read-back passed 12 of 12,
``compare_lef: PASS, frame and 258 pins alike, obstructions differ on 0
layers`` against release 1.4's abstract, and the clock tree, SLVT share,
utilization, spare, scan capture, scan shift, reset, pulse width and
no-delay switch checks gave this run's figures again; ``build/checks.log``
holds no line with FAIL.
The hand-off's timed full and aimed plans at 1176 ps passed 12 of 12 again,
with the same shortest phases (582.9 ps at SS, 586.8 ps at FF).
``make release`` took 143 minutes (19:53 to 22:16) beside other runs and
ended with make's error status from the two sign-off verdicts.

Continuous integration
----------------------

``scripts/ci.sh`` now runs in three lanes side by side (the sign-off function
checks; the flow with the checks on the placed design and both early runs at
once; the model, unit tests and simulations).
``.ci/run`` in a fresh clone at ``1e5379e`` with an empty ``HOME`` passed 16
of 16 in 1,060 seconds (18 minutes), beside the release run's last six timed
switch simulations; the function lane took 736 s and each early run 774 s.
A first run of the same structure at ``7db4082``, beside two sign-offs and twelve
simulations (load about 35 on 15 cores) passed 16 of 16 in 2,160 seconds.
