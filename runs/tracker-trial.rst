Phase tracker trial
===================

The phase tracker holds the one path that the plan cannot lengthen: the
vectoring CORDIC with three chained micro-rotations a cycle and the one-cycle
phase accumulator.
It was synthesized alone at 1.25 ns and placed on a small core at 50%
utilization, with 250 ps port budgets, 5% OCV and 37.5 ps setup uncertainty at
SS, before the rest of the RTL was final.

============================== ==========================
Figure                         Value
============================== ==========================
Cells after synthesis          3,975 (392 registers)
Setup WNS at SS with OCV       +19.6 ps
Setup WNS without OCV          +69 ps
SLVT share                     16%
============================== ==========================

The worst path ran from ``u_cordic.y_stage[1][17]`` to
``u_cordic.z_stage[2][15]``: the sign of y after two add/subtract steps selects
the third step's angle add, which ended in a ripple of FAx1 cells.
The next was the phase accumulator from ``word_valid``, at +26.3 ps.

The margin was thin, so the angle sums of each CORDIC stage were moved one stage
later, taken from registered signs.
That removed the path, left the results bit-exact against the model's vectors,
and made the tracker 7% smaller.
The full placement below has the changed CORDIC, and its worst rate_a path is
still in the vectoring CORDIC, at +3.0 ps.

Not run in this trial: clock tree, scan flops, routed parasitics.
