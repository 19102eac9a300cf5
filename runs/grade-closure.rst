Closing the 850 MHz grade (grade-synthesis, grade-a1)
=====================================================

These runs took the path reading at 1176 ps (``read-850``) to a routed layout
that meets the grade.
Each was judged at placement with ``make path-classes`` before any was routed.
All ran the RTL of release 1.1 with the ECO folded in and the vectoring CORDIC
as released.

Synthesis (grade-synthesis)
---------------------------

Three synthesis settings were placed alike, with the floorplan still sized from
each netlist, and with no timing repair at placement.
The start utilization is given against release 1.1's free area of
22,268.9 um2, which the layout keeps (54 +/- 1% allowed).

=========================== ========= ========== ========= ========= ========== ==========
Setting                     Cells     Area with  Start     CORDIC    Header     Peak
                                      scan (um2)                     rotation   detectors
=========================== ========= ========== ========= ========= ========== ==========
1250 ps (``read-850``)      71,475    12,028     54.0%     -33.0     +39.1      +12.5
1176 ps (``synth850``)      72,775    12,176     54.7%     -40.7     -40.3      +4.4
1100 ps (``s1100``)         73,576    12,271     55.1%     -46.3     +37.4      +35.1
1100 ps, no FAx1            85,630    13,800     62.0%     +20.3     +85.3      +51.1
=========================== ========= ========== ========= ========= ========== ==========

Slacks are the worst setup in rate A at SS, in ps, at placement.
Synthesis at 1176 ps reported 8 ps to spare by its own estimate of the layout,
and the placement then missed by 40.7 ps, so the estimate runs about 50 ps
short of placed wires here.
The header rotation CORDIC's worst path at 1176 ps was a 14-bit ripple of
full adders (FAx1 at 55 ps each at SS).
Barring the full adder closed every class, but the cells grew by 13%, which
the kept outline cannot take, and a tighter period alone moved the start past
55% and made the CORDIC worse.
Synthesis therefore stays at the grade's own 1176 ps, and placement repairs
setup.

Placement repair and the clock path (grade-a1)
----------------------------------------------

``grade-a1`` kept release 1.1's core (191.592 x 197.640 um), synthesized at
1176 ps, and added a setup repair in rate A to the placement stage
(``repair_timing -setup`` with the 10 ps margin).
The clock tree stage gave each rate root a BUFx4f in place of the BUFx24 and
put the core root buffer beside the scan mux.
It ran to the final database in 8 minutes at 8 threads
(``make BUILD=build/a1 final``).

================================ ========== ========== ==========
Class, rate A at SS              Placed     Placed     Routed
                                 (synth850) (grade-a1) (grade-a1)
================================ ========== ========== ==========
Vectoring CORDIC                 -40.7      +36.0      n/a
Peak detectors                   +4.4       +36.6      n/a
Other header decoder registers   +63.1      +54.7      n/a
Header rotation CORDICs          -40.3      +153.3     n/a
Whole design, setup SS           -40.7      +36.0      +35.3
Whole design, hold FF            n/a        n/a        +5.9
================================ ========== ========== ==========

Figures are in ps; n/a marks one that the run does not give (classes are read
at placement, hold on the routed layout).
The placement repair resized 19,489 cells, 15,987 of them by threshold, and the
routed layout has 5.5% SLVT cells.
Global routing left 15 gcell edges over by a track each, and the router ended
with no violation; antennas 0.
The flow's own report on the extracted wires (``final.log``) gives +35.3 ps of
setup in rate A at SS and +5.9 ps of hold at FF, with rate B and scan shift
over 390 ps of setup.
Skew and insertion are 36.5 ps and 293.4 ps at SS in rate A
(``scripts/check_clock_tree.py``).

The scan mux's low phase at SS rose from 565.0 to 567.3 ps at 1176 ps
(``make pulse-width``).
The rate roots' swap and the root buffer's move shortened the path to the mux
by 14 ps, but each cell on it still has a fall about 3 to 6 ps slower than its
rise, so the low phase keeps most of the loss.
Trials on this database with larger joins, gates and root buffers moved the
low phase by less than 4 ps, none of them upward by more than 1 ps.
