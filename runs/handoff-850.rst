Hand-off views at both rate A periods (handoff-850)
===================================================

``make timing-views`` and ``make handoff-check`` now cover both rate A
periods, and ``make lef-compare`` compares the abstract with a reference.
This run wrote and read back the views of three routed layouts with the
scripts of commits ``c8535bd`` and ``893fbbf``.
Each layout sat in a folder of the run's own build area, and every target got
it through ``VIEW_BUILD``, so no layout stage ran::

    make -j 6 timing-views VIEW_BUILD=build/LAYOUT
    make handoff-check VIEW_BUILD=build/LAYOUT
    make lef-compare VIEW_BUILD=build/LAYOUT LEF_REFERENCE=REL11/handoff/sacile_fid.lef

REL11 is release 1.1's release build (``sacile_fid_eco1``).
A dry run (``make -n``) and a second ``make timing-views`` on an unchanged
folder ran nothing of the layout, and the second ran nothing at all.

================ ================================================ ============ ============
Layout           What it is                                       Setup, rate  Setup, rate
                                                                  A SS, 1250   A SS, 1176
================ ================================================ ============ ============
``rel11``        Release 1.1, closed at 800 MHz (links to its     +29.9 ps     -41.9 ps
                 final files)
``present``      The layout that ``build/sacile_fid`` held,       +107.1 ps    +35.3 ps
                 built at 1176 ps (links; ``final.odb`` SHA-256
                 ``c912255d``)
``latest``       The next build of that folder, with the          +123.2 ps    +51.4 ps
                 routes' repair of ``scan_en`` (a copy;
                 ``final.odb`` ``f2ad2523``)
================ ================================================ ============ ============

The slacks are those that each SS model run logs with the input drivers put
back.
The SHA-256 sums of the ``present`` files were the same before and after a
first pass, and the pass recorded here gave the same figures.
``build/sacile_fid`` was rebuilt as its last check runs ended, so the next
layout was copied rather than linked.

Views
-----

Each layout's 13 runs (12 models and the abstract) took 36 to 43 s, six side
by side at 2 threads, in at most 1.2 GB each.
From release 1.1's layout the 800 MHz set came out equal byte for byte to the
views released with 1.1: all six models, the three SDC files and the abstract.
In every layout the two sets of models differ in three lines only, the library
name and the ``minimum_period`` value of ``clk_a``, which includes the setup
uncertainty:

=========== ============== ==============
Layout      800 MHz set    850 MHz set
=========== ============== ==============
``rel11``   1220.1 ps      1217.9 ps
``present`` 1142.9 ps      1140.7 ps
``latest``  1126.8 ps      1124.6 ps
=========== ============== ==============

These are the ``rate_a`` SS models.
Release 1.1's grade model thus shows that its layout misses 1176 ps, as its
-41.9 ps of slack does, while both new layouts meet it.
The grade's ``rate_a`` SDC gives ``clk_a`` 1176 ps with 35.28 ps of setup
uncertainty, 470.4 ps on the ``s_axis`` inputs and 588 ps on the ``m_axis``
outputs, and its bounds of one cycle are 1176 ps.

Read-back before the change
---------------------------

The check as it stood could not run at all in release 1.2.
It evaluated the source SDC's clock lines at the stand-in top, where the
period variable that the constraints set first is not defined, so every run
stopped at line 126 of ``flow/handoff_check.tcl`` after the pin checks and
before comparing a figure.
Run by hand on ``present`` in ``rate_a`` at SS (``port_timing.tcl`` and
``handoff_check.tcl`` of commit ``a7517aa``), it logged::

    handoff_check: pins on their edges: notch 2 east 74 south 115 west 65
    handoff_check: 256 ports found in the timing model

and exited 1 with an error that ``clk_a_period`` does not exist.
The check now takes the top's clocks, uncertainties, drivers, loads and global
derates from the resolved SDC of the set that it reads, and fails when that
SDC gives ``clk_a`` another period than the set's.

Read-back results
-----------------

All 12 runs of each layout ran, in 100 to 121 s.
The table gives the largest difference of each run in ps (model less block,
exceptions aside) and the number of figures over the 2 ps tolerance.
Both periods gave the same figures within 0.1 ps, so one column serves both.

==================== ============ ============ ============
Mode and corner      ``rel11``    ``present``  ``latest``
==================== ============ ============ ============
``rate_a`` SS        -1.1, 0      -2.8, 30     -2.9, 31
``rate_a`` FF        -0.7, 0      -3.4, 13     -3.4, 13
``rate_b`` SS        -1.1, 0      -2.8, 30     -2.9, 31
``rate_b`` FF        -0.7, 0      -3.4, 13     -3.4, 13
``scan_shift`` SS    +1.2, 0      -2.9, 30     -2.9, 33
``scan_shift`` FF    -0.7, 0      -3.4, 13     -3.4, 14
Runs passed          12 of 12     0 of 12      0 of 12
==================== ============ ============ ============

