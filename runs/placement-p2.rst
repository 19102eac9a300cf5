Placement at P = 2
==================

This run took the committed RTL and flow from a clean build folder through
synthesis, floorplan, scan swap, global placement, scan stitching, repair and
detailed placement (``make ci-place check-floorplan THREADS=4``), in about
one minute.

============================== ===================================
Figure                         Value
============================== ===================================
Synthesized cells              71,176 (14,487 registers)
Placed standard cells          75,680, with 4,798 taps and 8 SRAMs
Die                            195.642 x 201.420 um
Notch                          from (117.396, 110.970) to the corner
SRAM block                     101.44 x 84.00 um at (81.270, 2.160)
Free area                      22,199 um2
Cells with scan, free area     54.0% at the floorplan
Scan                           16 chains of 890 to 905, 2 lockup latches
Setup WNS / TNS, rate_a, SS    +3.0 ps / 0
SLVT share                     2.7%
============================== ===================================

The worst rate_a path is the vectoring CORDIC of slot 0, from
``u_cordic.x_stage[0][2]`` to ``u_cordic.y_stage[1][17]``, at +3.0 ps with ideal
clocks.
The constraints gate passed in all three modes: every endpoint is constrained,
every exception matches, and the eight macros are legal.
The floorplan check passed on the placed design (utilization, notch keep-out,
macro rows and orientation, pin sides, no wire above M7, chains).

An earlier run of the same flow on an earlier state of the header decoder and
phase tracker RTL gave WNS -19.5 ps and TNS -46.7 ps on four endpoints, with
the worst path in a rotation CORDIC of the header decoder.

Not run here: clock tree, hold repair, routing.
The clocks are ideal, so the figure leaves out skew and insertion delay.
