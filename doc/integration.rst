Sacile-FID integration notes
============================

``sacile_fid`` is handed to the channel as one flat hard block in ASAP7, with
the channel's clock-generation block in the notch of its L.
This page tells you how to place it, feed it and time it at the top.
The ports and registers are in ``interface.rst``, the function, clocking and
floorplan in ``plan.rst``.

Hand-off views
--------------

``make handoff`` writes the views of release 1.1 from the ECO's final database
into ``build/sacile_fid_eco1/handoff``; ``make signoff`` builds them too.
``make handoff-1.0`` writes those of release 1.0 into
``build/sacile_fid/handoff``.

Changes in 1.1
~~~~~~~~~~~~~~

ECO 1 changes what ``m_axis_tlast`` and ``m_axis_tuser`` carry after a rate
change that cuts a superframe (``interface.rst``, Rate change).
Nothing else changes at the ports: names, pins and their places, the
abstract, the port budgets and the scan chains are those of 1.0.
The flags' output paths now also drive the ECO's new gates, which takes 4 to
11 ps from their setup slack (336.3 ps left at SS in rate A, run ``eco1``),
so the timing models of 1.1 differ from those of 1.0 in those arcs only by
that much.

================================= ===================================================================
File                              Contents
================================= ===================================================================
``sacile_fid.odb``                The routed database, in the place-and-route tool's format
``sacile_fid.def``                The routed design as DEF
``sacile_fid.gds``                The layout, cells merged; the SRAMs stay empty cells of their own
``sacile_fid.lef``                Abstract: pins, supply pins, and blockages on M1 to M7 over the L
``sacile_fid.v``                  The routed netlist, with scan stitched
``sacile_fid.spef``               Parasitics of the routed wires
``sacile_fid_MODE.sdc``           The constraints of each mode, with the port budgets resolved
``sacile_fid_MODE_CORNER.lib``    A timing model of each mode at SS and at FF
``sacile_fid_scan_chains.txt``    Length and inversion of each scan chain
``switch/switch.log``             The rate-switch simulation of the routed netlist
================================= ===================================================================

The timed switch simulation of the 1.1 netlist, with SDF delays at SS and FF,
is in ``build/sacile_fid_eco1/sims/switch_timed_ss`` and ``switch_timed_ff``.

Each view can be built alone from a clean checkout, and every target first
builds the stages it needs.

=================================== ==========================================================
View                                Command
=================================== ==========================================================
Routed database, DEF, netlist, SPEF ``make eco-layout`` (``build/sacile_fid_eco1/final.*``);
                                    for 1.0 ``make final`` (``build/sacile_fid/final.*``)
GDS                                 ``make eco-layout``; for 1.0 ``make gds``
Timing models                       ``make timing-views``, six runs side by side
Abstract and resolved constraints   ``make timing-views`` (each mode's SDC comes with its SS
                                    model, and the abstract with the rate A one)
Everything above, the read-back and ``make handoff``; for 1.0 ``make handoff-1.0``
the switch simulations of the
routed netlist
=================================== ==========================================================

MODE is ``rate_a``, ``rate_b`` or ``scan_shift``, and CORNER is ``ss`` or
``ff``.
``make timing-views`` writes the ECO's models; add
``VIEW_BUILD=build/sacile_fid`` for those of 1.0.
Each timing model is written in a run with only its corner's cells loaded,
because with both corners loaded the fast model takes the slow delays and hides
hold misses at the top.
The models are written from the mode's constraints without
``set_driving_cell``, so no input arc carries a driver's delay; the written SDC
files put the block's own driver (``BUFx2_ASAP7_75t_R``) back at the end.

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

``make handoff-check`` reads the abstract and each mode's model at one corner
around a stand-in top whose ports are wired straight to the block, in six runs
side by side.
It fails when a port has no pin in the abstract or the model, or a pin off the
edge given below.
At each port it compares the model's setup, hold and clock to output on each
clock with the routed block's own timing in that mode and corner, and fails on
an arc that the model lacks or on a difference beyond 2 ps.
``BUILD`` names another build folder with the same files, for example
``make handoff-check BUILD=build/sacile_fid_eco1``.

In run ``handoff-check`` every pin was on its edge and every figure agreed
within 1.2 ps in all three modes at both corners.
The reset inputs are the exception: there the block times a bound that ignores
clock latency, and the models a recovery arc that counts the tree, so the two
differ by up to 250 ps.
In ``scan_shift`` the models also have hold arcs from both resets to ``clk_a``
and ``clk_b``, which the block does not time.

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

``clk_a`` (800 MHz) and ``clk_b`` (625 MHz) come from the clock-generation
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

Scan
----

The 16 chains run from ``scan_in[c]`` to ``scan_out[c]`` at up to 909 flops a
chain, shifted by ``scan_clk`` with ``scan_mode`` and ``scan_en`` at 1.
The flow writes the chain lengths and inversions to
``build/sacile_fid/scan_chains.txt``, which the tester's patterns need.
Tie ``scan_mode`` and ``scan_en`` to 0 in use.
