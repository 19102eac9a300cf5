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
