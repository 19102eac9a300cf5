ECO 2 on the base (eco2)
========================

ECO 2 was made with ``make eco-layout`` on the base's final DEF (run
``base-1.3``, the working tree's build of the same sources) and signed off in
the working tree as ``sacile_fid_eco2`` and ``sacile_fid_eco2_850``.
These are trial runs ahead of the release run, ``release-1.3``.

Layout
------

The routing session (``flow/eco2_route.tcl``) took 17 seconds:

.. code-block:: text

   eco2_route: 6 nets changed: _014520_, _014525_, eco2_rate_next, spare_00_flop_0_scan_q, spare_00_low, u_clock_mux.u_gate_a.enable
   eco2_route: 93014 nets held as special wiring
   [INFO DRT-0199]   Number of violations = 0.
   eco_splice: 5 nets replaced and 1 added in build/sacile_fid_eco2/eco2_patched.def (93020 nets)
   eco2_db: 499168 cells as the base has them, 0 faults

The first try of the final stage stopped in ECO 2's constraints, which named
the patched RTL's register (``u_registers.core_rate*``), absent from the
layout; the constraints now take the spare flop's name from
``RATE_REGISTER``.
An earlier trial on a provisional base showed the same six nets and a clean
route.

Sign-off
--------

Both configurations ran whole, with ``--record``, and ended in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS sacile_fid_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sacile_fid_eco2_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

ECO 2's own targets, the same in both:

================================ ====== =========
Figure                           Goal   Measured
================================ ====== =========
cells_added                      0      0
cells_removed                    0      0
cells_moved                      0      0
cells_resized                    0      0
nets_rerouted                    40     6
================================ ====== =========

The frozen check passed on base layers, placement, pins, pin order, outline,
ports and the M5 to M7 and V4 to V6 layers against the base's final DEF.
``equiv`` proved the ECO netlist equal to the patched RTL's synthesis, with
the spare flop matched to ``core_rate``, and ``rtl`` passed against the
patched RTL; ``crossings`` took the rate register under its own entry.
Mutants: 28 of 30, and 17 of 20 in control logic.

The first run of ``sacile_fid_eco2_850``, without ``--record``, passed 29
checks and failed only ``record``, because ``runs/signoff.csv`` had no row for
it.

Timing against the base, from the sign-off figures:

============================== ================ ================ ================
Figure                         Base, 1176 ps    ECO 2, 1176 ps   ECO 2, 1250 ps
============================== ================ ================ ================
Setup at SS, rate_a            +27.5 ps         +27.5 ps         +99.3 ps
Hold, worst of every mode      +12.0 ps         +9.4 ps          +9.4 ps
Power                          52.7 mW          52.7 mW          49.9 mW
IR drop                        0.63%            0.63%            0.60%
Wire length                    496,852 um       496,961 um       496,961 um
============================== ================ ================ ================

ECO 2's rerouted nets cost 2.6 ps of the worst hold slack, which is still
met; the hold exceptions of ``constraints/eco2.sdc`` take the enables' paths
into the rate register out of hold.

Own checks
----------

``make eco-checks`` passed on ECO 2's build: clock tree (insertion 283.9 ps
and skew 44.9 ps at SS), SLVT share 3.8%, utilization, scan shift with every
spare flop probed (``spare_00_flop_0`` at chain 13, position 770), the spare
check with the two spares in use, scan capture, the switch simulation of the
patched RTL, its synthesized netlist and ECO 2's routed netlist at 1250 and
1176 ps (110 checks each), the four-state reset simulation and the pulse
widths (low phase at the scan mux 568.3 ps at SS and 1176 ps, as on the base).
The clock report's insertion at SS is 6.3 ps above the base's 277.6 ps with
the same tree; the cause was not traced.

Switch simulation aimed at the window
-------------------------------------

``make switch-window`` times the select on the netlist under test and aims
changes into the window where the release's core synchronizer would clear on
the old clock's last edge (``runs/switch-window.rst``).
Three seeds at each corner and rate A period:

============================== ================== ================== ===================
Netlist                        Window B to A, SS  Window B to A, FF  Result, 12 runs
============================== ================== ================== ===================
Base (``base-1.3``)            117.1 ps           78.6 ps            All fail: 4 of 14
                                                                     writes clear before
                                                                     the hand-over
ECO 2                          120.9 ps           82.8 ps            All pass: every
                                                                     change clears in
                                                                     cycle 2
============================== ================== ================== ===================

ECO 2's netlist keeps the release's synchronizer cells, so its window is timed
there; the rate register makes the window harmless.
The base's window is wider than release 1.2's (38.5 ps at SS, 48.7 ps at FF),
which is why the base's aimed plan at SS met it.

Timed switch simulation
-----------------------

``make switch-timed`` on ECO 2's routed netlist with SDF at 1176 ps, three
seeds at SS with the late delays and three at FF with the early ones:

============================== ============================== ==============================
Plan                           SS                             FF
============================== ============================== ==============================
Full                           3 of 3 pass (112 checks each)  3 of 3 pass (112 checks each)
Aimed                          3 of 3 pass (48 checks each)   3 of 3 pass (48 checks each)
============================== ============================== ==============================

Every change landed on the stated edge and relocked within the bound.
On the base the aimed plan at SS, seed 1, fails (``base-1.3``), and on release
1.2's layout three of six full runs failed (``switch-window``).

Not run
-------

* The full and aimed plans with delays at 1250 ps on ECO 2's netlist; they
  ran at 1176 ps only.
* ECO 2's hand-off views and their read-back, which ``make signoff`` builds;
  they belong to the release run.
* The window plan without delays on the patched RTL and its synthesized
  netlist.

All three ran later: the first and third in ``switch-eco2``, the second in
``release-1.3``.
