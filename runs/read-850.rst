Path reading at 1.176 ns (read-850)
===================================

Release 1.1's netlist was placed with the 850 MHz constraints before any
change for the grade, to find which paths bind and by how much.
The netlist is the folded RTL (release 1.1's) synthesized at 1250 ps
(``make BUILD=build/read850 SYNTH_CLK_A_PERIOD=1250 place path-classes``,
commit ``0de890c``), so it is the 1.1 netlist.
The floorplan was still sized from the netlist's area then, which gave a die
0.22 um wider than 1.1's; nothing else differs from 1.1's flow.
Clocks are ideal, and the scan flops, clock gates, 5% OCV and the grade's
35.28 ps setup uncertainty are in.
The placement ran repair of slew and capacitance only, with no timing repair.

``flow/path_classes.tcl`` sorts the registers into classes by name and reports
each class's worst setup at SS and hold at SS and FF in every mode.

Rate A at SS and FF
-------------------

========================================== ============ ========== ==========
Class (endpoints)                          Setup SS     Hold SS    Hold FF
========================================== ============ ========== ==========
Vectoring CORDIC (``u_cordic``)            -33.0        25.1       5.0
Phase and frequency accumulators           +9.9         28.6       9.9
Other phase tracker registers              +21.8        39.8       14.1
Hypothesis sums and peak detectors         +12.5        22.3       6.3
Header rotation CORDICs                    +39.1        29.9       11.0
Other header decoder registers             +56.2        41.3       15.0
Hadamard accumulators                      +83.2        27.0       10.0
Partial sums                               +136.8       23.3       7.5
Frame buffer                               +203.5       41.5       11.4
From the SRAMs (read into the output mux)  +664.6       246.8      221.6
From the ``s_axis`` inputs                 +391.0       67.4       30.1
To the ``m_axis`` outputs                  +242.5       93.6       39.9
========================================== ============ ========== ==========

WNS was -33.0 ps and TNS -271 ps, all of it in the two vectoring CORDICs.
Rate B and scan shift met setup with over 370 ps to spare in every class,
since clk_a only clocks the mux's own flops there; their hold figures equal
rate A's.
Hold before repair is at least 5.0 ps at FF in every class, and the hold
repair after the clock tree is left to do the rest, as at 800 MHz.

The worst path runs from ``x_stage[1]`` to ``y_stage[2]`` of
``g_tracker[1]``'s vectoring CORDIC, the stage that holds steps 5, 6 and 7.
It has 30 cells, among them four full adders and a chain of AO and OA gates,
and starts at a scan flop of drive 1 whose inverter alone takes 93 ps:

.. code-block:: text

   0.0 ^ u_cordic.x_stage[1][2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   122.9 ^ .../QN     215.8 v _088023_/Y (INVx1)     287.3 ^ _104447_/CON (FAx1)
   ...
   1131.4 ^ u_cordic.y_stage[2][15]$_DFFE_PP_/D      required 1098.5   slack -33.0

Clock pulse at the mux outputs
------------------------------

The pulse width needs the built tree, so it was read on release 1.1's routed
database with the grade's constraints (``make pulse-width`` with
``CLK_A_PERIOD=1176``).
The scan mux's low phase is 565.0 ps at SS, 5.0 ps over the 560 ps bound;
the join's is 573.4 ps; at FF both are over 577 ps.
At 1250 ps the same database gives 602.0 ps, so the path ahead of the scan mux
takes 23.0 ps from a 588 ps phase as it did from a 625 ps one.
It sums the spread between the latest fall and the earliest rise through the
port's driver (1.7 ps), the rate root BUFx24 (5.4), the gate (2.8), the join
(4.8) and the scan mux AO22x2 (8.4), which drives 1.7 fF of trunk wire to the
core tree's root buffer 13 um away.

What each class needs
---------------------

Synthesis at 1176 ps by itself did not close the CORDIC: the same RTL
synthesized at 1176 ps and placed alike (``build/synth850``) gave -40.7 ps
there, and a header rotation CORDIC adder mapped as a 14-bit ripple of full
adders fell to -40.3 ps, while synthesis expected 8 ps to spare.
What each class needs, and where the plan takes it (``doc/plan.rst``,
The 850 MHz grade), follows from these figures.
