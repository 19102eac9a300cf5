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
