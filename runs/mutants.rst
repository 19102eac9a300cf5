Mutation check
==============

Sign-off's mutation check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 85% and 70% of them.
The first draw found the bench blind to small arithmetic errors, because it
only checked lock, tags and data, which such errors do not change.

========================= ============ ============ ============
Draw                      First run    Second run   Final bench
========================= ============ ============ ============
All modules (26 needed)   11 of 30     20 of 30     26 of 30
Control (14 needed)       11 of 20     14 of 20     16 of 20
========================= ============ ============ ============

The bench gained two runs on clean cases that the model writes with no noise
and no frequency offset, so every pilot and header gives one exact value.
They read the pilot correlation, header metric, carrier phase and frequency
from the monitor registers and compare them with the model's values, and set
the peak and header thresholds one below and at the exact values (the compare
is strictly greater).
Other additions write all 32 pattern words with distinct values and read them
back, drive the framing through three missed headers and a kept candidate's
expiry, read the superframe counter through the stream, and cut a register read
with the core reset (which found the fault in ``bench-cut-read.rst``).

Survivors of the final bench, with the reason each is left:

============================================ =======================================================
Mutant                                       Reason
============================================ =======================================================
Square bit 1 inverted (peak detector)        Equivalent: bit 1 of a square is 0, and adding 2 to
                                             CI² + CQ² never changes M = (CI² + CQ²) >> 7
Power-on synchronizer stage not reset        Delays the rate reset by one ``reg_clk`` edge while the
                                             register domain is still in reset; only the start word
                                             of the core's count moves, which the interface leaves open
Bridge answer synchronizer reset value       Shows only with the core clock stopped
Clock mux interlock stuck open               The clocks overlap only while no words move, so nothing
                                             reaches the ports; ``tests/switch`` catches it
Window history reset value                   Shows only in the first 8 words after ``rst_n``, through a
                                             pilot straddling the first word; no run has that case
``agree_with_kept`` inverted for the format  Equivalent: in search the tag format is the kept format
Third-miss condition in the kept logic       Equivalent in reachable states: the kept candidate has
                                             expired by the third miss
Write data held every cycle                  Equivalent under the handshake rule that ``reg_wdata``
                                             is stable while ``reg_req`` is high
============================================ =======================================================

The window history case is a weakness of the bench, listed here; the others
cannot change an output.

Draw of runs signoff-second and signoff-third
---------------------------------------------

The RTL changes before these runs (the reset bypass built from kit cells) gave a
new draw: 26 of 30 caught over all modules (85% needed) and 14 of 20 in control
logic (70% needed), so the check passed, the control draw at its limit.
Survivors, with what was read of each; none has a better test yet, so each
stands as a listed weakness of the bench:

================================================ ===================================================
Mutant                                           Reading
================================================ ===================================================
``u_reset_sync_b.second_stage`` stuck at 1 at    The clock mux's rate B side is then never reset by
the bypass AO22 (``fid_reset_sync.sv:34``)       ``rst_n``; the bench starts every flop at 0 and
                                                 never resets in the middle of a switch to rate B
Square bit 1 inverted (peak detector)            Equivalent, as in the final bench above
Bridge answer synchronizer reset value           Shows only with the core clock stopped, as above
Clock mux interlock stuck open                   As above; ``tests/switch`` catches it
Window history reset value                       As above: no run has a pilot straddling the first
                                                 word after ``rst_n``
``read_pending`` inverted as the condition of    The read data stays stable across the access, so
the read hold (``fid_reg_bridge.sv:133``)        sampling it on the other cycles gives the same word;
                                                 no run changes a monitor register during a read
``agree_with_kept`` inverted for the format      Equivalent, as above
``header_start_lane == frame_lane`` stuck at 1   A header that ends in another lane would count as the
(``fid_framing.sv:60``)                          expected one; no run puts a second header-like word
                                                 in another lane at the expected time
Third-miss condition in the kept logic           Equivalent in reachable states, as above
Write data held every cycle                      Equivalent under the ``reg_wdata`` handshake rule, as
                                                 above
================================================ ===================================================

Checks for the survivors of signoff-third
-----------------------------------------

