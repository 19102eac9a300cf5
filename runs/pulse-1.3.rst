Scan mux low phase for release 1.3 (pulse-1.3)
==============================================

In the 850 MHz grade, release 1.2 keeps only 7.2 ps of low phase at the scan mux
output (``u_clock_mux.u_scan_select.u_select/Y``).
At 1176 ps and SS the static figure is 567.2 ps against the 560 ps bound, and
PLL A must hold 48.4% to 50.6%.
These trials looked for clock path cell choices and placements that widen that
phase without adding a cell.
Each trial was measured on release 1.2's routed database, and the two kept
changes are now part of ``flow/cts.tcl``.

Where the 20.6 ps go
--------------------

Each phase loses the spread between the late arrival of its opening edge and the
early arrival of its closing edge.
On 1.2's extracted wires at SS, the rate clock's rise reaches the scan mux
output between 68.4 and 81.5 ps after the ``clk_a`` edge, and its fall between
72.1 and 89.1 ps.
The low phase therefore loses 89.1 - 68.4 = 20.7 ps, and the high phase loses
81.5 - 72.1 = 9.4 ps.
The shared path is about 85 ps long: the port's driver, the rate root BUFx4f,
the gate, the join and the scan mux.

A chain model of the kit's Liberty tables gives the same figures within 0.2 ps
(567.4 and 578.6 ps).
The model was switched over one piece at a time, which splits the low phase's
loss as follows.

==================================================== =========
Part of the low phase's loss at SS, 1176 ps           ps
==================================================== =========
Fall slower than rise along the path (nominal)        7.0
5% derate on both edges                               8.1
Pin capacitance ranges, least for early timing        4.7
Conditional arcs of the gate and the scan mux         0.8
Total                                                 20.6
==================================================== =========

The scan mux is the largest single term.
Its A1 arc falls in 27.5 ps and rises in 23.7 ps at its load, and it drives the
core root's BUFx24, whose input ranges from 1.77 to 2.35 fF.
The ICG's clock pin (1.47 to 2.21 fF) loads the rate root in the same way.

Liberty arcs at the path's own slews and loads
----------------------------------------------

The table gives the late rise and fall of each candidate and its cost to each
phase (late opening edge less early closing edge, derated).
It lists only the flavours and sizes that came close.

========================= ============ ============ ========== ===========
Stage and cell             Rise (ps)    Fall (ps)    Low cost   High cost
========================= ============ ============ ========== ===========
Rate root BUFx4f, SLVT     18.3         19.3         4.2        2.0
Rate root BUFx6f, SLVT     16.5         17.6         3.8        1.6
Gate ICGx1, SLVT           12.7         13.0         2.3        1.8
Gate ICGx1, RVT            20.5         20.1         2.9        3.7
Gate ICGx4DC, SLVT         11.4         12.0         2.1        1.1
Join OR2x2, SLVT, A        17.0         19.6         4.8        -0.5
Join OR2x4, SLVT, A        22.2         27.3         7.9        -2.4
Scan mux AO22x2, SLVT, A1  23.7         27.5         8.7        4.2
Scan mux AO22x2, SLVT, A2  24.3         26.9         7.4        5.4
Scan mux AO22x1, SLVT, A2  29.6         30.8         7.7        7.9
========================= ============ ============ ========== ===========

Every kit cell of these functions falls more slowly than it rises at these
loads, so no cell choice offsets the path's imbalance.
Each RVT or LVT cell adds more derate than it moves between the phases.
The DC clock gates are slightly faster, but their clock pin of 5.9 fF costs the
stage ahead of them more than they gain.
Larger joins are worse, because their fall grows faster than their rise.
Two choices remain, and each is worth about 1 ps:

- The gate can be clocked straight from its pin.
  The rate root then drives only the mux flops' buffer, and the gate's edges
  lose the root's 4.2 ps of low phase cost.
  In exchange the port's driver, which now also carries the gate's clock pin,
  takes about 6 ps longer to reach the gate.
  A BUFx4 in place of the BUFx4f keeps that load low, because it now drives a
  single buffer.
