ECO 1 testbench: a superframe cut by a rate change
==================================================

A RATE write switches the core clock, and the rate change clears the tag
queue and the formatter on one core clock edge, the clearing edge, which in
the simulations without cell delays is the new clock's first edge.
In release 1.0 a superframe that is leaving at that moment is cut without
``m_axis_tlast``, so the FEC decoder joins its first part to the untagged
words after it.
From ECO 1 (release 1.1) on, the first word that leaves at or after the
clearing edge ends the cut superframe with ``m_axis_tlast`` and
``m_axis_tuser = 0``.
The superframe is cut when the word on the clearing edge, or the last word
before it when none leaves on it, belongs to a tagged superframe and is not its
1,792nd word.
A change that cuts nothing adds no ``tlast``.

Scoreboard
----------

The bench's scoreboard now applies the rule at every rate change.
For the word on the clearing edge, or the last word before it, it finds the
tagged superframe that the word belongs to.
If the word is short of the superframe's last, the first word at or after the
edge must carry ``tlast`` with ``tuser`` 00.
The rest of every superframe written before the change must leave untagged,
and a superframe's own last word on the clearing edge must leave as in 1.0,
tagged and with ``tlast``.
Data, latency and word count are checked as before.

The existing ``rate_switch`` run is the only 1.0 run whose checks change.
Its second change, after the end of the case, cuts superframe 7 of the second
stream 23 words in, and output word 12,352 must now carry ``tlast``.

Aimed rate changes
------------------

The ``rate_switch`` run goes on with sixteen rate changes aimed at the first
tagged superframe of the ``rate_switch`` case (first stream, pattern 1,
lane 1, format 0x74).
You can run them alone with ``+test=rate_cut +cases=rate_switch`` and one of
them with ``+scenario=N`` added.

A word leaves a fixed number of core cycles (4) after the input word that
releases it, 1,869 valid words behind, so the output valid pattern is the
input's, delayed by 4 cycles.
The word that leaves on the clearing edge is therefore placed by the input
word taken 4 core edges before it, and an output gap on that edge comes from an
input gap on that input edge.

The bench first measures, once each way, when the old clock's last edge and
the clearing edge come after the RATE request.
It streams random words on every edge, so each core edge shows at the output,
and then resets the core, because words offered while the core clock is
stopped are lost.
Every RATE request of the run is raised at one phase of the register clock,
which fixes its phase against both rate clocks (10 ns is 8 periods of
``clk_a`` and 40 ns is 25 periods of ``clk_b``), so each hand-over repeats to
the picosecond.

============ ================================ ===============================
Change       Old clock's last edge after the  Clearing edge after the
             request                          request
============ ================================ ===============================
A to B       17.835 ns                        23.470 ns
B to A       18.670 ns                        22.835 ns
============ ================================ ===============================

For each change the case is played up to two words short of the word that
releases the target and held while RATE is requested.
The measured delays then give the old clock's remaining edges, and the last
words go on them so that the target leaves on the clearing edge, or on the old
clock's last edge with an input gap four edges before the clearing edge.
From A to B the words after the target keep coming until the old clock stops.
From B to A, in the scenarios without a word on the edge, they stop at the
target, so the next word leaves only after the 24 idle cycles that follow the
change and the first word of the next segment.
The bench stops counting cycles while the core clock is stopped, so the
latency check holds across the change.

After each change the bench confirms at the ports that it hit its target.
The first output change on a rising edge of the new clock must come exactly at
the predicted clearing edge, and the last one on the old clock at its predicted
last edge.
The word that left on the clearing edge (or the last word before it, with none
on it) must be the aimed output word, whose place in the superframe the run
prints.
A miss fails the run.

Scenarios
---------

Superframe words are counted from 1, and word 0 is the untagged word before the
superframe.
"Gap" means that no word leaves on the clearing edge.

======== ========= ============== ======= ======================= =============== ===============
Scenario Change    Reference word On edge First word at or after  1.0 RTL         ECO 1 RTL
                                          the edge, expected
======== ========= ============== ======= ======================= =============== ===============
0, 1     A-B, B-A  0 (untagged)   yes     tuser 00, no tlast      pass            pass
2, 3     A-B, B-A  0 (untagged)   gap     tuser 00, no tlast      pass            pass
4, 5     A-B, B-A  1 (first)      yes     tuser 00, tlast         fail            pass
6, 7     A-B, B-A  1 (first)      gap     tuser 00, tlast         fail            pass
8, 9     A-B, B-A  896 (middle)   yes     tuser 00, tlast         fail            pass
10, 11   A-B, B-A  896 (middle)   gap     tuser 00, tlast         fail            pass
12, 13   A-B, B-A  1,792 (last)   yes     tuser f4, tlast         pass            pass
14, 15   A-B, B-A  1,792 (last)   gap     tuser 00, no tlast      pass            pass
======== ========= ============== ======= ======================= =============== ===============

Every scenario hit its target on both designs.
Scenarios 4 and 5 also check that the superframe's first word, leaving alone,
is realigned by the superframe's lane (1), where the stream before it had
lane 0.

Runs
----

The bench ran in Verilator with ``BENCH_JOBS=4``, and each run is one thread.

========================================================= ================================================ =========
Command                                                   Result                                           Time
========================================================= ================================================ =========
``tb/run_bench.sh`` on 1.0                                11 of 12 pass; ``rate_switch`` fails             6.2 s
``BENCH_FAULT=<ECO 1 patch> tb/run_bench.sh``             12 of 12 pass                                    5.5 s
``... +test=rate_cut +scenario=N``, N = 0 to 15, on 1.0   0 to 3 and 12 to 15 pass, 4 to 11 fail           0.2 s each
The same on the ECO 1 RTL                                 all 16 pass                                      0.2 s each
``BENCH_FAULT=tb/faults/clear_marks_tlast.patch``         ``rate_switch`` fails; scenarios 0 to 3 and      6.2 s
                                                          12 to 15 fail, and so do 4 to 6 and 8 to 10
                                                          as on 1.0