Each survivor above was written as a patch in ``tb/faults/`` and run with
``BENCH_FAULT=tb/faults/NAME.patch tb/run_bench.sh``, which builds the bench
from a patched copy of ``rtl/`` under the output folder.
The window history survivor turned out to be another fault than its reading
said.
Yosys orders the reset write of ``history_q[8]`` ahead of the shift, so with
that write stuck on, Q of window symbol 8 is cleared in every cycle without a
valid word, not only at reset.

Three checks were added, and each fails on its patch and passes on the RTL:

====================== ================= ================================================ ===========================
Check                  Run               What it drives and expects                       Fault and result
====================== ================= ================================================ ===========================
Outputs held through   ``both_resets``   Both resets at rate B inside a tagged            ``rate_b_power_on_reset``:
both resets                              superframe. ``m_axis_tdata``, ``m_axis_tuser``   clock B runs on for three
                                         and ``m_axis_tlast`` must not change until       edges and clears tuser
                                         release, which the interface now states
Rate switch under      ``rate_switch``   Four switches each way with the stream running,  ``interlock_a_open``:
traffic                                  the RATE write on each phase of clock B against  outputs change 0.815 ns
                                         ``reg_clk``. Outputs change only on a rate clock apart in the first switch
                                         edge and at least 1.25 ns apart. The words       to A
                                         taken in the switch go unchecked, and a core
                                         reset follows each switch
Idle cycles in pilots  ``exact``,        Case ``exact_pilot_gaps``: one idle cycle ahead  ``window_q8_idle_clear``:
                       pattern 1         of the last word of every pilot. Tags and        fails on the first tagged
                                         monitors must match the model, which ignores     word
                                         idle cycles
====================== ================= ================================================ ===========================

Run ``signoff-function`` (``--only design,bench,coverage,mutants``) drew the
same mutants and caught all three:

======================== ============ ============
Figure                   Before       After
======================== ============ ============
All modules (26 needed)  26 of 30     28 of 30
Control (14 needed)      14 of 20     15 of 20
Lines covered            99.6%        99.6%
Branches covered         99.4%        99.4%
Bench, 12 runs           6.8 s        6.8 s
======================== ============ ============

::

   PASS  mutants      2 of 2 items passed, 464 s
   all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   control pass 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

The three other survivors that had no test are read as equivalent.
Their patches pass every run, as the reasoning below expects.

============================================ =====================================================
Mutant                                       Reason
============================================ =====================================================
``u_answer_sync.first_stage[1]`` stuck at 0  ``served`` falls within three core clock edges of the
(``served_seen`` always low,                 register side's request falling, in or out of core
``served_seen_low``)                         reset. The register side tests its start condition
                                             with a new request at least four register clocks
                                             after that, after an access or a ``reg_rst_n``, so
                                             ``served_seen`` is already low. Only a core clock
                                             stopped for about 20 ns with the register domain
                                             out of reset would show it, and the core
                                             clock stops only while both resets are held and for
                                             a few core cycles in a rate switch
``read_pending`` inverted for ``read_hold``  ``bus_read_data`` changes only on a read access, so
(``read_hold_inverted``)                     the mutant holds the same word one core cycle later.
                                             The register side takes ``read_hold`` at least two
                                             register clocks after ``answer`` rises, and no other
                                             access can start before it has
``header_start_lane == frame_lane`` stuck    Headers are decoded only after expected pilots of
at 1 (``expected_lane_ignored``)             the locked slot at the locked offset, so every start
                                             lane under one comb lock is the same. Framing is
                                             cleared whenever comb lock is low, and a new lock
                                             takes two pilots 256 words apart, so ``frame_lane``
                                             always equals ``header_start_lane``
============================================ =====================================================

The square bit, ``agree_with_kept``, third-miss and write-data survivors stay
as read in the final bench above.
The bench on the netlists (``gatesim``) was run on its own, with the
synthesized netlist and the routed DEF (``-D layout=route``) of a clean build
of the frozen RTL, and passed all 24 items in 442 s.
The whole sign-off ran with this bench in run ``signoff-fifth``, which drew the
same mutants and gave the same figures (``signoff-fifth.rst``).

Proofs of the survivors
-----------------------

