Rate-switch plans on ECO 2 (switch-eco2)
========================================

Every plan of the switch bench on ECO 2: the full, aimed and window plans with
SDF delays at 1250 ps (the runs at 1176 ps are ``eco2`` and ``release-1.3``),
and all three plans without delays on the patched RTL, its synthesized netlist
and ECO 2's routed netlist at both rate A periods, three seeds each.
The build is that of run ``release-1.3`` (a fresh clone at ``952f592``),
copied whole into the working tree's build folder before its sign-off runs
ended; the sources are the same commit's, so make rebuilt nothing but the two
SDF files.
The benches are the patched copy's (``build/sacile_fid_eco2/src``), and the
routed netlist runs with ``--rate-register spare_00_flop_0``.

Commands::

   make switch-timed SWITCH_CLK_A_PERIOD=1250 SWITCH_SIMS=build/sacile_fid_eco2/sims_1250
   make switch-plans SWITCH_SIMS=build/sacile_fid_eco2/plans SWITCH_JOBS=2

with ECO 2's views, which are the defaults of these targets from commit
``f8c7a0d`` on; the timed runs were given them on the command line
(``VIEW_BUILD``, ``VIEW_SOURCE``, ``VIEW_ECO_SDC`` and ``SWITCH_NETLIST_ARGS``).

With delays at 1250 ps
----------------------

Three seeds at SS with the late delays and three at FF with the early ones, on
ECO 2's routed netlist:

============ ================================= =================================
Plan         SS                                FF
============ ================================= =================================
Full         3 of 3 pass, 112 checks each,     3 of 3 pass, 112 checks each,
             33 to 35 minutes                  37 to 39 minutes
Aimed        3 of 3 pass, 48 checks each       3 of 3 pass, 48 checks each
============ ================================= =================================

Every change cleared in cycle 2 of the new clock, its third edge, which is the
edge that ``doc/interface.rst`` states, and every segment relocked within the
bound (slowest 7,810 valid words, 4.36 superframes, from reset at the derived
slowest place).
Shortest phases, the same in every seed of a corner:

============================================ ===================== =====================
Mux output                                   SS, high and low      FF, high and low
============================================ ===================== =====================
``u_clock_mux.u_join/Y``                     628.1 and 621.9 ps    625.8 and 624.2 ps
``u_clock_mux.u_scan_select.u_select/Y``     626.5 and 619.9 ps    623.8 and 624.1 ps
============================================ ===================== =====================

The window plan with delays at 1250 ps is in ``eco2`` (three seeds at each
corner, all pass).

Without delays
--------------

54 runs: the three plans on the patched RTL, its synthesized netlist and ECO
2's routed netlist, at 1250 and 1176 ps, seeds 1 to 3.
All 54 pass:

=================== ====================== ====================== ======================
Plan                Patched RTL            Synthesized netlist    Routed netlist
=================== ====================== ====================== ======================
Full                6 of 6, 110 checks     6 of 6, 110 checks     6 of 6, 110 checks
Aimed               6 of 6, 46 checks      6 of 6, 46 checks      6 of 6, 46 checks
Window              6 of 6, 34 checks      6 of 6, 34 checks      6 of 6, 34 checks
=================== ====================== ====================== ======================

Without delays the bench times no select, so the window plan aims its writes at
the launching ``reg_clk`` edge itself, from 10 ps before to 10 ps after the old
clock's edge; every change cleared in cycle 2 of the new clock, as the plan
predicts for ECO 2 (the release's synchronizer would clear in cycle 0).
Without delays each phase is half a period.

A first launch of the plans ran without ECO 2's variables, so it took release
1.2's bench: its RTL and synthesized-netlist runs passed with the release's
109, 45 and 33 checks, and its routed-netlist runs stopped at once, since that
bench has no ``--rate-register``.
It decided nothing and was run again as above.

Not run
-------

* The window plan with delays was not run again here; ``eco2`` ran it on
  the same layout.
