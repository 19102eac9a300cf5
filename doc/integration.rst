Sacile-FID integration notes
============================

``sacile_fid`` is handed to the channel as one flat hard block in ASAP7, with
the channel's clock-generation block in the notch of its L.
This page tells you how to place it, feed it and time it at the top.
The ports and registers are in ``interface.rst``, the function, clocking and
floorplan in ``plan.rst``.

Hand-off views
--------------

``make handoff`` writes the views from the final database into
``build/sacile_fid/handoff``, and ``make signoff`` builds them too.
The views keep release 1.2's names.
The layout serves two rate A clocks, so the abstract, GDS, netlist and
parasitics serve both, while the constraints and timing models of each mode
come twice: with ``clk_a`` at 1250 ps (800 MHz) under the names of earlier
releases, and at 1176 ps for the 850 MHz grade with ``_850`` in the name.
From release 1.4 each mode's constraints hold the rate register's own, and
the written SDC files hold them too.
Release 1.6's views come from its one layout (run ``release-1.6``),
release 1.5's from its commit (``d618fab``, run ``release-1.5``), release 1.4's from
its commit (``424ce3b``, run ``release-1.4``), and release 1.3's are ECO 2's,
written at its commit (``fa5ea92``).

==================================== ==================================================================
File                                 Contents
==================================== ==================================================================
``sacile_fid.odb``                   The routed database, in the place-and-route tool's format
``sacile_fid.def``                   The routed design as DEF
``sacile_fid.gds``                   The layout, cells merged; the SRAMs stay empty cells of their own
``sacile_fid.lef``                   Abstract: pins, supply pins, and blockages on M1 to M7 over the L
``sacile_fid.v``                     The routed netlist, with scan stitched
``sacile_fid.spef``                  Parasitics of the routed wires
``sacile_fid_MODE.sdc``              The constraints of each mode at 800 MHz, port budgets resolved
``sacile_fid_MODE_CORNER.lib``       A timing model of each mode at SS and at FF, at 800 MHz
``sacile_fid_850_MODE.sdc``          The constraints of each mode in the 850 MHz grade
``sacile_fid_850_MODE_CORNER.lib``   A timing model of each mode at SS and at FF, in the grade
``sacile_fid_scan_chains.txt``       Length and inversion of each scan chain
``switch_PERIOD/switch.log``         The rate-switch simulation of the routed netlist, no delays
==================================== ==================================================================

MODE is ``rate_a``, ``rate_b`` or ``scan_shift``, CORNER is ``ss`` or
``ff``, and PERIOD is ``1250`` or ``1176``.
The timed switch simulations of the routed netlist, with SDF delays at SS and
FF at the grade's 1176 ps and three seeds a corner, are in
``build/sacile_fid/sims/switch_timed_PLAN_ss_1`` to ``_3`` and
``switch_timed_PLAN_ff_1`` to ``_3``, where PLAN is ``full`` or ``aimed``.

Changes in 1.2
~~~~~~~~~~~~~~

The layout is built from the RTL with ECO 1 of release 1.1 folded in, which
sets what ``m_axis_tlast`` and ``m_axis_tuser`` carry after a rate change that
cuts a superframe (``interface.rst``, Rate change).
It is closed with ``clk_a`` at 1176 ps and keeps the outline and notch of 1.1.
The pins stay on their edges, but their places along each edge come from the
layout, so compare the abstract with that of 1.1 before you reuse the top's
wiring (Comparing the abstract, below).
The views of the 850 MHz grade are new.

Changes in 1.3
~~~~~~~~~~~~~~