The seven survivors of run ``signoff-fifth`` (two in the draw over all modules
and five in control logic) were proved equivalent to the RTL, each in the unit
that holds its change, with the rules that its reading rests on
written as assumptions on the unit's inputs.
You run every proof with ``tests/proofs/run.sh``, or some of them by name
(``tests/proofs/run.sh third_miss``).
The script plants each patch in a copy of ``rtl/`` under ``build/proofs/NAME``
and ends with a ``PASS`` or ``FAIL`` line per mutant.
A counterexample, an undecided proof, a time-out past ``PROOF_BUDGET`` (900 s)
and a proof that does not run all fail.
Every proof runs on the CPUs in ``PROOF_CPUS`` (4-7 by default).

====== =================================== ========================== ======================== =============== =====
Mutant Patch                               Unit                       Method                   Assumptions     Time
====== =================================== ========================== ======================== =============== =====
11     ``square_bit1_inverted``            ``fid_peak_detector``      Equivalence checker,     none            65 s
                                                                      after four clock ticks
17     ``tb/faults/served_seen_low``       ``fid_reg_port`` and       Two-clock miter, abc pdr handshake,      161 s
                                           ``fid_reg_bridge``, with a                          clocks, resets,
                                           model of the read data                              read data
                                           register
95     ``tb/faults/read_hold_inverted``    as 17                      as 17                    as 17           162 s
98     ``tag_format_not_agreeing``         ``fid_input`` and          Miter, k-induction at    none            2 s
                                           ``fid_framing``            depth 4 with invariants
100    ``tb/faults/expected_lane_ignored`` as 98                      as 98                    lane rule       1 s
101    ``third_miss_keeps_candidate``      as 98                      as 98                    header timing   2 s
109    ``write_data_every_cycle``          as 17                      as 17                    as 17           133 s
====== =================================== ========================== ======================== =============== =====

Each of the seven was proved equivalent.
Patches without a folder are in ``tests/proofs/faults/``.
The times are the wall time of each entry in one run of the script, with the
reach check included.
The abc and k-induction proofs use one core and the equivalence checker four.
The whole run took about 9 minutes and ended with ``proofs: 7 passed, 0 failed``.

The peak detector has no reset and writes every register in every cycle, so the
equivalence checker can compare it once four clock ticks have passed.
The other units need what the checker does not take.
It takes no assumption on an input other than a constant, and it compares every
output in every cycle.
Run on the framing for mutant 98 it finds a difference on ``tag_format[0]``,
which differs only in cycles without ``tag_push``, when the frame buffer does
not read it.
These units were proved with Yosys (``read_slang``), SymbiYosys and abc pdr or
k-induction instead.

What the miters compare
~~~~~~~~~~~~~~~~~~~~~~~

Each miter drives the golden and the mutant copy from the same inputs and checks
what the next unit reads.

======== =============================== =======================================
Miter    Compared in every cycle         Compared only when read
======== =============================== =======================================
Register ``reg_ack``, ``reg_rdata``,     ``bus_write`` and ``bus_address`` with
         ``rate_select``, ``bus_access`` ``bus_access``, ``bus_write_data``
                                         with a write
Framing  ``tag_push``, ``committed``,    ``tag_start_index``, ``tag_start_lane``
         ``committed_format``            and ``tag_format`` with ``tag_push``
======== =============================== =======================================

The register miter runs both clocks from free inputs on the global clock of the
solver, so their edges can fall in any order.
The framing miter shares one ``fid_input`` between the copies, since no mutant
changes it, so ``word_index`` counts valid words as in the block.

Assumptions
~~~~~~~~~~~

============= ======================================================= ======================================
Assumption    Rule                                                    Reason
============= ======================================================= ======================================
Handshake     ``reg_req`` rises only with ``reg_ack`` low, and falls  Register port rules of the interface
              only after ``reg_ack`` or in a register reset.
              ``reg_we``, ``reg_addr`` and ``reg_wdata`` stay stable
              while ``reg_req`` is high. The host inputs change only
              on a ``reg_clk`` edge.
Clocks        At least two core clock edges fall in every ``reg_clk`` At 625 MHz or more against 100 MHz a
              period, except a period wholly within both resets.      period holds six core edges, and the
                                                                      rate switch gap is a few core cycles.
                                                                      The core clock stops only while both
                                                                      resets are held.
Resets        ``rst_n`` and ``reg_rst_n`` reach the units through     The reset synchronizers and the
              two-flop synchronizers that assert at once. The         power-on reset of the block
              power-on reset is asserted while both are low. The
              proof starts with both held for six ``reg_clk`` edges.