- A1 and A2 of the AO22 are the two inputs of one AND, so the rate clock can
  enter on A2, whose fall is 1.3 ps nearer its rise.
  The mode select then takes A1, and the function is the same.

A smaller core root (BUFx12 or BUFx8 in place of the BUFx24) halves the scan
mux's load and was measured as well.

Trials
------

Each trial applied its edits to a copy of 1.2's ``final.odb`` with ``make
pulse-trial`` (``flow/pulse_trial.tcl``) and then measured with
``flow/pulse_width.tcl``.
Each mode, corner and period ran on its own, as ``make pulse-width`` runs them.
A cell swap keeps the extracted wires, since its pins stay where they were.
A net whose pins changed is estimated from the placement instead, and every other
net keeps its extracted wires (``scripts/merge_spef.py``).
With no edit, re-estimating the five nets of 1.2's shared path moved the figures
by at most 0.4 ps, and the scan mux low phase stayed at 567.2 ps.

The table gives the scan mux output at 1176 ps except where it names the join.
Rate B's figures do not depend on the rate A period.

===== ========================================= ====== ====== ====== ====== ====== ======
Trial Edits on 1.2's database                   SS     SS     Join   FF     SS     Rate B
                                                high   low    SS low low    1250   SS low
                                                                            low
===== ========================================= ====== ====== ====== ====== ====== ======
A     None (release 1.2, extracted)             578.6  567.2  575.9  578.4  604.2  778.2
B     Gates on their pins                       577.9  567.9  576.6  578.4  604.9  778.7
C     B, rate roots BUFx4                       578.4  568.3  576.9  578.6  605.3  779.1
D     C, scan mux clock on A2                   577.0  569.3  576.7  579.4  606.3  780.1
E     C, core root BUFx12                       579.6  569.1  576.9  579.2  606.1  779.9
E8    C, core root BUFx8                        580.0  569.3  576.9  579.4  606.3  780.2
F     D, core root BUFx12                       578.3  570.0  576.7  579.8  607.0  780.8
G     C, gates ICGx1 LVT                        576.8  568.3  577.0  578.7  605.3  779.0
H     Rate roots BUFx6f only                    578.7  567.6  576.3  578.7  604.6  778.6
I     Scan mux clock on A2 only                 577.3  568.2  575.7  579.1  605.2  779.2
J     C, scan mux AO22x1 with clock on A2       574.8  569.1  576.8  578.9  606.1  779.9
===== ========================================= ====== ====== ====== ====== ====== ======

Every trial passed every ``pulse_width`` run.
The model from the Liberty tables had given trials A, B, C and I within 0.3 ps
of the measured low phase.

Trial D was also measured in scan_shift at SS.
The join's clk_a phases there equal rate_a's, and the scan clock's phases did
not change (4997.3 and 4966.2 ps).
D was then run once more through ``make pulse-trial`` (folder
``build/trials/chosen``), which gave the same figures in all twelve runs:

.. code-block:: text

   pulse_trial: 6 nets estimated (_028776_, clk_a, clk_b, clknet_0_clk_a, clknet_0_clk_b, u_clock_mux.u_scan_select.functional_clk)
   merge_spef: 6 extracted nets replaced by estimates in build/trials/chosen/final.spef
   pulse_width: rate_a ss clk_a 1176 ps u_clock_mux.u_scan_select.u_select/Y clk_a low width 569.3 required 560.0 slack 9.3

The tree, skew and hold
-----------------------

The same databases were timed in every mode at SS and FF, with the clock arrival
report of ``flow/clock_report.tcl`` and ``scripts/check_clock_tree.py``.

===== ================== ============= ============= ===============
Trial Insertion, SS (ps) Skew, SS (ps) Hold, FF (ps) Hold, SS (ps)
===== ================== ============= ============= ===============
A     281.2              34.9          +5.67         +11.19
C     268.6              35.0          +5.67         +11.19
D     269.4              34.9          +5.67         +11.19
F     274.3              35.8          +5.61         +9.67
E8    284.4              36.9          +5.25         +7.89
===== ================== ============= ============= ===============

