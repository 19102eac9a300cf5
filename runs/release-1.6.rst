Release 1.6 sign-off (release-1.6)
==================================

Run ``release-1.6`` is release 1.6's sign-off: the register bridge across a
core reset and ``scan_en`` timed in scan shift (``runs/bridge-reset.rst``),
laid out from the RTL with each output's driver at its pin.

Layouts
-------

Three layouts of the mended RTL were built on the way, at 8 threads and
1176 ps; the flow's own figures after the final stage:

======================================= ============ ========= ========================================
Layout                                  Setup, SS    Hold, FF  Why the next one
======================================= ============ ========= ========================================
1: mended RTL, ``scan_en`` untimed      +33.5 ps     +11.2 ps  ``scan_en`` was timed on it (sign-off's
                                                               slack check, ``runs/bridge-reset.rst``)
2: ``scan_en`` timed (``1729a99``)      +24.9 ps     +9.2 ps   the hand-off read-back failed its six SS
                                                               views by 2.2 ps at ``m_axis_tuser[6]``
3: output drivers at their pins         +12.9 ps     +9.6 ps   the release layout
(``9448553``)
======================================= ============ ========= ========================================

On layout 2 the repair had left ``m_axis_tuser[6]``'s inverter at
(154.3, 3.0) um, 90 um of wire from its pin on the east edge, because its flop
stands west of the SRAM block (30 of the 75 ``m_axis`` flops lie outside the
output strip in this placement).
The timing model's earliest clock-to-output there was 2.2 ps below the routed
block's, over the check's 2 ps::

  handoff_check: FAIL sacile_fid rate_a ss m_axis_tuser[6] output_min on clk_a differs by -2.2 ps (model 452.1, block 454.3)

The flow now puts every output's buffer or inverter that drives its port alone
in the row next to the pin, as it does for the inputs' buffers (90 drivers),
so the long wire lies inside the model's arc; on layout 3 the read-back
passes 12 of 12, the largest difference 1.5 ps (``reg_rdata[3]`` output_max
in scan shift at SS).
Global routing left 3 tracks of overflow on 3 gcell edges, and detailed
routing ended with no violation.

Sign-off
--------

In the working tree at commit ``e588f97``, with the build of layout 3,
``make signoff RECORD=1 SWITCH_JOBS=4`` ran from 06:53 to 08:07, 74 minutes:

.. code-block:: text

   SIGNOFF PASS sacile_fid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sacile_fid_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  crossings    14 of 14 items passed, 160 s
   PASS  mutants      2 of 2 items passed, 1248 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release

Two earlier sign-off runs did not end so.
The first, on layout 2, failed ``design`` (the new bench run made 13, where
12 is the most) and ``crossings`` (with ``scan_en`` free in scan shift the
check saw the bypassed resets reach the flops as data); the cut-access sweep
went into the ``cut_read`` run and the reset crossing got an entry for scan
shift (``e513021``), and the next run passed ``sacile_fid`` with 28 checks.
The second, on layout 3, failed ``mutants`` at 25 of 30, because the proof of
mutant 5 ran out of time beside the project's checks (``runs/mutants.rst``,
Release 1.6); both configurations now carry ``patience = 2``.

``runs/signoff.csv`` holds this run's figures:

=============================================== ====================== ======================
Figure                                          ``sacile_fid``         ``sacile_fid_850``
=============================================== ====================== ======================
clk_a period                                    1.25 ns                1.176 ns
Power on the workload (goal)                    29.86 mW (33.0)        31.26 mW (34.7)
Release 1.5's power                             29.67 mW               31.06 mW
Setup at SS: rate_a, rate_b, scan shift         +93.6, +433.1,         +21.8, +427.0,
                                                +498.7 ps              +427.0 ps
Hold at SS and FF, every mode                   +35.1 and +9.3 ps      +35.1 and +9.3 ps
Static IR drop, VDD and VSS                     0.40%, 0.46%           0.43%, 0.49%
Placed cells (synthesized)                      82,183 (72,365)        82,183 (72,365)
Timed endpoints                                 104,986                104,986
Wire length                                     490,426 um             490,426 um
Coverage, lines and branches                    99.6%, 99.1%           99.6%, 99.1%
Mutants, all and control                        26 of 30, 14 of 20     26 of 30, 14 of 20
=============================================== ====================== ======================

