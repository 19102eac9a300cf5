Rate-switch window plan
=======================

The rate select leaves ``u_reg_port.rate_select`` on ``reg_clk`` and reaches
three first stages by separate wires: the clock mux's ``clk_a`` and ``clk_b``
synchronizers, which are clocked from the pins, and the core's synchronizer,
which is clocked through the core tree.
A first stage takes the new select on the first edge of its clock at the port
that comes later than its figure, which is the select's delay from the
launching ``reg_clk`` edge to its ``D`` less the delay of its clock from the
port.
In a change from B to A, a ``clk_b`` edge that falls between the core's figure
and the figure of the mux's ``clk_b`` side reaches the core's first stage after
the select and the mux's before it.
The core then takes the select one edge first, and the clearing edge comes on
the old clock's last edge, where ``interface.rst`` (Rate change) does not allow
it.
Random changes met that window once in release 1.1's timed runs
(``switch-850.rst``), and the aimed plan never aims at it.

The window plan aims at it.
Every run below is of release 1.2's RTL, which ``rtl/`` holds, or of the
netlists of release 1.2's layout, the stand-in for the base of release 1.3.
The timed runs read a build folder (``VIEW_BUILD=build/rel12``) that holds links
to its ``final.v`` and ``final.def`` and byte-for-byte copies of its
``final_ss.sdf`` and ``final_ff.sdf``, made after the constraints, so that make
does not write them again.

Running it
----------

You run the plan by hand with ``--plan window``::

   tests/switch/run.sh --netlist build/sacile_fid/final.v --sdf build/sacile_fid/final_ff.sdf \
       --delays min --clk-a-period 1176 --plan window

With ``--sdf``, ``run.sh`` first times the select on the netlist itself.
``tests/switch/select_delays.tcl`` reads the netlist, the Liberty of the corner
that the delays belong to (FF for ``min``, SS for ``max``) and the SDF file, and
clocks ``reg_clk``, ``clk_a`` and ``clk_b`` at their ports.
It reports the arrival of the select at the ``D`` pin of each first stage for a
change to A and to B, and the arrival of each first stage's clock, in about
10 s.
It finds the flops by name (``u_reg_port.rate_select*``,
``u_clock_mux.u_sync_a.first_stage[1]*``, ``u_clock_mux.u_sync_b.first_stage[1]*``
and ``u_registers.u_rate_sync.first_stage*``), so it serves any netlist of the
design, and it fails the run when a flop or a path is missing.
Without ``--sdf`` the run times nothing and says so.

The plan then runs as follows:

#. Two switches without traffic, which measure the same delays on the annotated
   waveform. The timed figures must lie within 2 ps of the measured ones.
#. The first stream of the two-stream case at rate A, until its lock flag is
   back and for 1,200 cycles more, so that more than a thousand words leave.
#. Twelve changes without traffic, A to B and B to A in turn. Each is aimed so
   that an edge of the old clock comes at one of six points after the launching
   ``reg_clk`` edge: 10 ps before the window, at 20, 40, 60 and 80% of it, and
   10 ps after it. A window under 1 ps wide, as without cell delays, gets points
   1, 3 and 10 ps either side of it.

To aim, the bench requests the write on a falling ``reg_clk`` edge and holds the
low phase before the launching edge, a cycle and a half later, longer by less
than one period of the old clock.
A longer ``reg_clk`` cycle breaks no timing.
From the measured delays the bench predicts the old clock's edge on which each
first stage takes the select, and from those the clearing edge: the old clock's
last edge when the core takes the select one edge before the mux's old side,
cycle 1 of the new clock when one edge after it, and cycle 0 when on the same
edge.
Each change is a check that the clearing edge came where predicted.
The interface's own check, that every ``RATE`` write gives one clearing edge in
the new clock's first two cycles, is unchanged, and it is the check that a
change inside the window fails.

``make switch-window`` runs the plan at SS with the late delays and at FF with
the early ones, at both rate A periods, seeds 1 to 3, ``SWITCH_JOBS`` at a time
(4 unless given).
It prints each run's timed windows, the count of clearing edges before the
hand-over and the result line.
``make switch-timed`` now runs the full plan beside the aimed one, and
``SWITCH_PLANS="full aimed window"`` adds the window plan.
Its runs are named by plan (``switch_timed_aimed_ss_1``, for example) and those
of ``make switch-window`` by corner, period and seed
(``switch_window_ff_1176_1``).

Windows
-------

Each figure is a first stage's, in ps after the launching ``reg_clk`` edge, as
timed on the netlist.
The figures measured in the runs differ from them by at most 0.7 ps at FF and
0.9 ps at SS.

