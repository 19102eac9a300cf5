Rate switch at 850 MHz
======================

Release 1.2 adds a grade of rate A at 850 MHz, with ``clk_a`` at 1.176 ns
instead of 1.25 ns, while rate B stays at 1.6 ns and ``reg_clk`` at 10 ns.
The rate-switch simulation now takes the rate A period and a seed, and aims rate
changes at the places of a superframe that its random changes never met.
Every run below is of release 1.1's RTL, which ``rtl/`` held when the runs were
made, or of the netlists of release 1.1's layout
(``build/sacile_fid_eco1/synth.v`` and ``final.v``).
That layout was closed at 800 MHz.

Running it
----------

============================ ================ ==================================================
Option of ``run.sh``         Default          Effect
============================ ================ ==================================================
``--clk-a-period PS``        1250             ``clk_a`` period; the expected half period at the
                                              mux outputs follows it, the 560 ps bound does not
``--seed N``                 ``SIM_SEED``, 1  Start of all three clocks, the offsets of ``clk_b``
                                              and ``reg_clk``, the random write places and the
                                              middle word aimed at
``--plan full|aimed``        full             Segments and changes, below
============================ ================ ==================================================

The options ``--netlist``, ``--sdf``, ``--delays`` and ``--fault`` work as
before.
``run.sh`` shows the bench's lines as they come, and ends with one result line
that names the period, seed and plan::

   [switch] PASS: clk_a period 1176 ps, seed 2, plan aimed, 47 passed, 0 failed, 463 s

Before that, one line for each mux output gives its shortest phases, for
example::

   [switch] shortest phase at u_clock_mux.u_scan_select.u_select/Y: high 0.5910 ns, low 0.5810 ns (bound 0.560 ns, clk_a period 1176 ps)

``make switch-timed`` runs the aimed plan on the routed netlist at SS with the
late delays and at FF with the early ones, seeds 1 to 3 at each corner, with
``clk_a`` at ``SWITCH_CLK_A_PERIOD`` ps (1176 unless given).
It runs four at a time on one thread each, writes a folder and a log for each
run under ``SWITCH_SIMS`` (``VIEW_BUILD/sims`` unless given), and prints each
run's result line and shortest phases.
You can run a single plan by hand as well::

   tests/switch/run.sh --clk-a-period 1176 --seed 2
   tests/switch/run.sh --netlist build/sacile_fid_eco1/final.v --sdf build/sacile_fid_eco1/final_ss.sdf \
       --delays max --clk-a-period 1176 --plan aimed
   make switch-timed VIEW_BUILD=build/sacile_fid_eco1

Note that ``make switch-timed`` first writes ``final_ss.sdf`` and ``final_ff.sdf``
again when the constraints are newer than them, as they are for release 1.1's
build.
The timed runs below therefore read byte-for-byte copies of release 1.1's SDF
files, made after the constraints, beside links to its ``final.def`` and
``final.v``.

============ ========================================== ========= ==================
Plan         Segments under traffic                     Aimed     Switches without
                                                        changes   traffic, back to
                                                                  back
============ ========================================== ========= ==================
``full``     Slowest place from reset, patterns 14      8         32, 16
             and 15 after a switch each way, six
             changes at random places of the two-stream
             case, then the aimed ones
``aimed``    First stream of the two-stream case after  4         8, 8
             two switches without traffic, then the
             aimed ones
============ ========================================== ========= ==================

The aimed plan exists because the full plan takes about 31 minutes with delays.
It keeps the relock check on every segment, the pulse checks at both mux outputs
and the cut rules, but not the slowest relock or the random changes.

Aimed changes
-------------

Each aimed change falls on the first tagged superframe of the running segment,
at one of four places:

* its first word on the clearing edge;
* its last word on the clearing edge;
* no word on the clearing edge, the last word before it a middle word (word 2 to
  256, drawn by the seed);
* no word on the clearing edge, the last word before it the superframe's last.

The full plan takes each place once each way.
The aimed plan takes each place once, in an order that the seed rotates, so that
seeds 1 and 2 together take each place both ways.

The bench finds the clearing edge as the core clock edge that takes the
registered rate change (``u_registers.rate_change``), and applies the cut rules
of ``interface.rst`` (Rate change) to the first word that leaves at or after
it, at every change, aimed or not.
Every RATE write must give exactly one clearing edge, in the new clock's first
two cycles.

