Timed rate-switch simulation
============================

The rate-switch simulation ran the netlists with ``-nospecify``, so every mux
phase was a source's own half period (625 ps at A) and no cell delay could
shorten one.
It now also runs the routed netlist with the delays of the final layout, once
at SS and once at FF, with the same bench, seed and eight switches under
traffic, and measures the phases at the outputs of both cells of the clock mux
(the OR2 join and the AO22 scan select) on the annotated waveform.
The 560 ps bound held at both corners, and the relock figures are the same as
without delays.

How it runs
-----------

``flow/sdf.tcl`` reads the LEFs, one corner's Liberty, ``final.odb``, the
rate A constraints and ``final.spef``, and writes ``final_ss.sdf`` or
``final_ff.sdf`` into the build folder in about 7 s.
The constraints are taken without their case on the join, because the
simulation runs both rate clocks through it and both of its inputs need
delays in the file.
Arcs that timing leaves out (from the case constants and the asynchronous set
and reset pins, 1,276 rows) are computed for the file alone.
The file holds 80,215 cells, and the simulator applied every entry.
The SRAM model has no specify block and is timed at its pins from the file's
``clk`` to ``rd_out`` rows (218 ps, from its typical view).

The SS run takes the late (``MAXIMUM``) values and the FF run the early
(``MINIMUM``) ones, each with the constraints' 5% OCV derate in it.
Timing checks stay on with notifiers off, so a failed check is reported but
leaves no X.
You can run both corners on any build folder that holds ``final.odb``,
``final.spef`` and ``final.v``::

   make switch-timed BUILD=build/sacile_fid_eco1

or one corner by hand::

   tests/switch/run.sh --netlist build/sacile_fid/final.v --sdf build/sacile_fid/final_ss.sdf --delays max

With delays, a mux edge comes after its source port's edge and ``m_axis``
changes after the core clock edge, so the bench matches edges within a window
(200 ps for the mux outputs, 600 ps for ``m_axis``) instead of at the same
time.
The input of the join that rose last decides which source made a core clock
edge, where both ports rose within the window.
The bench prints the delay of each mux output from the source port, and checks
that it is above zero in a timed run, which shows that the probes see the
annotated waveform.
The window is zero without an SDF file, so the zero-delay runs check exactly
as before.

Results
-------

Runs of ``make switch-timed`` on the 1.0 routed build (copied from the
release folder), seed 1, two simulator threads each, side by side in 25 minutes.
Both runs reported ``PASS`` with 61 checks passed and 0 failed.

======================== ========== ============= ============ ============ ============
Run                      Mux output Delay from    Shortest     Shortest     Bound
                                    source port   high (ps)    low (ps)     (ps)
======================== ========== ============= ============ ============ ============
No delays (``final.v``)  join       0             625.0        625.0        560
No delays (``final.v``)  scan mux   0             625.0        625.0        560
SS, late delays          join       63.2 to 67.9  629.0        621.0        560
SS, late delays          scan mux   89.2 to 96.9  628.0        618.0        560
FF, early delays         join       35.1 to 36.8  625.7        624.3        560
FF, early delays         scan mux   49.9 to 52.5  624.3        623.4        560
======================== ========== ============= ============ ============ ============

The shortest phases lie within 7 ps of the A half period, 58 ps or more above
the bound.
The lower bound of ``make pulse-width`` at SS (602.0 ps, scan mux, rate A low
phase, run ``release-1.0``) lies below the simulated 618.0 ps, as it should,
since it takes no credit for the shared path.
``m_axis`` changed at most 369 ps (SS) and 190 ps (FF) after a core clock edge.

Relock, in valid words from the segment's first word (``R`` is the word on
which the flag appears, ``plan`` the first locked word plus 1,869):

=============================================== ===== ========= ====== ====== ======
Segment and stream                              Rate  R, no     R, SS  R, FF  Plan
                                                      delays
=============================================== ===== ========= ====== ====== ======
0, ``slowest_place_pattern15``, from reset      A     7,810     7,810  7,810  7,805
1, pattern 14, after a switch                   B     7,749     7,749  7,749  7,744
2, pattern 15, after a switch                   A     7,750     7,750  7,750  7,745
3 to 8, ``rate_switch``, after a switch         A, B  2,624     2,624  2,624  2,619
=============================================== ===== ========= ====== ====== ======

Segment 0 is the new case at the slowest place, described below.
The bound at P = 2 is 16,128 words.

Timing checks
~~~~~~~~~~~~~

Checks failed only where a signal crosses clocks by design:

====================================================== ==== ==== ====
Instance and pin                                       SS   FF   Cause
====================================================== ==== ==== ====
``u_clock_mux.u_sync_a.first_stage[0]``, D             4    2    RATE into clk_a
``u_clock_mux.u_sync_a.first_stage[1]``, D             4    0    B enable into clk_a
``u_reg_bridge.u_request_sync.first_stage``, D         13   0    request into the core
``u_registers.u_rate_sync.first_stage``, D             0    2    RATE into the core
``u_reg_port.host_wdata[9]``, SI                       8    2    see below
====================================================== ==== ==== ====