The worst hold at FF is the SRAM write-data pin of release 1.2 in every trial.
In C and F, paths to and from the mux's own flops kept their slacks (hold
+20.2 ps at FF).
The gates' enable check in C has 360 ps of hold at SS (342 ps in A) and 684 ps
of setup (715 ps in A).

The mux flops' clock in C lands 12 ps later than in A (307.3 against 295.2 ps
late at SS), because the rate root now starts from a slower edge at the port
and is smaller.
The core registers land 12.6 ps earlier, so the mux flops are about 39 ps later
than the latest core register, where release 1.2 had 14 ps.
The mux flops are left out of the core skew target.
Of the paths between the two groups, the rate select crossing and ECO 2's rate
register read the enables under one-period bounds that leave far more than
that.

Chosen
------

The clock tree stage now makes trial D:

- Each gate's clock pin is moved from the rate root's net to its port net after
  the tree is built, and ``clock_rate_root_buffer`` is a BUFx4.
- The scan mux's A1 and A2 nets are exchanged, so the rate clock enters on A2.

On 1.2's database this raises the scan mux low phase at SS from 567.2 to
569.3 ps at 1176 ps (slack 9.3 ps) and from 604.2 to 606.3 ps at 1250 ps.
The high phase drops from 578.6 to 577.0 ps, and the join's low phase rises
from 575.9 to 576.7 ps.
The duty cycle of PLL A that the grade tolerates would move from 48.4% to
50.6% to 48.6% to 50.8%.
Insertion shortens by 11.8 ps, and skew and hold do not move.

The core root stays a BUFx24.
A smaller root buys another 0.7 ps (F against D) but costs 1.5 ps of hold at
SS and 5 ps of insertion in this tree.
A different root would also change what the tree builder makes, and these
trials could not measure that.
No trial reached the 573 ps that an even split of the two phases' losses would
give, because every candidate cell falls more slowly than it rises.

The clock tree stage from 1.2's placed database
-----------------------------------------------

``flow/cts.tcl`` with both changes ran from a copy of 1.2's ``placed.odb`` in
``build/cts_run``, and it exited cleanly.
Its warnings are the same kinds and counts as in 1.2's stage log.
Its ``cts:`` lines, the mux cells' places among them, are 1.2's but for these
two:

.. code-block:: text

   cts: u_clock_mux.u_scan_select.functional_clk on u_clock_mux.u_scan_select.u_select/A2, _028776_ on A1
   cts: gates on their pins, rate roots now BUFx4_ASAP7_75t_SL before the mux flops

The saved DEF has ``clk_a ( PIN clk_a ) ( clkbuf_0_clk_a A ) ( u_clock_mux.u_gate_a.u_icg CLK )`` and the same for ``clk_b``.
The stage's own report on placement wires shows the mux flops later than the
core tree, as in the trials.
The latest clk_a sink, ``u_clock_mux.u_sync_a.second_stage[0]``, is at 305.9 ps
(292.4 ps in 1.2), and the earliest core register is at 194.5 ps (204.9 ps).

Not checked
-----------

- The figures are trials on 1.2's routed database, with the changed nets'
  wires estimated and nothing rerouted.
  The flow was not run past the clock tree stage, so the 1.3 base's own
  figures may differ by the usual spread of a new tree and route.
  Repair, routing, the pulse widths of the rebuilt layout and sign-off
  remain to be run.
- The timed switch simulation was not rerun.
- The ``clk_a`` and ``clk_b`` ports now load the gate's clock pin as well as the
  rate root (about 2.7 fF of pins in place of 1.0 fF).
  The timing models' clock pin capacitance will grow with it, and the top's
  clock driver should be checked against it.
- The pin exchange on the scan mux changes the netlist against the RTL's port
  map but not its function.
  The equivalence check of the routed netlist was not run on it.
- The measurement takes the scan mux's late fall from its slowest arc, which
  holds only with ``scan_mode`` high (27.4 ps, against 26.0 ps for the slowest
  arc that functional mode can reach on A1).
  That costs the low phase about 1.5 ps, and it was left as the timer gives it.