To aim, the bench measures the delay of the select from ``reg_clk`` to the data
pin of each synchronizer's first stage (the mux's two sides and the core's) and
of each first stage's clock from its port, on every switch.
For a target word it then picks the ``reg_clk`` edge of the request, predicts
the old clock's last edge and the clearing edge from those delays, and holds the
stream for a few cycles (0 to 16 in these runs) so that the word that releases
the target is taken four core edges before the clearing edge.
For the places with no word on the clearing edge, the edge after the release
word is left idle.
A request whose select would reach a first stage within 25 ps of its clock edge
(2 ps without delays) is passed over.
After the change the bench checks that the clearing edge came on the predicted
core cycle and that the target left on it, or last before it.

A superframe cut on its first word never shows the lock flag, so that word
counts as the segment's relock when it leaves with ``tlast``.

Results
-------

The simulator ran on one thread per run.
The timed runs shared the machine with other jobs (load average 7 to 25), so
their times vary with that load.

============== ====== ======= ====== ==== ========== ============= ============= =======
Design         Plan   Delays  clk_a  Seed Checks     Join, high    Scan mux,     Time
                              (ps)        passed     and low (ps)  high and low
                                                                   (ps)
============== ====== ======= ====== ==== ========== ============= ============= =======
RTL            full   none    1250   1    109 of 109 625.0, 625.0  625.0, 625.0  2 s
RTL            full   none    1250   2    109 of 109 625.0, 625.0  625.0, 625.0  1 s
RTL            full   none    1250   3    109 of 109 625.0, 625.0  625.0, 625.0  2 s
RTL            full   none    1176   1    109 of 109 588.0, 588.0  588.0, 588.0  1 s
RTL            full   none    1176   2    109 of 109 588.0, 588.0  588.0, 588.0  2 s
RTL            full   none    1176   3    109 of 109 588.0, 588.0  588.0, 588.0  2 s
Synthesized    full   none    1176   1    109 of 109 588.0, 588.0  588.0, 588.0  12 s
Synthesized    full   none    1176   2    109 of 109 588.0, 588.0  588.0, 588.0  10 s
Synthesized    full   none    1176   3    109 of 109 588.0, 588.0  588.0, 588.0  11 s
Routed         full   none    1176   1    109 of 109 588.0, 588.0  588.0, 588.0  19 s
Routed         full   none    1176   2    109 of 109 588.0, 588.0  588.0, 588.0  17 s
Routed         full   none    1176   3    109 of 109 588.0, 588.0  588.0, 588.0  15 s
Routed         aimed  SS max  1176   1    47 of 47   592.0, 584.0  591.0, 581.0  331 s
Routed         aimed  SS max  1176   2    47 of 47   592.0, 584.0  591.0, 581.0  323 s
Routed         aimed  SS max  1176   3    47 of 47   592.0, 584.0  591.0, 581.0  332 s
Routed         aimed  FF min  1176   1    47 of 47   588.7, 587.3  587.3, 586.4  316 s
Routed         aimed  FF min  1176   2    47 of 47   588.7, 587.3  587.3, 586.4  298 s
Routed         aimed  FF min  1176   3    47 of 47   588.7, 587.3  587.3, 586.4  298 s
Routed         aimed  SS max  1250   1    47 of 47   629.0, 621.0  628.0, 618.0  332 s
Routed         aimed  FF min  1250   1    47 of 47   625.7, 624.3  624.3, 623.4  316 s
Routed         full   SS max  1176   1    111 of 111 592.0, 584.0  591.0, 581.0  1,855 s
Routed         full   FF min  1176   1    110 of 111 588.7, 587.3  587.3, 586.4  1,795 s
============== ====== ======= ====== ==== ========== ============= ============= =======