======= ======== ========= ============ =========================================
Corner  Change   Core      Mux, old     Window and its result
                           side
======= ======== ========= ============ =========================================
FF      B to A   126.2     174.9        48.7 ps, 3.0% of changes: the clear comes
                                        on the old clock's last edge
SS      B to A   282.2     320.7        38.5 ps, 2.4% of changes: the same
FF      A to B   122.5     29.7         92.8 ps: the clear comes in cycle 1,
                                        which the interface allows
SS      A to B   294.5     113.3        181.2 ps: the same
======= ======== ========= ============ =========================================

Release 1.1's layout gave 37.8 ps at FF and 4.2 ps at SS (``switch-850.rst``).
On release 1.2's layout the window is about nine times wider at SS, because the
select reaches the core's first stage 26 ps sooner against its clock and the
mux's ``clk_b`` side 8 ps later.
The windows do not depend on the rate A period: the change from B to A involves
no ``clk_a`` edge, and the measured figures from A to B are the same at 1250 and
1176 ps within 0.7 ps.
The measured figures move by up to 1.5 ps with the seed (seed 3 is the lower),
which was not traced.

Results
-------

The simulator ran on one thread per run, three runs side by side, while other
jobs loaded the machine (load average 6 to 20).
``make switch-window VIEW_BUILD=build/rel12 SWITCH_JOBS=3`` took 667 s for its
12 runs, and each timed run also spends about 10 s timing the select.
A run of the window plan takes 2 to 3 minutes, less than one of the aimed plan.

============== ======= ====== ===== ========== ========================== ========
Design         Delays  clk_a  Seeds Checks     Clearing edges of the 12   Time
                       (ps)         passed     aimed changes              (s)
============== ======= ====== ===== ========== ========================== ========
RTL            none    1250   1     33 of 33   12 in cycle 0              1
RTL            none    1176   1     33 of 33   12 in cycle 0              1
Synthesized    none    1176   1     33 of 33   12 in cycle 0              7
Routed         none    1176   1     33 of 33   12 in cycle 0              22
Routed         SS max  1250   1-3   35 of 36   4 before the hand-over,    156-160
                                               4 in cycle 1, 4 in cycle 0
Routed         SS max  1176   1-3   35 of 36   the same                   159-165
Routed         FF min  1250   1-3   35 of 36   the same                   138-144
Routed         FF min  1176   1-3   35 of 36   the same                   125-130
============== ======= ====== ===== ========== ========================== ========

In every timed run each of the twelve clearing edges came where the delays put
it: the four changes from B to A inside the window on the old clock's last
edge, the four from A to B inside theirs in cycle 1, and the four aimed 10 ps
outside a window in cycle 0.
The one failed check of each timed run is the interface's.
From the FF run at 1176 ps, seed 1::

   [switch] window B to A, timed on the netlist: core 0.1262 ns, mux's clk_b side 0.1749 ns after the launching reg_clk edge; a clk_b edge between them clears on the old clock's last edge (48.7 ps of 1600.0 ps)
   [switch] pass  window change 4 to A, old clock edge 136.7 ps after the launch (window 127.0 to 175.6 ps): clearing edge before the hand-over, predicted on the old clock's last edge
   [switch] FAIL  every RATE write gives one clearing edge, in the new clock's first 2 cycles (14 writes, 14 clearing edges, 4 outside)

The FF runs fail on the early clearing edge, as they must on a design whose core
reads the select through its own synchronizer.
The SS runs fail in the same way, because the window at SS is now 38.5 ps wide.
Every change aimed inside it cleared early, and no run with delays passed.
This is the fault that ECO 2 is to fix, and the window plan is the run that
shows the fix.

Timing checks failed only at the synchronizers' first stages and at ``SI`` of
``u_reg_port.host_wdata[9]``, which ``run.sh`` allows, as in
``switch-850.rst``.

Without cell delays the figures are all zero, so no edge falls between them.
The points 1, 3 and 10 ps either side of the phase where the launching edge
meets the old clock's edge all cleared in cycle 0.

Checks seen to fail
-------------------

The first SS run failed its comparison of timed and measured delays::

   [switch] FAIL  the select's and first stages' clock delays timed on the netlist are those of the run within 2.0 ps (largest difference 30.1 ps)

The timing script then gave each clock its own period, in the library's
picoseconds, so the worst path to the ``clk_b`` side and to the core was
launched by a ``reg_clk`` edge at 30 ps.
The three clocks now share one period and waveform, so every path is launched
at time 0.
The comparison was also run on the RTL with the core's timed figures raised to
5 ps (``tools/simulate`` on the run's file list with
``+select_delay_ps=0,0,0,0,5,5 +clock_delay_ps=0,0,0,0``), and failed with a
largest difference of 5.0 ps.