Read data     ``bus_read_data`` is a register that takes a free       The read data register of
              value on ``bus_access`` with ``bus_write`` low.         ``fid_registers``
Lane rule     Every header decoded under one comb lock has the same   The start lane is the candidate offset
              ``header_start_lane``.                                  plus one, and candidates come from the
                                                                      locked slot at the locked offset
Header timing ``header_done`` comes fewer than 256 valid words after  A header spans 16 words, waits in the
              ``header_start_index`` (modulo 2,048).                  16-word line and then passes a decode
                                                                      pipeline of fixed length
============= ======================================================= ======================================

The first four hold in every register miter.
Mutant 98 needs no assumption, only the rule that ``tag_format`` is read with
``tag_push``.

Before each proof, a cover run of the same miter shows that the assumptions
still let a write reach the core and a read return data (register miter), or a
commit and its tag happen (framing miter).
Under the header timing a commit takes a superframe of words, which is too deep
for the cover run, so for mutant 101 it only reaches a passing header under
comb lock.

Invariants of the framing proofs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

abc pdr gave no answer on the framing miter for mutant 98 after about five
minutes (past frame 350), and was stopped.
The framing proofs therefore carry invariants, written as assertions in
``framing_harness.sv`` and proved with the outputs by k-induction at depth 4:

* The two copies hold the same state wherever it is in use (the kept candidate
  while it is valid, the frame while it is held, and the counters always).
  For mutant 101 the mutant may still hold a kept candidate that the golden copy
  dropped, but only once its age has reached 2,047.
* For mutant 98, in search the mutant's ``tag_format`` equals ``kept_format``.
* For mutant 100, while a frame is held ``frame_lane`` is the lane of every
  header since the comb lock rose.
* For mutant 101, a count of valid words from the first word of the header that
  started the frame equals the kept candidate's age plus at most 256. Before the
  first decision that count is at most 1,856, and after it at least 1,792. The
  second expected header then lies 3,584 words after the kept one, beyond the
  2,047-word age limit, so no second decision, and no third miss, comes while
  the candidate is still valid.

Checks that the assumptions matter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each assumption was dropped once, in a copy of the miter outside the script, to
see that the mutant is then not equivalent.
These runs are not part of ``run.sh``.

====== ============================================== ==============================================
Mutant Dropped                                        Outcome
====== ============================================== ==============================================
100    Lane rule                                      BMC counterexample at step 4 on ``tag_push``
101    Header timing                                  BMC counterexample at step 7 on ``tag_push``
                                                      and ``committed``
109    ``reg_wdata`` stable while ``reg_req`` is high pdr counterexample at step 48 on
                                                      ``bus_write_data``
17     Core clock edges (after power-up it may stop   pdr counterexample at step 52 on ``reg_ack``
       at any time)
95     The same                                       pdr counterexample at step 49 on ``reg_rdata``
95     Two core edges per period, cut to one          Still proved
====== ============================================== ==============================================

In the trace for mutant 17 a register reset cuts an access that the core has
served, and the core clock then stops with the core out of reset.
Once the register domain leaves reset the mutant takes the next request at once,
sees the old answer and acknowledges it without an access.
This matches the reading of the survivor, and the interface does not allow it,
because the core clock stops only while both resets are held.
So no test can kill mutants 11, 17, 95, 98 and 109 while the block is used
within the interface's rules and clock rates.
Mutants 100 and 101 are equivalent only as long as the acquisition and the
header decoder keep the lane rule and the header timing.
A test could kill them only by breaking these, with two headers in different
lanes under one comb lock, or a header decoded 256 words or more after its
first word.

Negative runs
~~~~~~~~~~~~~

The script was run on two mutants that the bench catches, in the same units:

::

   $ tests/proofs/run.sh read_answer_dropped deadline_bit5_inverted
   proofs:   failed: assert (mutant_rdata == golden_rdata);
   proofs: FAIL  mutant 91 read_answer_dropped (counterexample at step 71, .../trace.vcd, 21 s)
   proofs: FAIL  mutant 94 deadline_bit5_inverted (undecided (UNKNOWN), 1 s)
   proofs: 0 passed, 2 failed

Mutant 91 never takes the read data on the register side, and the miter gives a
read whose ``reg_rdata`` differs.
Mutant 94 fails as undecided, not with a counterexample.
Its difference shows only at a deadline about 1,860 words after a commit, far
deeper than the four cycles of the base case, and the induction step does not
close on it.