The zero-delay rows are ``tests/switch/run.sh [--netlist NETLIST]
--clk-a-period P --seed S``.
The six timed runs at 1176 ps are ``make switch-timed``, which took 624 s for
all six, and the last four ran by hand with ``--sdf``, ``--delays`` and
``--plan``.
Both directions of change ran in every run.
In every run each aimed change hit its target, and the first word at or after
each clearing edge carried the flags of the cut rules.
Every clearing edge came in the new clock's first two cycles, but for one in the
full plan at FF (below).
In the full plan the clearing edges met a middle word eight times and each
aimed place twice, and every segment relocked as before (7,810, 7,749 and 7,750
valid words for the late patterns, 2,624 for the two-stream case, bound 16,128).
With delays the relock figures were the same, and in the aimed plan every
segment relocked after 2,624 valid words.

The shortest phases do not move with the seed.
They are the half period of ``clk_a``, lengthened or shortened by the difference
between the rise and fall delays of the clock path, as at 1.25 ns, where run
``switch-timed`` measured the same 618.0 ps at the scan mux against 625 ps.
At 1.176 ns the margin to the 560 ps bound is 21.0 ps at SS and 26.4 ps at FF,
at the scan mux's low phase.

At SS, seed 2, the core took the select one edge after the mux's ``clk_a`` side
for one aimed change, so its clearing edge came in the new clock's cycle 1.
The bench predicted that edge and hit its target, and the word on cycle 0,
taken before the switch, left with the lock flag as the interface allows.
All other clearing edges of the aimed plan came in cycle 0.

Clearing edge on the old clock at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full plan at FF failed one check::

   [switch] clearing edge at 49327.699 ns, before the hand-over
   [switch] FAIL  every RATE write gives one clearing edge, in the new clock's first 2 cycles (64 writes, 64 clearing edges, 1 outside)

It was change 4, from B to A, at a random place.
The core's synchronizer took the select on the ``clk_b`` edge before the one on
which the mux's ``clk_b`` side took it, so the rate change cleared the tag queue
and the formatter on the old clock's last edge.
The interface and the plan put that edge in the new clock's first two cycles.
The word on it still ended the cut superframe with ``tlast`` and ``tuser`` 00,
no later word left locked, and the next segment relocked after 2,624 valid
words.

The delays that the bench measured in the two full-plan runs give the window.
Each figure is the delay of the select from the ``reg_clk`` edge that sets
``RATE`` to the first stage's data pin, less the delay of that stage's clock
from its port, so a rate clock edge later than the figure takes the new select.

======= ======== ============ ============ =================================================
Corner  Change   Mux side     Core         Result when a rate clock edge falls in between
                 (ps)         (ps)
======= ======== ============ ============ =================================================
FF      B to A   163.5        125.7        The core takes the select first, so the clear
                                           comes on the old clock, in 2.4% of changes
                                           (37.8 ps of 1.6 ns)
SS      B to A   312.7        308.5        The same, in 0.3% of changes (4.2 ps)
FF      A to B   31.5         118.7        The core takes it an edge later, so the clear
                                           comes in cycle 1, which the interface allows
SS      A to B   117.5        300.2        The same
======= ======== ============ ============ =================================================

The window does not depend on the rate A period, so it is the same at 800 MHz.
This is a finding on release 1.1's layout, not on the 850 MHz grade.
Either the interface and the plan must allow the clear on the old clock's last
edge of a change to A, or the select must reach the core's synchronizer later
than the mux's ``clk_b`` side.
The check stays as the interface states it.
The aimed plan does not aim at the window, so ``make switch-timed`` passes
unless one of its changes falls in it by chance.

Timing checks failed only at synchronizers' first stages, at ``SI`` of
``u_reg_port.host_wdata[9]``, and at the reset synchronizer of ``clk_a``.
No core register broke a check at 1.176 ns in these runs.

Two fixes to the bench
~~~~~~~~~~~~~~~~~~~~~~

The first SS run at 1.176 ns failed on the timing checks of 102 flops outside
the synchronizers, each failing once, 1.6 ns into the run::

   simulate: timing check failures at switch_tb.dut.u_registers.superframes[9]$_DFFE_PP_ on D (1)
   [switch] FAIL: timing checks fail outside the synchronizers' first stages

The resets were asserted at 1 ns, 0.6 ns before the first core clock edge of
that seed's ``clk_a`` start, so the synchronous resets were still settling.
The clocks now start 2 ns in, a nanosecond after the resets are asserted.

The next run failed on the release of the power-on reset at 81 ns::

   simulate: timing check failures at switch_tb.dut.u_clock_mux.u_reset_sync_a.second_stage$_DFF_PN0_ on RESETN (1)