The first runs failed on the last row, because the script then allowed
failures only at a synchronizer's first stage::

   simulate: timing check failures at switch_tb.dut.u_reg_port.host_wdata[9]$_DFF_P_ (8)
   [switch] FAIL: timing checks fail outside the synchronizers' first stages

``host_wdata[9]`` is the register-tree flop behind a lockup latch of the core
tree, and the kit's scan flop model checks ``SI`` against the clock even while
``SE`` is low.
With ``scan_en`` at 0 that check guards nothing, so the simulator wrapper now
names the pin of each failed check, and failures on ``SI`` are allowed.
Both corners were then run again, with the figures above.

Stale lock flag at SS
~~~~~~~~~~~~~~~~~~~~~

At the first switch of the SS run, two words taken before the switch left with
the lock flag, in the new clock's cycles 0 and 1, and the superframe was cut
in cycle 2::

   [switch] output word 7837, taken before the switch, leaves locked in its cycle 0
   [switch] output word 7838, taken before the switch, leaves locked in its cycle 1
   [switch] tagged superframe cut after 111 words, in cycle 2 of the new clock

The FF run and the zero-delay runs show one such word and the cut in cycle 1.
A likely cause, not traced in the waveform, is that the core's synchronizer of
``RATE`` samples the select about one tree delay later than the mux's
synchronizer in ``clk_a``, so that the clear can land one core cycle later.
The interface allows it (the tag queue is cleared within two core cycles of
the switch), and so does the bench, but the plan's Superframe buffer section
says that only the word on the new clock's first edge can carry the stale
flag.
That sentence needs the second edge too; it is left for the plan.

Slowest relock place
--------------------

The case writer keeps every pilot 8 words from a dwell boundary, so
``slowest_lock_pattern15`` comes 60 words short of the slowest place
(Acquisition time in the plan).
The new case ``slowest_place_pattern15`` starts the stream at symbol 2,240 in
lane 0, so the start pilot of superframe 2 peaks at word 4,151, the last
that dwell 7 can use.
The pilot 512 words before it peaks at word 3,639, in the five discarded
words at the end of dwell 6, one word before dwell 7 opens (margin -4 by the
case writer's count).
The case waives the margin with ``dwell_margin=-4``, and the word-level model
and the event model agree on its tags (superframes 3 and 4 tagged, comb found
at word 4,151).

The margin rule exists because the restart after a rate change can move by a
word.
A restart one word early would bring the pilot at 3,639 into dwell 7 and find
the comb a superframe sooner, so the case is played only after a reset, where
word 0 is fixed.
Its first locked word is segment word 5,936, which is 7,805 words by the plan's
count (4.36 superframes), and the lock flag appears after 7,810 words taken.
That held on the RTL, on the synthesized and routed netlists of the release
build without delays (59 checks passed in each, seed 1) and in both timed runs.

As a trial outside the committed bench, the same case was also played after
each of the first two switches on the RTL, seeds 1 to 6.
It gave 5,936 every time, so in these runs the restart did not move early.

Bad input
---------

A copy of ``final_ss.sdf`` with the join's A-to-Y rise delay set to 100 ps
(from 17 ps) was run with the same command::

   awk '/\(INSTANCE u_clock_mux\\.u_join\)/ {join=1} join && /IOPATH A Y/ {sub(/\(IOPATH A Y \([0-9.:]+\)/, "(IOPATH A Y (100.000::100.000)"); join=0} {print}' final_ss.sdf > bad/final_ss_slow_join.sdf
   tests/switch/run.sh --netlist build/sacile_fid/final.v --sdf build/sacile_fid/bad/final_ss_slow_join.sdf --delays max

It failed as expected::

   [switch] short high phase of 0.546 ns at rate mux (OR2 output), ending 86.518 ns
   [switch] rate mux (OR2 output): 150957 phases, shortest high 0.5460 ns, shortest low 0.7040 ns
   [switch] FAIL  rate mux (OR2 output): no phase shorter than 0.560 ns (46085 were)
   [switch] FAIL  scan mux (AO22 output): no phase shorter than 0.560 ns (46085 were)
   54 passed, 7 failed

The other failures were the five checks that the core clock runs from
``clk_a`` at its own period after a switch.
This run used the wrapper before it named pins.

Not checked
-----------

* Only the routed netlist is timed; the synthesized netlist has no layout to
  write delays from.
* The delays come from the rate A constraints without the join's case. The
  scan shift mode is not simulated with delays.
* Each corner ran one seed. A run takes about 30 minutes, so ``make
  switch-timed`` is not part of ``make signoff`` or ``make handoff``.
* The SRAM's delays come from its typical view at both corners.
* ``write_sdf`` leaves out 65,625 arcs that start at an output pin (such as a
  full adder's CON to SN), which the cells' Verilog cannot take.
* A failed timing check does not turn the flop to X, so metastability is not
  modelled, as in the zero-delay runs.
* The slowest place after a rate change ran only as the RTL trial above.