Release 1.3's base is release 1.2's design laid out again with 73 islands of
spare cells, and its abstract equals 1.2's (run ``base-1.3``).
ECO 2 changes the rate change's clearing edge to the new clock's third edge
(``interface.rst``, Rate change from release 1.3), in metal and vias only.
Against the base it changes six nets, routed with M1 to M4 and the vias
VIA12, VIA23 and VIA34, so the masks that differ are M1 to M4 and V1 to V3.
The base layers, the placement and every layer from V4 up are the base's
(sign-off's frozen check, run ``eco2``).
Release 1.3's views come from ECO 2's database (run ``release-1.3``).

Changes in 1.4
~~~~~~~~~~~~~~

Release 1.4 builds ECO 2's rate register from the RTL, so the layout is new
from synthesis, with release 1.3's outline, notch, pins, SRAM places and grid,
and its abstract is compared with 1.3's (``make lef-compare``).
The function and every cycle at the ports and registers are 1.3's, which the
lockstep simulation against 1.3's RTL checks.
New clock gates cut the workload power by about 12% (run ``power-trial-2``,
``plan.rst``, Power).
The spare fabric stays, with 72 islands in this placement.
Release 1.4's views come from this layout (run ``release-1.4``).

Changes in 1.5
~~~~~~~~~~~~~~

Release 1.5 clocks each SRAM through a clock gate of its own, placed beside
the macro's clock pin, so the layout is new from synthesis with release 1.4's
outline, notch, pins, SRAM places and grid.
Its abstract compares equal to 1.4's (``compare_lef: PASS``, run
``release-1.5-signoff``), and the function and every cycle at the ports and
registers are 1.4's, which the lockstep simulation checks.
The workload power falls to 29.7 mW at 800 MHz and 31.1 mW in the grade
(estimates).
The views of runs ``release-1.5-signoff`` and ``release-1.5`` were read back
12 of 12 at both periods, with the largest difference 1.4 ps (``reg_rdata[10]``
in scan shift at SS).
The views to take are release 1.5's; the README says which release bar its
release run missed (the mutation check's count with the locked testbench
alone), which touches no view.

Changes in 1.6
~~~~~~~~~~~~~~

Release 1.6 changes how a core register access meets ``rst_n``, so the layout
is new from synthesis with release 1.5's outline, notch, pins, SRAM places and
grid.
A core register access gets no ``reg_ack`` while ``rst_n`` is low: an access
that the core had taken is acknowledged after the reset, with a cut write
cleared by it and a cut read returning the value read before it, and one still
waiting completes after the reset (``interface.rst``, Resets).
Release 1.5 could raise ``reg_ack`` two or three register clocks after
``rst_n`` fell.
Every other cycle at the ports and registers is 1.5's, which the lockstep
simulation against release 1.3's RTL checks, with that one difference
allowed.
``scan_en`` is now timed in scan shift against ``scan_clk`` with the 4 ns
budget of the other ports, so the tester's ``scan_en`` may change up to 4 ns
after a ``scan_clk`` edge, as the table below gives.
Each output's buffer or inverter now stands at its pin.
The abstract compares equal to 1.5's, and the views of run ``release-1.6``
read back 12 of 12 at both periods, the largest difference 1.5 ps
(``reg_rdata[3]`` in scan shift at SS).
The workload power is 29.9 mW at 800 MHz and 31.3 mW in the grade
(estimates).

Building the views
~~~~~~~~~~~~~~~~~~

Each view can be built alone from a clean checkout, and every target first
builds the stages it needs.

=================================== ==================================================================
View                                Command
=================================== ==================================================================
Routed database, DEF, netlist, SPEF ``make final gds`` (``build/sacile_fid/final.*``)
and GDS
One timing model                    ``make build/sacile_fid/handoff/sacile_fid_850_rate_a_ss.lib``,
                                    for example (an SS model's run also writes its mode's SDC)
The abstract                        ``make build/sacile_fid/handoff/sacile_fid.lef``
Every model, SDC and the abstract   ``make -j 6 timing-views`` (13 runs)
Everything above, the read-back,    ``make handoff``, with ``LEF_REFERENCE`` for the comparison
the switch simulations and the
comparison of the abstract
=================================== ==================================================================

Each timing model is written in a run of its own with only its corner's cells
loaded, because with both corners loaded the fast model takes the slow delays
and hides hold misses at the top.
The run gets its rate A period on its own command line.
Leave ``CLK_A_PERIOD`` at its default for these targets, because it sets the
layout's period and another value rebuilds the layout.
The abstract does not depend on the clocks and is written once, in a run that
loads no timing.
``VIEW_BUILD`` names another folder that holds ``final.odb``, ``final.spef``
and ``final.def`` (and ``final.gds``, ``final.v`` and ``scan_chains.txt`` for
``make handoff``).
The targets then read those files and build no layout.