The timed endpoints grew by the 14,803 SE pins and clock gate test enables
that ``scan_en`` now reaches in scan shift (release 1.5: 90,186).
The worst setup path at SS is the same class in both configurations, from a
peak detector's sign into the second tracker's vectoring CORDIC.

Own checks, from ``build/checks.log``:

======================================== ==========================================
Check                                    Result
======================================== ==========================================
Clock tree, rate_a at SS                 insertion 293.8 ps, skew 42.5 ps
Clock tree, rate_a at FF                 insertion 196.9 ps, skew 38.3 ps
Clock tree, rate_b at SS                 insertion 293.2 ps, skew 42.5 ps
SLVT share                               4.8% (3,919 of 82,183 cells)
Start utilization                        54.5% without spares, 55.1% with them
                                         (57.7% final without)
Scan shift                               every chain, ``cut_pending`` and 144 spare
                                         flops probed, PASS
Spare islands                            FAIL in the run (144 flops), PASS after
                                         the fix below and in the checks' rerun
Scan capture                             0 register-to-core hold misses at SS and FF;
                                         SRAM gate enables' worst hold 253.9 ps at SS,
                                         120.3 ps at FF
Pulse width, scan mux low phase at SS    605.3 ps at 1250 ps, 568.3 ps at 1176 ps
Switch simulation, RTL and both          full plan passes at both periods (113 checks);
netlists, no delays                      the reset plan on the routed netlist too
Four-state reset simulation              PASS (45 checks)
Hand-off read-back                       12 of 12, largest difference 1.5 ps
======================================== ==========================================

The spare check failed in the run on all 144 spare flops ("SE is not on
scan_en"): the hold repair of the newly timed ``scan_en`` put an HB1xp67 at
the head of its tree, and the check's trace stopped at it.
It now traces through hold buffers (``9d405b4``), and run alone on this
build's final database it passes::

  spares: 72 islands, 144 spare flops, 131.2 um2 of spares, 1.02% of the other cells' 12877.9 um2
  spares: farthest of 14625 registers from an island: 16.0 um (u_frame_buffer.format_valid$_SDFF_PP0_), bound 25.0 um
  spares: PASS

The target therefore ended with exit status 2 and ``checks and views: 145
lines with FAIL``, every one of them the spare check's.
``make signoff-scripts`` at ``cbab5bd`` then ran all the project's checks
again on the same build (08:25 to 08:33): exit status 0 and no line with FAIL,
the spare check included.

Hand-off and timed switch plans
-------------------------------

The hand-off built the views of layout 3 at both periods, read them back 12 of
12, and ran the switch simulation of the routed netlist without delays at both
periods and, with SDF delays, the full and aimed plans at 1176 ps, three seeds
at SS and three at FF:

=========== ========= ============ ===================== =====================================
Plan        Period    Corners      Result                Shortest phase at the scan mux
=========== ========= ============ ===================== =====================================
Full        1176 ps   SS, FF       6 of 6 pass, 115      SS high 589.7, low 582.7 ps;
                                   checks each           FF high 586.8, low 587.1 ps
Aimed       1176 ps   SS, FF       6 of 6 pass, 51 each  as the full plan
=========== ========= ============ ===================== =====================================

Release 1.5 gave 582.9 ps at SS and 586.8 ps at FF at 1176 ps.
The window plan and the plans at 1250 ps with delays were not run on this
layout.

Abstract
--------

``make build/sacile_fid/handoff/sacile_fid.lef`` in a fresh clone at
``d618fab`` (release 1.5, 12 minutes at 4 threads) built release 1.5's
abstract, and ``scripts/compare_lef.py`` read it against this layout's::

  compare_lef: PASS, frame and 258 pins alike, obstructions differ on 0 layers

``make release`` was not run for release 1.6.
The mutation check's note gives 83.3% for the design's own bench alone, as in
release 1.5, so under the release bars that check would fail as it did there.
