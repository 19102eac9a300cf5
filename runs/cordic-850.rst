Vectoring CORDIC at 1.176 ns (cordic-850)
==========================================

The vectoring CORDIC was rearranged so that no cycle chains more than two
micro-steps, and the result was proved against release 1.1's CORDIC for every
input and placed with the grade's constraints.
The arrangement is described in ``doc/plan.rst`` (Phase tracker and vectoring
CORDIC).

Cause
-----

The path reading at 1176 ps (``read-850``), release 1.1's netlist placed with
the grade's constraints, missed by 33.0 ps in both vectoring CORDICs.
The worst path ran through the stage of micro-steps 5, 6 and 7, three chained
add/subtract steps in one cycle:

.. code-block:: text

   0.0 ^ u_cordic.x_stage[1][2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   287.3 ^ _104447_/CON (FAx1)     ...     810.5 v _133868_/Y (MAJx2)
   1131.4 ^ u_cordic.y_stage[2][15]$_DFFE_PP_/D      required 1098.5   slack -33.0

The same RTL synthesized at 1176 ps and placed alike (``build/synth850``) gave
-40.6 ps in the same stage (``y_stage[2][17]``), and synthesized at 1100 ps
(``build/s1100``) -46.3 ps, so the stage was at the limit of what synthesis
could make of it.

Change
------

The peak detector now finds the signs of the ±90 degree step and of
micro-steps 0 and 1 for each of its four offsets, beside the magnitude, and
registers the winning offset's three signs with its correlation
(``peak_signs``).
With the signs known at the start of the cycle, stage 0 of the CORDIC takes the
±90 degree step and micro-steps 0 and 1 as one sum for each of x and y (one
carry-save row and one adder), then micro-step 2.
The other stages take micro-steps 3 and 4, 5 and 6, 7 and 8, and 9 and 10 with
the sign of 11.
The last stage sums the angle for all four sign pairs of micro-steps 10 and 11
and picks one at the end of the cycle.
The latency stays five cycles from ``valid_in`` to ``valid_out``, and no cycle
was added between the input stage and the phase accumulator.

A first version moved the whole ±90 degree step and micro-step 0 ahead of the
peak register, four times in each slot (``build/cordic_t_try`` and
``build/cordic_t_a1``).
It gave +2.8 ps in the CORDIC class at placement without repair, but 73,347
cells (572 more) and 12,271.8 um2 with scan (96.2 more), a start of 55.1% of
release 1.1's free area, outside the 54 +/- 1% target, so it was dropped.

Proof
-----

The stage registers of the CORDIC now hold other steps than in release 1.1, so
they have no partner to be proved against one to one.
The proof is therefore in three parts: the peak detector's release 1.1 outputs
are proved unchanged, the CORDIC's angles are compared with release 1.1's for
every input, and the unit test and the testbench check the latency and the loop
around the CORDIC.
A fourth part, added after the change was reviewed, proves that the registered
signs are those of the registered winner.
The stages' hold across idle cycles is not checked: both benches keep the
CORDIC's inputs still between measurements and compare only valid angles, and a
CORDIC that loads in every cycle passed them, which costs power only.
A later unit test checks that hold (``bench-checks.rst``).

=================== ========================================= ================================
Check               Run                                       Result
=================== ========================================= ================================
Unit test           ``tests/unit/run.sh``                     27 passed, 0 failed, with 20,391
                                                              angles bit-exact against the
                                                              model and a latency of 5 cycles
Peak detector       ``tests/proofs/vector_cordic.sh 0b1eb31`` PASS, equivalent at its release
                                                              1.1 ports
Every input         ``tests/proofs/vector_cordic.sh 0b1eb31`` PASS, 1,073,741,824 angles equal
Testbench           sign-off, ``design`` and ``bench``        design 14 of 14, bench 18 of 18
=================== ========================================= ================================

The testbench ran as ``signoff run signoff/sacile_fid.toml --only design,bench
-j 4``, and it compares the carrier phase and frequency registers exactly with
the reference model.
Each added check was seen to fail on a planted fault
(``tests/proofs/faults/``):

=================== ========================================= ================================
Check               Fault                                     Result
=================== ========================================= ================================
Unit test           ``first_sum_carry_dropped``               FAIL, 340 mismatches of 20,391
Peak detector       ``first_sum_carry_dropped``               PASS (the fault is in the CORDIC)
Every input         ``first_sum_carry_dropped``               FAIL, 7,225,381 angles differ
Peak detector       ``peak_q_from_i``                         FAIL
Every input         ``peak_q_from_i``                         PASS (the fault is in the peak
                                                              detector)
=================== ========================================= ================================

A line of the unit test with the fault::

   vector 27: x 2046 y 85 angle 01a9, expected 01b3

The equivalence checker, given the CORDIC behind its input register with the
angle masked by ``valid_out``, found no relation between the registers and
gave no answer (``tools/README.rst``, Equivalence), so it proves nothing about
the CORDIC here.

You can repeat the comparison with ``tests/proofs/vector_cordic.sh 0b1eb31``.
It took 519 s on four CPUs (``PROOF_CPUS``).

On ``build/cordic_a1``, ``make ci-place`` found every endpoint constrained in all
three modes, and ``make ci-equivalence`` proved the placed netlist equal to the
RTL in 37 s.

Timing
------

The CORDIC alone, synthesized at a range of periods with its inputs 80 ps after
the clock (``tools/unit_synthesis.sh``), shows what each arrangement can reach
before placement.
The peak register's clock to output is about 123 ps in place, so stage 0 reaches
less than the table says for its period; in the whole design it is not among the
worst paths.
Slack is synthesis's own estimate.

========= ======================= =======================
Period    Release 1.1             This change
========= ======================= =======================
1176 ps   +1 ps, 341.5 um2        +1 ps, 300.3 um2
800 ps    +1 ps, 431.3 um2        +8 ps, 350.0 um2
700 ps    -72 ps, 382.2 um2       +5 ps, 372.1 um2
650 ps    -77 ps, 449.4 um2       +3 ps, 373.9 um2
600 ps    -109 ps, 447.5 um2      0 ps, 391.0 um2
550 ps    -145 ps, 473.2 um2      -44 ps, 379.7 um2
========= ======================= =======================

The worst stage now meets 600 ps where release 1.1's met 800 ps and missed
700 ps, and the CORDIC is 41 um2 smaller at 1176 ps.
The peak detector alone grew from 391.7 to 426.0 um2 at 1176 ps, so a slot
saves about 7 um2, which is within synthesis's variation from run to run.

The whole design was then synthesized and placed as the baselines were, setup
in rate A at SS and hold at FF, in ps, with ideal clocks.
``synth850`` and ``s1100`` are release 1.1's RTL on the flow without placement
repair, ``a1`` the same on the present flow, which keeps release 1.1's core and
repairs setup at placement.
The matching runs of this change are ``build/cordic_try`` (``make
BUILD=build/cordic_try place path-classes`` with the placement scripts of
``e9ebb17``), ``build/cordic_s1100`` (the same with ``SYNTH_CLK_A_PERIOD=1100``)
and ``build/cordic_a1`` (the present flow).
Against ``read-850`` (release 1.1's netlist from synthesis at 1250 ps) the
CORDIC class stood at -33.0 ps.

============================ ============ ============ ============ ============ ============ ============
Setup at SS                  synth850     cordic_try   s1100        cordic_s1100 a1           cordic_a1
============================ ============ ============ ============ ============ ============ ============
Vectoring CORDIC             -40.6        -18.5        -46.3        -0.9         +36.0        +39.0
Phase accumulator            +152.5       +88.5        +150.4       +187.5       +144.6       +241.3
Other phase tracker          +23.7        +79.5        +103.6       +90.0        +124.6       +65.4
Hypothesis sums and peaks    +4.3         +5.6         +35.1        +9.2         +36.6        +41.9
Header rotation CORDICs      -40.3        +41.7        +37.4        +62.0        +153.3       +37.6
Other header decoder         +63.1        -33.3        +86.7        +77.7        +54.6        +51.6
Hadamard                     +48.8        +116.8       +107.8       +73.1        +112.2       +111.3
Partial sums                 +132.6       +129.3       +163.8       +153.2       +158.4       +112.3
Frame buffer                 +232.0       +242.3       +188.2       +239.3       +220.8       +180.8
Whole design                 -40.6        -33.3        -46.3        -0.9         +36.0        +37.6
============================ ============ ============ ============ ============ ============ ============

============================ ============ ============ ============ ============ ============ ============
Hold at FF                   synth850     cordic_try   s1100        cordic_s1100 a1           cordic_a1
============================ ============ ============ ============ ============ ============ ============
Vectoring CORDIC             +8.1         +12.2        +10.0        +10.3        +8.1         +11.3
Phase accumulator            +13.4        +13.8        +15.5        +14.2        +14.7        +20.1
Hypothesis sums and peaks    +8.2         +6.2         +7.5         +6.9         +10.6        +6.2
Whole design                 +8.1         +5.3         +6.4         +4.8         +8.1         +5.2
============================ ============ ============ ============ ============ ============ ============

The worst CORDIC path is no longer a chain of micro-steps.
In ``cordic_try`` it is the angle sum of stage 3, one 16-bit add that synthesis
mapped as a ripple of 14 FAx1 cells at about 55 ps each:

.. code-block:: text

   0.0 ^ u_cordic.direction_stage[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   336.7 ^ _097226_/CON (FAx1_ASAP7_75t_R)   ...   1014.7 ^ _116116_/CON (FAx1_ASAP7_75t_R)
   1126.7 v u_cordic.z_stage[3][15]$_DFFE_PP_/D      required 1108.2   slack -18.5

In ``cordic_s1100`` it is the last stage's angle sum, again such a ripple, at
-0.9 ps, while release 1.1's CORDIC at the same period missed by 46.3 ps.
On the present flow the placement of ``cordic_a1`` started its setup repair at
-6.4 ps with 2 endpoints short, both in a peak detector, against -99.4 ps and
35 endpoints for ``a1``.
It resized 11 cells and rebuilt the buffering (932 buffers out, 914 in), where
``a1`` resized 19,489 cells.
The other classes move by up to about 100 ps between runs of unchanged RTL,
because synthesis maps every unit anew when any part of the text changes, so
only the CORDIC row compares from run to run.
Rate B and scan shift had over 370 ps of setup to spare in every class of these
runs.

Size
----

=================================== ============ ============
Figure (synthesis at 1176 ps)       Release 1.1  This change
=================================== ============ ============
Cells                               72,775       72,463
Registers                           14,562       14,580
Area, um2                           16,619.4     16,608.1
Cell area with scan flops, um2      12,175.6     12,165.6
Start on release 1.1's core         54.7%        54.6%
=================================== ============ ============

The 18 more registers are the three signs in each slot's peak register and six
in each CORDIC.
Stage 3 now registers all 18 bits of x, where release 1.1's last stage read only
the high 8, and the stages register four signs for the next stage's angle sum,
where release 1.1 registered eight.

Not checked
-----------

* Clock tree, routing and timing on extracted wires, and hold after the tree.
* Sign-off's ``mutants``, ``coverage``, ``equiv`` and ``rtl`` checks.
  The mutation run can find survivors in the new sign logic.
* The review of the pipeline change that the stage rules ask for
  (``doc/design_review.rst``).
