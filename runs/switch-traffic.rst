Rate switch under traffic
=========================

``tests/switch`` used to write ``RATE`` only after 16 idle cycles and wait 16
more after it, so nothing crossed the hand-over and the output data were not
checked.
A fault that damaged the stream or the tag queue at the hand-over passed it.
The simulation now drives ``s_axis`` on the falling edge of the scan mux
output, so every rising core clock edge takes a word through the write, the
hand-over and the cycles after it.
The word that the old clock's first gated edge would have taken is replaced
by the next segment's first line, which the new clock's first edge takes.

Each output word is matched with the word taken 1,869 valid words earlier and
checked for its data (realigned by the lane of the last tagged superframe),
its tags and its latency from the word that pushes it out.
A tagged superframe must start on a superframe of the case with that case's
format and run 1,792 words to ``tlast``, unless a switch cuts it.
Both mux outputs must keep every phase at 560 ps or more and put every edge
on an edge of the same direction of ``clk_a`` or ``clk_b``, and ``m_axis`` may
change only at a rising core clock edge.
The idle and back-to-back switches are kept.

Segments
--------

Eight switches run under traffic, four each way.
The first three segments use the new cases ``slowest_lock_pattern15`` and
``slowest_lock_pattern14``, whose patterns P = 2 tests only in dwell 7.
Their start pilots peak at word 4,091, as late as the case writer's 8-word
margin from every dwell boundary allows.
The word-level model puts that placement 60 words short of the slowest one
(7,745 against 7,805 valid words, ``model/acquisition_sweep.py``).
The six others take the two streams of ``rate_switch`` in turn, with each write
at a random line past the stream's first tagged superframe.

Relock is counted in valid words from the segment's first word to the first
locked output word.
The simulation prints two figures: the words taken when the flag appears,
and the position of the first locked word plus 1,869, which is how the
acquisition time is counted in the plan.
The second figure is exactly what the case predicts in every segment.

======= =========================== ==== ============ =============== ============
Segment Stream                      Rate Relock words Relock (plan)   Superframes
======= =========================== ==== ============ =============== ============
0       Pattern 15, from reset      A    7,750        7,745           4.32
1       Pattern 14, after a switch  B    7,749        7,744           4.32
2       Pattern 15, after a switch  A    7,750        7,745           4.32
3, 5, 7 First ``rate_switch`` part  B    2,624        2,619           1.46
4, 6, 8 Second ``rate_switch`` part A    2,624        2,619           1.46
======= =========================== ==== ============ =============== ============

The bound at P = 2 is 16,128 words (9 superframes).
The figures were the same in every run in the table below.

Runs
----

The simulator ran with 2 threads.
Seeds 1 to 7 passed on the RTL.

================== ==== ========== ======= =================== ===================== ===========
Design             Seed Checks     Time    Words in, out       Write phase after     Shortest
                                                               clk_a, clk_b (ns)     phase (ns)
================== ==== ========== ======= =================== ===================== ===========
RTL                1    59 passed  2.3 s   64,168, 62,299      0.30-1.20, 0.17-1.57  0.625
Synthesized        1    59 passed  19.3 s  64,168, 62,299      0.30-1.20, 0.17-1.57  0.625
Routed (final)     1    59 passed  22.0 s  64,168, 62,299      0.30-1.20, 0.17-1.57  0.625
Synthesized        4    59 passed  12.8 s  64,036, 62,167      0.18-1.19, 0.01-0.66  0.625
Routed (final)     4    59 passed  32.8 s  64,036, 62,167      0.18-1.19, 0.01-0.66  0.625
================== ==== ========== ======= =================== ===================== ===========

The shortest phase is the same at both mux outputs.
The hand-over took 24.7 to 30.7 ns from the start of the write.
Every output word left 4 cycles after the word 1,869 behind it was taken.

At every switch one word taken before it left with the lock flag at the new
clock's first edge, and the superframe was cut at the second::

   [switch] output word 7797, taken before the switch, leaves locked in its cycle 0
   [switch] tagged superframe cut after 130 words, in cycle 1 of the new clock

The interface allows this, because it clears the tag queue within two core
cycles of the switch, and the simulation accepts a locked earlier word in
those two cycles only.
The plan said that the clear came at once, so that no word written before it
left with the lock flag.
Its Superframe buffer section now gives the behaviour seen here, and the RTL
was left as it is.

Faults
------

================================== =================== ==================================================
Patch                              Paused-stream run   This run
================================== =================== ==================================================
``late_cut.patch``                 pass                fail: 8 cuts outside the clear, 8 words locked
                                                       after it
``clear_drops_word.patch``         pass                fail: 30 output words with wrong data
``last_dwell_lost.patch``          pass                fail: segments 0 to 2 never lock (bound, first
                                                       locked word, tagged superframes); 3 to 8 pass
``no_interlock.patch``             fail: 23 phases     fail: 19 phases under 560 ps at both mux outputs,
                                   under 560 ps        4 hand-overs before the old clock stopped
================================== =================== ==================================================

The paused-stream run is the earlier ``switch_tb.sv``, run from the commit
before these changes with the same patches.
``last_dwell_lost.patch`` wraps the scan after dwell 6 after every restart,
after reset too, so it is not a fault of the rate change's restart alone.

Not checked
-----------

* The simulator runs the netlists without the cells' timing, so the mux
  phases are the sources' own and no glitch from a cell delay can show.
  The 560 ps limit with delays rests on the minimum pulse width checks of the
  timing runs.
* ``RATE`` is written with the register clock only near its nominal period,
  with up to 1,000 ppm of drift, and only eight writes run under traffic per
  seed.
* A tag that arrives within two cycles of a clear, and a rate change while a
  header is in the decoder, were not aimed at.
* The slowest placement itself (7,805 words) is not simulated, because the
  case writer keeps every pilot 8 words from a dwell boundary.
* Core and register resets during a switch are not part of this run.