What is not covered
~~~~~~~~~~~~~~~~~~~

* The lane rule and the header timing are assumed, not proved. Proving them
  needs the acquisition and the header decoder (with its CORDIC and Hadamard
  stages) in the miter.
* Metastability is not modelled. A synchronizer flop takes the value of the step
  before its edge, so an input that changes with the edge is always seen one edge
  late, never early.
* The clock mux is not in the register miter. The rule of two core edges per
  register clock rests on the clock ratio and on a rate switch gap of a few core
  cycles, not on a proof of the mux.
* Each patch changes the module, so it applies to every instance (mutant 11 to
  both slots, where the mutation run changed ``g_slot[1]`` only).
* The patch for mutant 17 ties ``served_seen`` to 0. The mutant of the mutation
  run keeps its power-up value until the first ``reg_clk`` edge, which the
  start-up with both resets held covers.
* The candidate of mutant 11 is a synthesized netlist, since the checker takes no
  second reference. Synthesis treats the square's bit 1 as a constant 0 and gives
  that register the same power-up value (``tools/README.rst``). The first four
  ticks after power-up are not compared.

Release 1.2
-----------

The CORDIC change of release 1.2 shifts the mutants' numbers, since the draw
counts the RTL's places anew.
In ``signoff-prerelease`` and ``release-1.2`` the bench caught 28 of 30 and 16
of 20.
The six survivors are 10 (square bit 1), 18 (the answer synchronizer's first
stage), 96 (``read_pending`` inverted), 99 (``agree_with_kept`` inverted), 101
(the expected lane) and 102 (the third miss), the same mutations as 11, 17, 95,
98, 100 and 101 above.
``tests/proofs/run.sh`` proved all seven of the table above equivalent again on
release 1.2's RTL, the square bit on the changed peak detector among them
(86 s; 7 passed, 0 failed).

Release 1.4
-----------

Release 1.4's RTL (ECO 2 folded, the new gates and the idle slot's selects)
changes the draw again.
In ``power-trial-2`` the bench caught 26 of 30 and 14 of 20, each at its bar
(two others proved equivalent in the first draw, one set aside, and one in the
control draw).
Release 1.2's survivors stay: 12 (square bit 1), 18 (the answer
synchronizer's first stage), 97 (``read_pending`` inverted), 100
(``agree_with_kept`` inverted), 103 (the expected lane) and 104 (the third
miss).
``tests/proofs/run.sh`` proved all seven of the proof table equivalent again on
release 1.4's RTL (10 minutes at four cores; 7 passed, 0 failed), under the
same assumptions as before.
The new ones, each with what catches it:

============================================ =================================================
Mutant                                       What catches it
============================================ =================================================
22: the rate register's AOI21 A2 held high   The switch bench's checks at the gate's pins
                                             (``tests/switch/faults/rate_gate_a2_high.patch``);
                                             without delays the core edge samples the enable
                                             before it falls, so no testbench run can show it
30: a pair-sum bit stuck at 1 in one slot's  ``tests/unit/fid_hypothesis_tb.sv``, which selects
term selection                               every offset, pair and index with each bit at 0
                                             and 1 (``tests/unit/faults/
                                             hypothesis_sum_bit_stuck.patch``)
105: the CORDIC flush count kept from        The header decoder's assertion
falling, so its gate stays open              ``rotate_gate_closes`` in ``tb/run_bench.sh``
                                             (``tb/faults/rotate_flush_runs_on.patch``); the
                                             function is unchanged, so only power shows it
110: ``reset_n`` inverted at the window      ``tests/unit/fid_partial_sums_tb.sv``, which
history's reset write on ``history_q``       compares every pair sum with a model of the
                                             window after every edge, through resets in
                                             traffic (``tests/unit/faults/
                                             partial_sums_history_q_reset_inverted.patch``:
                                             2,392,805 of 5,439,728 sums differ); the
                                             testbench's runs pass with it
============================================ =================================================

Sign-off's mutation check runs the locked testbench only, without the
project's assertions, so these tests do not count in its figures.

Release 1.5
-----------