On ``rel11`` the figures equal those of run ``handoff-check`` at both periods.
On the two new layouts every figure over the tolerance is a setup or hold
figure of an ``s_axis_tdata`` input, while the outputs stay within 0.8 ps and
the pins, the model's ports and its arcs are all found::

    handoff_check: FAIL sacile_fid_850 rate_a ff s_axis_tdata[57] setup on clk_a differs by -3.4 ps (model -47.6, block -44.2)
    handoff_check: FAIL sacile_fid_850 rate_a ff s_axis_tdata[57] hold on clk_a differs by 3.1 ps (model 97.5, block 94.4)
    handoff_check: sacile_fid_850 rate_a ff compared 502 figures, largest difference -3.4 ps (s_axis_tdata[57] setup clk_a), tolerance 2.0 ps
    handoff_check: FAIL sacile_fid_850 rate_a ff, 13 failures

The cause is the port wiring.
In the new layouts the stream port nets are 90 um long at the median and up
to 99.8 um, against 62 um and 87 um in release 1.1 (``s_axis_tdata[57]``:
98.7 um, against 79.7 um).
The port buffers sit beside their loads, 87 um in from the west edge at the
median in ``latest`` against 60 um in release 1.1.
Every figure over the tolerance is on a net of 82 um or more.
The top's driver sees the model's lumped pin capacitance, while in the block
it drives the wire's resistance as well, so the model is up to 3.4 ps
optimistic for setup and 3.1 ps pessimistic for hold at those inputs.
The tolerance and the check were kept as they are.
Port buffers placed near the west pins would shorten these nets, which is a
matter for the floorplan and placement, not for the views.

The hold figures that the model runs log without the input drivers read up to
14 ps worse than the block's (-7.7 ps against +5.9 ps at FF on ``present``),
because the stream and scan inputs then switch at once.
The runs therefore log the slacks after putting the drivers back.

Abstract comparison
-------------------

=========================================== ============================= ===============
Candidate against release 1.1's abstract    Result                        Differences
=========================================== ============================= ===============
Release 1.0's layout rebuilt, its abstract  PASS                          0
Release 1.1's layout, abstract rewritten    PASS                          0
``present``                                 FAIL                          172
``latest``                                  FAIL                          172
=========================================== ============================= ===============

Both new abstracts keep the size, origin and obstructions of 1.1, and its
rate clock, reset, scan and supply pins, and they equal each other.
172 of their 258 pins have moved along their edges: all 65 ``s_axis`` pins (up
to 41.3 um), all 74 ``m_axis`` pins (up to 24.6 um) and 33 of the register
port's, ``reg_clk`` among them (up to 4.6 um)::

    compare_lef: DIFF pin m_axis_tuser[7] moved by (0, 23.808) um, 1 shape
    compare_lef: DIFF pin reg_clk moved by (1.536, 0) um, 1 shape
    compare_lef: DIFF pin s_axis_tvalid moved by (0, -30.144) um, 1 shape
    compare_lef: FAIL, 172 differences in the frame or pins, obstructions differ on 0 layers

The pins are placed by the floorplan within each edge's range, so their places
follow the netlist.
``make handoff-check`` does not see this, since every pin is still on its
edge.

The script was made to fail on copies of release 1.0's abstract with one
planted fault each, compared with the unchanged file:

================================= ============================================================= ====
Planted fault                     Report                                                        Exit
================================= ============================================================= ====
``clk_a`` moved 0.48 um east      ``DIFF pin clk_a moved by (0.48, 0) um, 1 shape``, then FAIL  1
``m_axis_tdata[5]`` removed       ``DIFF pin m_axis_tdata[5] is missing from the candidate``,   1
                                  then FAIL
M7 blockage under the notch       Two NOTE lines for the M7 shapes, then PASS                   0
lowered by 1 um
No candidate file                 ``FAIL, an abstract could not be read``                       2
================================= ============================================================= ====

Copies with a changed size, origin, pin direction, use and layer, an extra pin
and an END that closes the wrong block failed as well.
``make lef-compare`` without ``LEF_REFERENCE`` fails at once.

The new checks of the read-back were made to fail once on a damaged copy of
release 1.1's views: a grade SDC with ``clk_a`` at 1250 ps failed its run
(``clk_a has a period of 1250.0 ps``, the one failure of that run), a removed
resolved SDC failed both the make rule that expects it and the run that reads
it, and a model run started with ``::CLK_A_PERIOD`` at 1250 against
``CLK_A_PERIOD=1176`` stopped before writing its model.

What was not run
----------------

* The comparison with the final layout of 1.2, which is not built yet.
* ``make handoff`` as a whole (the copies, switch simulations and timed switch
  simulations), and ``make timing-views`` with the default ``VIEW_BUILD``,
  which builds the layout first.
* The models' minimum-period, pulse-width and clock-tree arcs, pin
  capacitances and limits, and the resolved SDC files' budgets and
  exceptions, which the read-back still does not compare.
* Any fix for the stream inputs' differences or the moved pins.