The models are written from the mode's constraints without
``set_driving_cell``, so no input arc carries a driver's delay; the written SDC
files put the block's own driver (``BUFx2_ASAP7_75t_R``) back at the end.
The two sets of models differ only in their library names and in the
``minimum_period`` arc of ``clk_a``, which includes the setup uncertainty.
The two sets of constraints differ in the ``clk_a`` period, its setup
uncertainty, the rate A port budgets and the block's bounds of one ``clk_a``
cycle.

Note that the models leave out the block's exceptions that end at a clock (the
bounds on the rate select, the mux enables, the register bridge and the
resets), so they are tighter than the block's sign-off there.
The reset inputs in particular get setup and hold checks against the rate
clocks in the models, although both resets are asynchronous and released by
synchronizers inside the block.
Paths through the SRAMs rest on the SRAM's typical-only view with a 10%
derate, and are estimates.

The models' setup and hold arcs carry the block's 5% derates, but their delay
arcs (clock to output) are written without them.
Apply your own derates to the block instance as to any cell
(``set_timing_derate -early 0.95 -late 1.05``).
Without them the top sees the block's latest output arrivals up to 33 ps too
early and its earliest up to 30 ps too late at SS (run ``handoff-check``).

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads the abstract, and the model and resolved SDC of
each mode at one corner and one rate A period, around a stand-in top whose
ports are wired straight to the block.
It runs the 12 combinations alone, at 2 threads and six side by side, and
fails unless all 12 pass.
The top takes its clocks, uncertainties, drivers, loads and global derates
from the resolved SDC, and a run fails when that SDC gives ``clk_a`` another
period than its set's.
A run also fails when a port has no pin in the abstract or the model, or a pin
off the edge given below.
At each port it compares the model's setup, hold and clock to output on each
clock with the routed block's own timing in that mode, corner and period, and
fails on an arc that the model lacks or on a difference beyond 2 ps.
The reset inputs are the exception: there the block times a bound that ignores
clock latency, and the models a recovery arc that counts the tree, so the two
differ by about the tree's insertion delay and are reported only.
In ``scan_shift`` the models also have hold arcs from both resets to ``clk_a``
and ``clk_b``, which the block does not time.
The target reads the views that ``VIEW_BUILD`` holds and builds nothing first.

Run ``handoff-850`` read back the views of release 1.1's layout and of two
trial layouts built at 1176 ps, at both periods, and run ``release-1.3`` those
of ECO 2 (its largest difference is at ``reg_rdata[8]`` in scan shift at SS).

======================================= ========= ============ ====================================
Layout                                  Runs      Largest      Result
                                        passed    difference
======================================= ========= ============ ====================================
Release 1.3, ECO 2 (``release-1.3``)    12 of 12  1.4 ps       Both periods as released
Release 1.1                             12 of 12  1.2 ps       800 MHz views as released
Two layouts built at 1176 ps            0 of 12   3.4 ps       Setup and hold of ``s_axis_tdata``
                                                               over the tolerance in every run
======================================= ========= ============ ====================================

The figures of each layout were the same at both periods within 0.1 ps.
On the trial layouts built at 1176 ps every figure over the tolerance is at a stream
input whose port net runs 82 um or more from its pin to its port buffer.
The model's lumped pin capacitance leaves out that wire's resistance, and its
setup figures there are up to 3.4 ps optimistic and its hold figures up to
3.1 ps pessimistic.

Comparing the abstract
~~~~~~~~~~~~~~~~~~~~~~

``make lef-compare LEF_REFERENCE=FILE`` compares ``sacile_fid.lef`` in
``VIEW_BUILD`` with a reference abstract, such as that of the last release.
It compares the macro's class, size and origin, and each pin's direction, use,
layers and shapes, and fails on any difference there.
The obstructions are summarized by layer (count and bounding box), and any
change in their shapes is reported but does not fail.

In run ``handoff-850`` the abstract of release 1.0's layout, rebuilt, was equal
to that of release 1.1.
The abstracts of the two layouts built so far at 1176 ps keep the size,
origin and obstructions of 1.1, and its rate clock, reset, scan and supply
pins, but 172 of their 258 pins have moved along their edges: all stream pins
(up to 41.3 um on the west edge and 24.6 um on the east edge) and 33 of the
register port's, ``reg_clk`` among them (up to 4.6 um).
Release 1.2's final abstract equals 1.1's (run ``release-1.2``), and in run
``release-1.3`` ECO 2's abstract equals 1.2's, built from 1.2's release commit
(``e011aa2``): frame and 258 pins alike, and no obstruction differs.

