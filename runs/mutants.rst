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
