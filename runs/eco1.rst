ECO 1 on the released database
==============================

ECO 1 ends a superframe that a rate change cuts with ``m_axis_tlast`` and
``m_axis_tuser = 0`` (``doc/interface.rst``, Rate change).
It was built as a script on the final database of release 1.0, which make
rebuilds unchanged, and signed off with its own configuration,
``signoff/sacile_fid_eco1.toml``.
The figures below come from the build in the working tree (run ``eco1-trial``);
the fresh-clone run ``release-1.1`` repeats them (``release-1.1.rst``).

The patch
---------

``eco/eco1.patch`` holds the RTL change and the testbench checks of it.

================================ ===== ======= ================================================
File                             Added Removed What
================================ ===== ======= ================================================
``rtl/fid_frame_buffer.sv``      24    3       The cut on the flag registers, ``cut_pending``
``tb/sacile_fid_tb.sv``          335   10      The 1.1 rule in the scoreboard, sixteen aimed
                                               rate changes in the ``rate_switch`` run
``tb/faults/clear_marks_tlast``  37    0       A fault that puts ``tlast`` after every change
``tests/switch/switch_tb.sv``    45    16      The cut check at every switch
``design.json``, ``tb/runs.txt`` 2     2       The ``rate_switch`` run's watchdog
================================ ===== ======= ================================================

The bench checks fail on the 1.0 RTL and pass on the patched copy
(``eco1-bench.rst``).

The layout change
-----------------

Synthesis of the patched RTL gave cones of 17 gates for the ten changed
registers, with 25 boundary signals, all of which the released database
carries with the polarity needed.
The ECO script logged::

   eco: 9 changed registers found, centred at 111.642 30.03 um
   eco: new register u_frame_buffer.cut_pending$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_R) on clock net clknet_leaf_176_u_clock_mux_u_scan_select_clk_out
   eco: 12 cells of the old cones removed: _112620_ _112621_ ... _112630_ _124275_
   eco: 494 fillers taken out within 3.0 um of the target
   eco: 18 cells added, 12 removed, 0 start cells moved
   eco: 44 nets to route
   eco: 0 markers left
   eco: 0 nets over the antenna rules after routing

The whole ECO, from the patched copy to the GDS, took 1 min 36 s.
The 18 new cells lie between x = 110.754 and 112.698 um and y = 29.430 and
30.780 um, beside the flag registers.

Sign-off's ``frozen`` check against the final DEF of 1.0:

=================== ====== ========== ==================================================
Figure              Goal   Measured   Note
=================== ====== ========== ==================================================
``cells_added``     18     18         17 cone gates and ``cut_pending``
``cells_removed``          12         The released flag cones, listed under ``except``
``cells_resized``          0
``cells_moved``     0      0
``nets_rerouted``   66     58         44 nets whose pins changed, 12 removed, and 2
                                      neighbours that the router rerouted
=================== ====== ========== ==================================================

Ports, pins, pin order, outline, placement and clock tree pass, with the 12
removed gates and the new clock sink allowed by name.

Changed paths
-------------

Worst slack into the data pins of the flag registers (and ``cut_pending``)
and out to the ``m_axis_tlast`` and ``m_axis_tuser`` ports, on the extracted
wires of each database (``make eco-paths``), in ps.

============== ================= ============= ================= ===============
Scene          Data setup        Data hold     Port setup        Port hold
               1.0 / 1.1         1.0 / 1.1     1.0 / 1.1         1.0 / 1.1
============== ================= ============= ================= ===============
rate_a SS      584.2 / 646.5     97.8 / 97.9   347.4 / 336.3     120.4 / 122.7
rate_a FF      892.4 / 933.4     39.7 / 40.6   480.8 / 476.5     41.7 / 42.7
rate_b SS      923.7 / 986.0     97.8 / 97.9   511.9 / 500.8     120.4 / 122.7
rate_b FF      1231.9 / 1272.9   39.7 / 40.6   645.3 / 641.0     41.7 / 42.7
scan_shift SS  5010.3 / 5086.3   97.8 / 97.9   5449.7 / 5438.6   132.1 / 134.4
scan_shift FF  5346.6 / 5387.8   39.7 / 40.6   5586.3 / 5582.0   49.9 / 51.0
============== ================= ============= ================= ===============

The new cones read the flags from the nets beside the output buffers, which
costs the ports 4 to 11 ps of setup slack.
The design's worst slacks stay as released (final stage: rate_a SS setup
+29.88 ps, FF hold +10.10 ps against +10.16 in 1.0).

Timed switch simulation of the hand-off
---------------------------------------

The ECO's routed netlist ran the switch simulation of the patched copy with
SDF delays from its own database and parasitics (``make switch-timed``,
seed 1), 61 checks passing at each corner.

====== ============== ================= ================
Corner Mux output     Shortest high     Shortest low
====== ============== ================= ================
SS     join (OR2)     629.0 ps          621.0 ps
SS     scan (AO22)    628.0 ps          618.0 ps
FF     join (OR2)     625.7 ps          624.3 ps
FF     scan (AO22)    624.3 ps          623.4 ps
====== ============== ================= ================

Every cut ended on a word with ``tlast`` and ``tuser`` 00.
At SS the first switch's clearing edge came on the new clock's second edge,
so one word taken before it left locked in cycle 0 and the cut fell in
cycle 1::

   [switch] output word 7837, taken before the switch, leaves locked in its cycle 0
   [switch] tagged superframe cut after 110 words: output word 7838 in cycle 1 of the new clock has tlast, tuser 00

The switch simulation's cut check had taken the clearing edge to be the
first edge, as in every run without delays.
It now accepts the cut in either of the first two cycles, which the interface
allows, and still fails on the 1.0 RTL (8 cuts without ``tlast``).

Own checks on the ECO build
---------------------------

Clock tree (insertion 292.7 ps, skew 31.8 ps at SS), SLVT share (3.0%),
utilization (53.7% at the start, 56.7% final), scan shift through every
chain, scan capture, the switch simulation of the patched RTL and of both ECO
netlists (59 checks each), the reset simulation (45 checks) and the pulse
widths (worst +42.0 ps) all passed.
The first full sign-off of the ECO (``eco1-trial``, before the bench part of
the patch) failed only on the bench, coverage, mutants and gatesim, on the 1.0
``rate_switch`` run, which asserts the 1.0 cut, and on ``record``, which had
no row yet.
With the bench part in, ``lock``, ``design``, ``bench``, ``coverage``,
``mutants`` and ``gatesim`` passed.

Not checked
-----------

* ``cut_pending`` is outside the scan chains, so scan does not test it.
* The timed switch simulation ran one seed at each corner, in rate A's
  constraints, and models no metastability.
* The switch simulation's eight cuts all fall in mid-superframe with a word on
  the edge; the first-word, last-word and no-word cases rest on the bench,
  which runs without cell delays.