Release 1.5's SRAM wrapper (a clock gate in front of each macro) changes the
draw again.
In ``release-1.5-signoff`` the bench caught 25 of 30 over all modules, below
the bar of 85% (26 needed), and the check fails there; two others were proved
equivalent and one set aside.
The survivors are 12 (square bit 1), 18 (the answer synchronizer's first
stage), 23 (the rate register's AOI21 A2 held high, 22 in release 1.4), 30
(the pair-sum bit in one slot's term selection) and, new in this draw, 20:
``scan_clk`` inverted at pin B1 of the core scan mux
(``u_clock_mux.u_scan_select.u_select``).
No run of the locked testbench toggles ``scan_clk`` (sign-off's bench check
notes it), so no testbench run can show mutant 20.
The AO22's B2 is ``scan_mode``, so the mutant changes scan mode only, and the
check's own note says that it sets aside, without proof, mutants that change
only "a RAM's idle pins, unused reads or order of words, or scan mode" (24
were set aside that way in this run); it drew and counted this one all the
same.
The check's figure therefore stays open in ``tb/pending`` under a ``tool:``
reason, with the unit test below standing in.
The control draw caught 14 of 20, at its bar, with the survivors of release
1.4 (97, 100, 103, 104, 105 and 110).

``tests/unit/fid_clock_select_tb.sv`` now runs the scan mux in both modes and
compares its output with the selected clock in phase after every input
change; ``tests/unit/faults/scan_select_clock_inverted.patch`` (mutant 20)
fails it (97 of 213 checks wrong), and the unit suite passes without it (42
passed).
Sign-off's mutation check runs the locked testbench only, so this test does
not count in its figure.

Scan capture bench
~~~~~~~~~~~~~~~~~~

Mutant 20 is now answered by a test that the check runs.
``tests/scan_capture/scan_capture_tb.sv`` is a bench of the whole block with
``scan_mode`` high and ``scan_en`` low, so that both trees run from
``scan_clk``; it streams 2,029 words through the superframe buffer, makes
register accesses, and fails when any output changes between a quarter period
after a ``scan_clk`` rise and a quarter period after the following fall, or
when an untagged output word is not the input word taken 1,869 valid words
earlier.
Sign-off runs it as an ``[[extra_bench]]`` (``signoff/layout.toml``), which
counts in the coverage and mutation checks but, by the check's rule, not at a
release.
With mutant 20's patch (``tests/unit/faults/scan_select_clock_inverted.patch``)
it fails at 202.5 ns, on the register acknowledge, and with the core scan
mux's clock alone inverted (``tests/scan_capture/faults/core_scan_clock_inverted.patch``)
at 19,012.5 ns, on the first output word; ``tests/scan_capture/run.sh`` runs
it on the RTL and CI runs it with and without that fault.

In run ``release-1.5`` (``make signoff RECORD=1`` from a fresh clone at
``1233fdd``) the check caught 26 of 30 over all modules and 14 of 20 in
control logic, each at its bar, so ``tb/pending`` is empty.
The survivors are 12, 18, 23 and 30 as before, and 97, 100, 103, 104, 105 and
110.
The check's own note gives the figure of the design's own bench alone,
"83.3% ... which is what binds at a release": under ``--release`` the
scan capture bench does not count and mutant 20 stays a survivor, since the
locked testbench holds ``scan_mode`` at 0.

Release 1.6
-----------

Release 1.6's RTL (the register port's view of the core reset and the
bridge's served flag) leaves the draw as it was: in run ``release-1.6`` the
check caught 26 of 30 over all modules and 14 of 20 in control logic in each
configuration, with the survivors of release 1.5 (12, 18, 23 and 30, and 97,
100, 103, 104, 105 and 110); two over all modules and one in control logic were
proved equivalent, and one was set aside.
In the run before it, on the same layout, the check's proof that mutant 5
(``distance_valid`` of the second phase tracker losing its reset) changes no
output ran out of time beside the project's checks, so mutant 5 counted as a
survivor and the draw fell to 25 of 30.
The run before that had proved it in time.
Both configurations now give sign-off's tools twice their time
(``patience = 2``), and run ``release-1.6`` proved it.
No run tests mutant 5 directly.
By reasoning only: the loop clock runs through a core reset with the measure
input low, so a stale bit leaves ``distance_valid`` within three loop clock
edges, and what it samples can reach the loop only before the first scan
restart after the reset clears the slot; whether a port can show it was not
settled here, and the check's proof is the only evidence.
The design's own bench alone still gives 83.3% over all modules, which binds at
a release.
