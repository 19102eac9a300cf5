Hand-off views at a stand-in top
================================

Until this run no top-level run had read the hand-off views, so nothing
showed that the abstract and the six timing models describe the routed block.
``make handoff-check`` now reads them around a stand-in top
(``tests/handoff/stand_in_top.v``, whose ports are wired straight to
``sacile_fid``) with the kit's technology and cell LEFs and one corner's cells.
Each mode and corner runs alone, at 2 threads, six side by side:
``flow/port_timing.tcl`` times the routed block (``final.odb``, ``final.spef``,
the mode's SDC, propagated clocks) and ``flow/handoff_check.tcl`` times the
model at the top and compares the two.

The views and the routed database were those of the 1.0 build (run
``release-1.0``), copied unchanged into the build folder.
The figures below come from run ``handoff-check``, whose six runs took 70 s
side by side.

What is compared
----------------

Every port of the stand-in top must have a pin in the abstract on the edge that
the plan gives it, and a pin in the model.
The notch is found from the abstract's blockages, which stop half a row above
the notch's south edge.

At each port, and for each clock that times it, the check takes the worst
figure of the routed block and of the model:

=============== ======================================================
Figure          Meaning
=============== ======================================================
``setup``       How long before the clock edge the input must arrive
``hold``        How long after the clock edge the input must stay
``output_max``  Latest output arrival after the clock edge
``output_min``  Earliest output arrival after the clock edge
=============== ======================================================

The clock edge is taken at the clock port, ahead of its driver, and an input
counts from its arrival at the port.
Both sides use the mode's clocks, its input driver (``BUFx2_ASAP7_75t_R``), its
4 fF output load and its 5% derates, and each port is timed against every clock
with a zero budget, since the figures do not depend on the budgets.

The check fails on a missing pin, a pin off its edge, a port that is not in the
model, an arc that the block times and the model lacks, and a difference beyond
2 ps.
That tolerance is a fifth of the 10 ps hold uncertainty, the smallest margin
in the constraints.
The residual differences come from the input driver, which loads the model's
lumped pin capacitance at the top and the routed port net in the block.
Where the block times a port only through an exception (the reset inputs, whose
bounds end at a clock), the figures are reported but not held to the
tolerance.
An arc that only the model has is reported as a note.

Finding: delay arcs without derates
-----------------------------------

The first comparison took only the mode's clocks, drivers and loads to the top.
Setup and hold agreed within 1.5 ps, but the clock-to-output figures missed by
up to 16 ps at FF and 33 ps at SS.
The models' late output arcs match the block's arrivals without the 1.05
derate, and their early arcs without the 0.95 one (``m_axis_tvalid`` at SS:
459.4 ps against 482.5 / 1.05 = 459.5 ps), while the setup and hold arcs carry
the derates.
The top applies its own 5% derate to the block instance's delay arcs, as to any
cell, so the check now takes the mode's two global ``set_timing_derate`` lines
to the top as well.
The integration notes tell you to do the same.
The table gives the largest difference of each run, from the check as
committed and from the same check without the two derate lines.

==================== ================== ==================
Mode and corner      Without derate     With derate
==================== ================== ==================
``rate_a`` SS        -30.7 ps           -1.1 ps
``rate_a`` FF        -15.8 ps           -0.7 ps
``rate_b`` SS        -30.7 ps           -1.1 ps
``rate_b`` FF        -15.8 ps           -0.7 ps
``scan_shift`` SS    -32.5 ps           +1.2 ps
``scan_shift`` FF    -16.2 ps           -0.7 ps
==================== ================== ==================

A difference is the model's figure less the block's.

Results
-------

Every run passed.
All 256 ports have their pins on their edges (65 west, 74 east, 115 south and 2
on the notch) and in every model.

==================== ======== ======== ======== ========== ========== ============ ==========
Mode and corner      Figures  Setup    Hold     Output max Output min Exceptions   Model only
==================== ======== ======== ======== ========== ========== ============ ==========
``rate_a`` SS        502      -1.1     +1.0     +0.7       -0.5       -250.2       0
``rate_a`` FF        502      -0.7     +0.5     +0.4       -0.2       -159.5       0
``rate_b`` SS        502      -1.1     +1.0     +0.7       -0.5       -250.2       0
``rate_b`` FF        502      -0.7     +0.5     +0.4       -0.2       -159.5       0
``scan_shift`` SS    504      -1.2     +1.1     +1.2       -0.3       -250.2       4
``scan_shift`` FF    504      -0.7     +0.5     +0.4       -0.2       -159.6       4
==================== ======== ======== ======== ========== ========== ============ ==========

Each column gives the largest difference in ps, so the largest of all is
1.2 ps (``scan_shift`` at SS, ``reg_rdata[15]`` clock to output, and
``s_axis_tdata[2]`` setup).
The log of each run ends as follows::

    handoff_check: scan_shift ss compared 504 figures, largest difference 1.2 ps (reg_rdata[15] output_max scan_clk), tolerance 2.0 ps
    handoff_check: scan_shift ss largest difference where the block times an exception -250.2 ps, 4 arcs in the model only
    handoff_check: PASS scan_shift ss

The exceptions are the setup figures of ``rst_n`` and ``reg_rst_n``.
The block bounds them with a ``set_max_delay -ignore_clock_latency``, while the
model has a recovery arc that counts the clock tree, so the two differ by about
the tree's insertion delay (250.2 ps towards ``clk_a`` at SS).
The four arcs in the model only are the hold arcs of the same two resets on
``clk_a`` and ``clk_b`` in ``scan_shift``, where the block has a false path to
each clock.
Both follow from the exceptions that the models leave out.

Damaged views
-------------

A copy of the views in ``build/damaged`` had three faults, made with ``sed``
and a few lines of Python: the abstract without ``PIN m_axis_tdata[5]``, the
``rate_a`` SS model without the ``hold_rising`` group of ``s_axis_tvalid``, and
the ``rate_b`` FF model with 100 ps added to every ``cell_rise`` and
``cell_fall`` value of ``m_axis_tvalid``.
``make handoff-check BUILD=build/damaged`` exited 2 with every run failing::

    handoff_check: FAIL rate_a ss m_axis_tdata[5] has no pin in the abstract
    handoff_check: FAIL rate_a ss the model has no hold arc at s_axis_tvalid on clk_a (block 163.4 ps)
    handoff_check: FAIL rate_a ss the model has no output_max arc at m_axis_tdata[5] on clk_a (block 480.6 ps)
    handoff_check: FAIL rate_a ss the model has no output_min arc at m_axis_tdata[5] on clk_a (block 400.3 ps)
    handoff_check: FAIL rate_a ss, 4 failures
    handoff_check: FAIL rate_b ff m_axis_tdata[5] has no pin in the abstract
    handoff_check: FAIL rate_b ff m_axis_tvalid output_max on clk_b differs by 105.1 ps (model 375.0, block 269.9)
    handoff_check: FAIL rate_b ff m_axis_tvalid output_min on clk_b differs by 94.8 ps (model 325.1, block 230.2)
    handoff_check: FAIL rate_b ff the model has no output_max arc at m_axis_tdata[5] on clk_b (block 264.5 ps)
    handoff_check: FAIL rate_b ff the model has no output_min arc at m_axis_tdata[5] on clk_b (block 225.7 ps)
    handoff_check: FAIL rate_b ff, 5 failures

The other four runs failed on the missing pin alone.

A second copy, ``build/damaged_edge``, moved the ``clk_a`` pin of the abstract
to the south edge (``RECT 119.568 0 119.592 0.6``).
``make handoff-check-rate_a-ss BUILD=build/damaged_edge`` exited 2::

    handoff_check: FAIL rate_a ss clk_a is not on the notch edge, at (119.568, 0.000)
    handoff_check: pins on their edges: notch 1 east 74 south 115 west 65
    handoff_check: FAIL rate_a ss, 1 failures

What was not checked
--------------------

* The models' clock-tree arcs (insertion delay), pulse-width and
  minimum-period arcs, pin capacitances and slew and load limits.
* The models at slews and loads other than the mode's driver and 4 fF load.
* Pin layers, shapes and spacing, the supply pins and the blockages of the
  abstract, other than the notch corner that they give.
* The resolved SDC files and the netlist, parasitics and GDS views.
* A top with real wiring, so the top's own wires are ideal.
* The views of another build, such as an ECO build; the target takes
  ``BUILD`` for that but has run only on the release views and the damaged copy.