Both stages of a reset synchronizer take the asynchronous release, and the
second stage's data is still the reset value then, so the failure is by design.
``run.sh`` now allows a failure on ``RESETN`` of a reset synchronizer's second
stage.
A data synchronizer's second stage, or any other pin of a reset
synchronizer's second stage, still fails the run.
Both faults came from the new random start of ``clk_a``, which the previous
bench fixed at 0.2 ns.

Before and after
~~~~~~~~~~~~~~~~

==================================== ======= ====== ==== ========== ========
Bench                                Plan    clk_a  Seed Checks     Time
                                             (ps)
==================================== ======= ====== ==== ========== ========
Previous, routed netlist, SS         (one)   1250   1    61 passed  1,430 s
This one, routed netlist, SS         aimed   1250   1    47 passed  332 s
This one, routed netlist, SS         aimed   1176   1    47 passed  331 s
This one, routed netlist, SS         full    1176   1    111 passed 1,855 s
==================================== ======= ====== ==== ========== ========

The previous bench's run was made here with its own ``run.sh`` on the same
netlist and SDF file.

Faults
------

Each fault is ``tests/switch/run.sh --fault tests/switch/faults/NAME.patch
--clk-a-period 1176`` on the RTL, seed 1, full plan.
The previous bench ran the six new ones at its own 1.25 ns.

======================== ===================================== ====================================================
Fault                    Previous bench                        This bench
======================== ===================================== ====================================================
``first_word_open``      pass                                  cut rules (2 words), and the relock of the two
                                                               segments cut on their first word
``last_word_cut``        pass                                  cut rules (2), early end (2), untagged word with
                                                               ``tlast`` (2)
``pending_cut_lost``     pass                                  cut rules (2)
``pending_cut_always``   pass                                  cut rules (2), untagged word with ``tlast`` (2)
``rate_change_late``     fail, early end (8), untagged word    all eight aimed changes miss by two core cycles,
                         with ``tlast`` (8)                    and 64 of 64 clearing edges come late
``rate_change_early``    fail, early end (8), untagged word    all eight aimed changes miss by two core cycles,
                         with ``tlast`` (8)                    and 64 of 64 clearing edges come before the
                                                               hand-over
``late_cut``             fail                                  cut rules (2), early end (16), stale lock flag (30),
                                                               superframe start (12)
``clear_drops_word``     fail                                  output data (62 words)
``last_dwell_lost``      fail                                  segments 0 to 2 never lock
``no_interlock``         fail                                  phases under 560 ps at both mux outputs (35),
                                                               hand-overs before the old clock stopped (9),
                                                               one hand-over missing, four aimed changes miss
======================== ===================================== ====================================================

For example, ``rate_change_late`` printed::

   [switch] FAIL  change to B aimed at the superframe's first word (output word 52691 on the clearing edge): clearing edge at core cycle 57829, aimed 57827; on it word 52693, found a middle word

and ``first_word_open``::

   [switch] output word 52691, the first at or after the clearing edge, meets the superframe's first word: tlast 0, tuser 00, expected tlast 1, tuser 00

Not run or not checked
----------------------

* ``make switch-timed`` uses the aimed plan. The slowest relock place, the late
  patterns and the random changes ran with delays only in the two full-plan runs
  above, one seed each.
* An aimed plan run takes 5 to 8 minutes on the routed netlist with delays, not
  the few minutes hoped for, because every aimed change needs a new acquisition
  (at least 2,619 valid words) before the next tagged superframe leaves.
* No change was aimed at the window in which the core takes the select before
  the mux's ``clk_b`` side.
* The SDF files are those of release 1.1's layout, written from the rate A
  constraints at 1.25 ns. No layout has been closed at 1.176 ns.
* The scan shift mode is not simulated with delays, and the SRAM's delays come
  from its typical view at both corners.
* Each place is aimed only at the first tagged superframe of a segment, and a
  second change before the cut word has left is not aimed at.
* A change whose clearing edge meets an untagged word, with no superframe open,
  is not aimed at. The full plan's random changes met none.
* The relock of a segment cut on its first word is taken from the cut word,
  since no word of it shows the lock flag.