========================================================= ================================================ =========

On the ECO 1 RTL the ``rate_switch`` run took 0.95 s of wall time for 189 us
of simulated time (71,876 output words checked, 19 segments), against the run's
watchdog of 300 us.

The failing lines on 1.0, for the run and for each scenario (word numbers of
the scenario runs count from the core reset that follows the measurement)::

   [bench] FAIL  test=rate_switch,cases=rate_switch,watchdog_us=300  BENCH FAIL output word 12352 tlast 0, expected 1
    4  BENCH FAIL output word 750 tuser f4, expected 00
    5  BENCH FAIL output word 750 tuser f4, expected 00
    6  BENCH FAIL output word 751 tlast 0, expected 1
    7  BENCH FAIL output word 751 tlast 0, expected 1
    8  BENCH FAIL output word 1645 tuser f4, expected 00
    9  BENCH FAIL output word 1645 tuser f4, expected 00
   10  BENCH FAIL output word 1646 tlast 0, expected 1
   11  BENCH FAIL output word 1646 tlast 0, expected 1

On the ECO 1 RTL the first word at or after the clearing edge read::

   [tb] scenario 4: first word at or after the clearing edge: output word 11235, tuser 00, tlast 1
   [tb] scenario 10: first word at or after the clearing edge: output word 29656, tuser 00, tlast 1
   [tb] scenario 12: first word at or after the clearing edge: output word 37584, tuser f4, tlast 1
   [tb] scenario 14: first word at or after the clearing edge: output word 46413, tuser 00, tlast 0

Release 1.0 and ECO 1 agree in the scenarios that cut nothing, so those pass on
1.0 too.
The fault ``tb/faults/clear_marks_tlast.patch``, on the 1.0 RTL, puts
``tlast`` on the next untagged word read after every rate change, and it fails
all eight of them (for example ``output word 2543 tlast 1, expected 0`` in
scenario 12).

A copy of the bench in which ``tuser`` and ``tlast`` mismatches only printed
ran all sixteen scenarios on the 1.0 RTL.
Data, latency and word count passed on every word, and the only differences
were 12 flag mismatches in scenarios 4 to 11, so the output data are the same
as in 1.0.
A copy that placed the release word one edge late failed scenario 0 with
``aimed output word 749 on the clearing edge, but word 748 left on it``, so the
target check does catch a miss.

Switch simulation
-----------------

``tests/switch`` switches under traffic, so a word always leaves on the
clearing edge there.
In the new clock's first two cycles, a word that continues or starts a tagged
superframe either leaves with its flags, before the clear, or ends it with
``tlast`` and ``tuser`` 00, and no word taken before the switch may leave
locked after that.
A superframe that ends early any other way fails the run.
These checks replace the 1.0 acceptance of a cut without ``tlast`` within two
cycles of a switch.
A first version held the cut to the new clock's first edge, as in every run
without delays; the timed run of the ECO's routed netlist at SS then showed
one clearing edge on the second (``eco1.rst``), so the check takes the two
cycles that the interface allows.
The simulator ran with 2 threads and seed 1.

============================================== ==================================================== =====
Command                                        Result                                               Time
============================================== ==================================================== =====
``tests/switch/run.sh`` on 1.0                 58 passed, 1 failed: "a tagged superframe ends early 1.2 s
                                               only with tlast and tuser 00 in the first 2 cycles
                                               of a switch (8 did not)"
``tests/switch/run.sh --fault <ECO 1 patch>``  59 passed; 8 cuts, all in the new clock's cycle 0    1.3 s
``--netlist``, synthesized ECO 1 RTL           59 passed; 8 cuts, each ending on the clearing edge  11 s
``--fault tests/switch/faults/late_cut.patch`` 56 passed, 3 failed, the locked-word check among     2.3 s
                                               them (16 words)
============================================== ==================================================== =====

The last two rows ran the first version, and so did the 1.0 run that
printed, for example::

   [switch] output word 7797 on the clearing edge cuts a tagged superframe after 129 words with tuser ff, tlast 0

and the ECO 1 run::

   [switch] tagged superframe cut after 129 words: output word 7797 on the clearing edge has tlast, tuser 00

The other three switch faults still fail.
The synthesized netlist came from synthesis of the ECO 1 RTL at the rate A
clock, with the project's synthesis script and 4 threads.

Not checked
-----------

* The switch simulation ran on the synthesized ECO 1 netlist only, not on a
  routed one.
* The bench did not run on a netlist.
  A local Verilator build of the bench with the synthesized ECO 1 netlist and
  the kit's cell models failed the unchanged ``workload_a`` run at output word
  0 (latency 3 cycles instead of 4, wrong data), so that build says nothing
  about the new checks, and the gate-level runs of sign-off are still to come.
* The aimed changes need ``clk_a`` at 1.25 ns against the 10 ns register clock.
  With 1.2 ns or 1.3 ns the phase does not repeat, and the run fails with
  ``measured last edge ... is not an edge of the old clock`` rather than pass.
* Each direction is aimed from one phase of the register clock only.
* Only the first tagged superframe of one stream is aimed at.
  A second change before the cut word has left, and a tag that arrives within
  a few cycles of the clear, are not aimed at.
* In the switch simulation the changes fall at random places, and all eight
  cut a superframe in its middle.
  Its checks for a superframe's first or last word on the clearing edge, and
  any case without a word on that edge, did not occur there, and rest on the
  bench.