A plusarg with three figures instead of six failed the plan::

   [switch] +select_delay_ps=0,0,0 does not give six figures
   [switch] the timed delays were not read, or the select's were not measured on both switches

The prediction of each clearing edge was run against the fault
``rate_change_late.patch`` on the RTL at 1176 ps, and all twelve aimed changes
failed::

   [switch] FAIL  window change 1 to B, old clock edge -10.0 ps after the launch (window 0.0 to 0.0 ps): clearing edge in cycle 2 of the new clock, predicted in cycle 0 of the new clock

A copy of the routed netlist with the core's first stage renamed stopped the run
before the simulation::

   [switch] select_delays: FAIL, 0 flops match u_registers.u_rate_sync.first_stage*
   [switch] FAIL: no select delays found for .../bad/final_renamed.v (log .../bad_renamed/select_delays.log)

Timed runs of the other plans
-----------------------------

``make switch-timed`` now runs the full plan beside the aimed one, at 1176 ps,
seeds 1 to 3 at each corner.
Its first run on release 1.2's layout took 77 minutes for the twelve runs,
three side by side.
That bench read the timed delays in an initial block of its own, which moved the
random draws of the run that follows, so that a seed no longer drew release
1.2's writes.
The aimed plan at FF, seed 3, then met the window twice among its back-to-back
switches and failed, where release 1.2's run had passed.
The delays are now read in the block that draws the clocks, and on the RTL the
aimed plan at seed 3 draws the same writes as release 1.2's bench.
The aimed runs were made again with it (19 minutes for six runs), and at FF,
seed 3, made release 1.2's writes again.
The full-plan runs, about 30 minutes each, were not made again, so their
random changes are drawn differently from release 1.2's bench.

====== ====== ===== ========== ========================================= =======
Plan   Delays Seed  Checks     Clearing edges before the hand-over       Time
                    passed                                               (s)
====== ====== ===== ========== ========================================= =======
full   SS max 1     110 of 111 1, a change without traffic               2,146
full   SS max 2     111 of 111 none                                      2,152
full   SS max 3     110 of 111 3, one without traffic, two back to back  2,118
full   FF min 1     111 of 111 none                                      1,751
full   FF min 2     110 of 111 2, one at random under traffic, one       1,746
                               without traffic
full   FF min 3     111 of 111 none                                      1,765
aimed  SS max 1     47 of 47   none                                      550
aimed  SS max 2     47 of 47   none                                      582
aimed  SS max 3     47 of 47   none                                      542
aimed  FF min 1     47 of 47   none                                      575
aimed  FF min 2     47 of 47   none                                      530
aimed  FF min 3     47 of 47   none                                      576
====== ====== ===== ========== ========================================= =======

Every early clear was a change from B to A at a random place.
The one under traffic (FF, seed 2, change 6) cut a superframe on the old
clock's last edge, and the word on it left as the cut rules ask::

   [switch] clearing edge at 61126.405 ns, before the hand-over
   [switch] tagged superframe cut after 1402 words: output word 40718, 0 cycles after the clearing edge, has tlast 1, tuser 00

A run of the full plan makes about 27 changes from B to A at random phases, so
with a window of 2.4 to 3.0% of them about half of its runs on this layout meet
it, and three of the six did.
The aimed plan makes about eight, and meets it in about one run in five.
``make switch-timed`` therefore fails by chance on release 1.2's layout, and on
any base whose core reads the select through its own synchronizer.
The shortest phases were those of release 1.2's runs: 581.4 ps at SS and
586.3 ps at FF, both at the scan mux's low phase.

Not run or not checked
----------------------

* The full plan with delays ran only with the first bench's draws (above).
* No ECO 2 netlist was run. The plan is meant to pass on it at SS and FF, with
  every clearing edge on the edge that the interface will state.
* Release 1.2's layout stands in for the base of release 1.3, which was not
  built here.
* The window changes run without traffic. A change inside the window under
  traffic, with a word on the old clock's last edge, is not aimed at; release
  1.1's full plan met one by chance (``switch-850.rst``).
* The aim uses the measured delays. Where the select reaches a ``D`` pin by more
  than one path, the timed figure is the earliest or latest path, while the
  simulator's last event can come by another. Here each is a single chain.
* A failed timing check does not turn a flop to X, so metastability is not
  modelled. The points inside a window lie at least a fifth of its width (7.7 ps
  at SS) from either figure.
* The scan shift mode is not simulated with delays, and the SRAM's delays come
  from its typical view at both corners.