Outline and placement
---------------------

The block is 195.912 by 201.960 um.
The notch runs from (117.558, 111.240) to the north-east corner, 40% of the
width by 45% of the height.
Inside the block the notch is kept free of cells and, from half a row above its
edge (y = 111.375), of wiring on M1 to M7; the abstract's blockages follow the
same line.
The supply rails of the top row under the notch reach that half row, so give
the clock-generation block a halo of at least 0.135 um along the notch's south
edge.
The abstract's SIZE is the whole box, so the top's placer sees the two blocks
overlap in the notch: that overlap is intended.

====================================== ==================================================
Pins                                   Edge
====================================== ==================================================
``s_axis_*``                           West
``m_axis_*``                           East edge of the lower leg
``reg_*``, ``rst_n``, ``scan_*``       South
``clk_a``, ``clk_b``                   South-facing inner edge of the notch, on M5
====================================== ==================================================

The clock pins sit as follows (origins from the routed DEF, in um from the
block's lower-left corner).

============ ===== ==================== ==================================================
Pin          Layer Place                Note
============ ===== ==================== ==================================================
``clk_a``    M5    (119.580, 110.940)   On the notch's south edge, 2.0 um east of its
                                        inner corner
``clk_b``    M5    (121.500, 110.940)   1.92 um east of ``clk_a``
``reg_clk``  M5    (76.524, 0.042)      South edge, beside the register port
``scan_clk`` M5    (64.044, 0.042)      South edge
============ ===== ==================== ==================================================

Bring ``clk_a`` and ``clk_b`` straight down from the clock-generation block
into these pins, since the core tree starts at them and its insertion delay
below is counted from them.

Every input has a port buffer inside the block, apart from ``clk_a``,
``clk_b`` and ``reg_clk``, whose trees start with a root buffer at the pin.

Supply
~~~~~~

``VDD`` and ``VSS`` are pins on the block's M7 straps (0.544 um wide, 10.8 um
pitch, running north to south).
Connect them from M8.
Nothing of the block is drawn above M7, so the top may route M8 and M9 over
it.
Static IR drop inside the block is 0.43% on ``VDD`` and 0.41% on ``VSS``
(estimate, run ``release-1.0``); the drop of the top's grid adds to it
within the 3% budget.

Clocks and resets
-----------------

``clk_a`` (800 MHz, or 850 MHz in the grade) and ``clk_b`` (625 MHz) come from the clock-generation
block, and ``reg_clk`` (100 MHz) and ``scan_clk`` (100 MHz) from the top.
All four are asynchronous to each other.
The equalizer and the FEC decoder must be clocked from the same source as the
selected rate clock, because the stream ports are timed against the core
clock.

The core tree's insertion delay from the rate clock pins to the flops is
292.7 ps at SS and 189.7 ps at FF in rate A, and 292.0 ps and 189.3 ps in
rate B, with 31.8 ps of skew at SS (run ``release-1.0``).
The timing models carry these delays as the clock pins' clock-tree paths,
so that the top can balance the equalizer's and the FEC decoder's registers
against them.

The rate is changed by writing ``RATE`` over the register port, and the core
clock then stops for a few cycles while the mux hands over.
Both clocks must run through a switch, since each side of the mux waits until
the other side is seen off in its own clock.
Hold the two resets apart by at least 1 ns where they change in opposite
directions, because the power-on reset is asserted while both are low.

Port budgets
------------

========================== ==================== ==================== ========================
Ports                      ``rate_a``           ``rate_b``           ``scan_shift``
========================== ==================== ==================== ========================
``s_axis_*`` input delay   500 ps on ``clk_a``  640 ps on ``clk_b``  4 ns on ``scan_clk``
``m_axis_*`` output delay  625 ps on ``clk_a``  800 ps on ``clk_b``  4 ns on ``scan_clk``
``reg_*`` inputs, outputs  5 ns on ``reg_clk``  5 ns on ``reg_clk``  4 ns on ``scan_clk``
``scan_in`` input delay    500 ps on ``clk_a``  640 ps on ``clk_b``  4 ns on ``scan_clk``
``scan_out`` output delay  625 ps on ``clk_a``  800 ps on ``clk_b``  4 ns on ``scan_clk``
``scan_en`` input delay    held at 0            held at 0            4 ns on ``scan_clk``
``rst_n``, ``reg_rst_n``   asynchronous         asynchronous         4 ns on ``scan_clk``
Hold (every port)          0 ps                 0 ps                 0 ps
========================== ==================== ==================== ========================

An input delay is the time that the top's path takes up to the pin, and an
output delay the time left outside the block after the pin, so the block's own
part of a rate A input is 750 ps less its setup.
The budgets count from the mean arrival of the clock at the block's registers
(each resolved SDC names the register whose clock pin is the reference), so the
top's paths to and from the pins must fit within them with the tree delay of
the timing models.
In the rate modes the resets are asserted asynchronously and released through
synchronizers, and the block bounds only their skew to each synchronizer's
clock (one cycle).
The outputs are timed with 4 fF of load, and the inputs are driven by a
``BUFx2_ASAP7_75t_R``.

The 850 MHz grade
-----------------

In the 850 MHz grade rate A runs at 3.4 GBd.
The block is the same, and the top changes only what concerns ``clk_a``.

=============================== ================================ ====================================
Item                            800 MHz                          850 MHz grade
=============================== ================================ ====================================
``clk_a`` period, all modes     1250 ps                          1176 ps
``clk_a`` setup uncertainty     37.5 ps                          35.28 ps
``clk_a`` hold uncertainty      10 ps                            10 ps
``s_axis_*`` input budget       500 ps                           470.4 ps
``m_axis_*`` output budget      625 ps                           588 ps
Timing models                   ``sacile_fid_MODE_CORNER.lib``   ``sacile_fid_850_MODE_CORNER.lib``
Constraints                     ``sacile_fid_MODE.sdc``          ``sacile_fid_850_MODE.sdc``
=============================== ================================ ====================================

In ``rate_a`` the scan ports take the stream budgets, 470.4 ps for
``scan_in`` and 588 ps for ``scan_out``.
The block's crossing and reset bounds that follow the ``clk_a`` cycle are
1176 ps in the grade's constraints (5176 ps for the resets in ``scan_shift``,
the tester's 4 ns and one cycle).
Rate B, the register and scan clocks, their budgets, the input driver, the
output load and the derates are as at 800 MHz.

The shortest high or low phase at the clock mux outputs must stay at or above
560 ps.
A duty-cycle error of PLL A shortens one phase by the error times the period,
so the block tolerates the duty cycles below, from the static pulse widths at
the scan mux at SS (``make pulse-width``, run ``base-1.3``), which take no
credit for the path that both edges share.

============== ===================== ===================== ====================
Rate A         High phase slack      Low phase slack       PLL A duty cycle
============== ===================== ===================== ====================
800 MHz        54.2 ps               45.3 ps               45.7% to 53.6%
850 MHz        17.2 ps               8.3 ps                48.5% to 50.7%
============== ===================== ===================== ====================

The duty cycle is the high time over the period at the ``clk_a`` pin.
Release 1.2 tolerated 48.4% to 50.6% in the grade; the base of release 1.3
takes the rate clock on the scan mux's A2 input, whose fall is nearer its rise,
and gains 1.1 ps of low phase.
In the grade a source above 50.7% takes the low phase under 560 ps; jitter
that shortens a single phase counts against the same slack.

Scan
----

The 16 chains run from ``scan_in[c]`` to ``scan_out[c]`` at up to 919 flops a
chain, the base's 146 spare flops among them, shifted by ``scan_clk`` with
``scan_mode`` and ``scan_en`` at 1.
The flow writes the chain lengths and inversions to
``build/sacile_fid/scan_chains.txt``, which the tester's patterns need.
Tie ``scan_mode`` and ``scan_en`` to 0 in use.
In capture the core's rate register (``u_registers.u_rate_register``) samples
the clock mux's enables, which run on clk_a and clk_b with no timing relation
to ``scan_clk``.
Keep the rate select steady through a pattern, or mask that register's
captured value.
