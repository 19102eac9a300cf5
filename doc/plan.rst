Sacile-FID specification
========================

Sacile-FID finds the superframes in one demodulator channel's symbol stream.
It works out which of sixteen pilot patterns the channel uses, tracks the
carrier phase on the pilots, decodes each superframe's format from its header
and passes the stream on, delayed by just over one superframe, with every
superframe tagged with its format and a lock flag.
It is one flat block (level ``sacile_fid``) in ASAP7 with eight
``fakeram_256x64`` SRAMs, closed at 800 MHz at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV.

The ports, registers and what is seen at them are in ``interface.rst``.
The review findings and the tests that cover them are in ``design_review.rst``.

Stream and superframe
---------------------

Each input word carries four symbols.
Symbol ``s`` (lane 0 to 3, lane 0 first in time) is in bits ``[16s+15:16s]``,
with I in the low byte and Q in the high byte, both two's complement.
All stream timing counts valid words.
A cycle without ``s_axis_tvalid`` moves nothing along the stream, while the
pipelines behind the input stage run every cycle with a valid bit.

========================== =========================== ===========================
Part                       Symbols from the start      Words
========================== =========================== ===========================
Superframe                 7,168                       1,792
Start pilot, pattern h     0 to 31                     8 (9 when not in lane 0)
Header, RM(64,7) code      32 to 95                    16 (17 when not in lane 0)
Pilot block k = 1 to 6     1,024k to 1,024k + 31       8 (9 when not in lane 0)
========================== =========================== ===========================

Every pilot of a superframe carries the channel's pattern h, so the pilots form
a comb with a spacing of 1,024 symbols (256 words).
A superframe can start in any of the four lanes of a word.

Symbol coding
~~~~~~~~~~~~~

A pilot symbol is QPSK, stored as two bits.
Bit 0 is set when I is negative and bit 1 when Q is negative, so codes 0, 1, 3
and 2 are the points (1+j), (-1+j), (-1-j) and (1-j).
Code ``c`` is the point ``(1+j)·j^m`` with ``m = 0, 1, 3, 2`` for
``c = 0, 1, 2, 3``.
Pattern h holds 32 symbols.
Symbol k (0 first in time) of pattern h is bits ``[2(k mod 16)+1 : 2(k mod 16)]``
of pattern register word ``2h + k/16``.

A header symbol carries one code bit ``b`` as ``(1-2b)·(1+j)``.
The 64 code bits form a first-order Reed-Muller (64,7) codeword.
For the 7-bit format ``F``, code bit k is
``F[6] xor parity(F[5:0] and k)``.
Formats ``0x00`` and ``0x40`` (Hadamard row 0) are reserved and never committed,
because a run of 64 equal payload symbols decodes to them.

Nominal levels
~~~~~~~~~~~~~~

The equalizer delivers pilots and headers with I and Q at about ±32.
The default thresholds below are set for that level.
Every threshold is a register, so another level only needs other values.

The carrier phase can lie anywhere on the circle.
The carrier frequency offset is at most 2^-14 turn per symbol
(22.5 degrees over the pilot spacing).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Unit
     - Modules
     - Job
   * - Input stage
     - ``fid_input``
     - Registers ``s_axis`` at the west edge and counts valid words
   * - Pilot correlator
     - ``fid_correlator``, ``fid_partial_sums``, ``fid_hypothesis``,
       ``fid_peak_detector``
     - The 35-symbol window, four sums per symbol pair, P hypotheses at four
       offsets, a magnitude and a peak detector per hypothesis
   * - Acquisition control
     - ``fid_acquisition``
     - Pattern scan, slot pattern registers, comb lock, loss and restart
   * - Phase tracker
     - ``fid_phase_tracker``, ``fid_cordic_vector``
     - Per hypothesis: vectoring CORDIC, loop filter, phase accumulator
   * - Header decoder
     - ``fid_header_decoder``, ``fid_cordic_rotate``, ``fid_hadamard``,
       ``fid_framing``
     - 16-word line, phase ramp, four rotation CORDICs, streaming Hadamard
       transform, bin search, framing and format agreement
   * - Superframe buffer
     - ``fid_frame_buffer``, ``fid_sram``
     - Eight SRAMs as a delay line, tag queue, realigning formatter
   * - Register port
     - ``fid_reg_port``, ``fid_reg_bridge``, ``fid_registers``
     - Request/acknowledge slave and rate select on ``reg_clk``, the bridge,
       and the core register file with the pattern flops and monitors
   * - Clocking
     - ``fid_clock_mux``, ``fid_clock_select``, ``fid_clock_gate``,
       ``fid_sync``, ``fid_reset_sync``
     - Glitch-free A/B mux and scan muxes, clock gates, synchronizers

``HYPOTHESES`` (P) in ``fid_pkg`` sets the number of hypothesis slots.
It is fixed from the first synthesis's cell count, between 2 and 6.

Main sizes
~~~~~~~~~~

P is 2.
The full RTL was synthesized at the rate A clock for each P from 2 to 6
(``runs/p-sweep.rst``).
Each slot costs about 16,300 cells, 1,250 registers and 2,250 um2, and the rest
of the design about 40,000 cells, so the synthesized count is about
40,000 + 16,300·P.
Placement at P = 4 gave 1.071 placed cells for each synthesized one.

===== ================== ===================== ==============================
P     Synthesized cells  Placed cells, planned Acquisition bound, superframes
===== ================== ===================== ==============================
2     72,696             about 78,000          9
3     91,048             about 97,500          7
4     105,799            113,335 (placed)      5
5     122,345            about 131,000         5
6     138,046            about 148,000         4
===== ================== ===================== ==============================

No P comes near the 50,000 placed cells of the requirement, and P = 2 is the
nearest, so the design is built at P = 2, with nothing padded or cut to
approach that figure.
The planned size is then about 80,000 placed cells, taps, the clock tree and
the hold buffers included, and the final layout has 80,322
(run ``signoff-fifth``).
The acquisition bound is ceil(16/P) + 1 = 9 superframes (16,128 valid words),
against 5 at the plan's P = 4.
The worst acquisition time that the dwell schedule allows at P = 2 is derived
under Acquisition time below.

The outline follows from the cell area of the first synthesis at P = 2, taken
with every flop replaced by its scan twin (11,999 um2), as set out under
Floorplan.

Pilot correlator
~~~~~~~~~~~~~~~~

The window holds the newest 35 symbols ``v[0..34]``.
``v[34]`` is lane 3 of the newest word, ``v[31..34]`` are its four lanes and
``v[0..2]`` are lanes 1 to 3 of the word eight words older.
The window moves on each valid word.

For each of the 34 adjacent pairs ``(v[i], v[i+1])`` four sums are registered,
with ``q = 1+j``:

``S[i][d] = v[i]·conj(q) + v[i+1]·conj(q·j^d)``, for ``d = 0..3``.

Each component is 11 bits, so the bank holds 34 × 4 × 2 × 11 = 2,992 flops.
The other twelve pattern combinations of a pair are these four turned by a
multiple of 90 degrees.

Hypothesis slot p correlates its current pattern at each offset ``o = 0..3``
(pilot symbol k at ``v[o+k]``):

``C(p,o) = sum over k of v[o+k]·conj(pattern[k])``.

For the pair ``m`` (symbols ``2m`` and ``2m+1`` with rotation indices ``a`` and
``b``), the term is ``(-j)^a · S[o+2m][(b-a) mod 4]``, a swap and sign change
chosen by the pattern bits.
Each component of C is 15 bits.
A pilot at the nominal level gives ``|C| = 64 × 32 = 2,048``, whatever its
carrier phase.

The magnitude is ``M = (CI² + CQ²) >> 7`` (22 bits), 32,768 for a nominal
pilot.
The peak detector takes the offset with the largest M (the lowest offset on a
tie) and reports a peak when that M is greater than ``PEAK_THRESHOLD``
(default 16,384, half the nominal pilot's power).
A slot reports no peak until it has been active for the five cycles of the
pipeline.
The peak is reported for the newest word of the window.

A pilot whose first symbol is in lane L peaks at offset ``o = (L+3) mod 4`` in
the word that holds its last symbol.

Acquisition control
~~~~~~~~~~~~~~~~~~~

During dwell g (g = 0 to ceil(16/P)-1) slot p tests pattern ``p + P·g``.
A slot whose pattern index would pass 15 is idle for that dwell: its clock is
gated and its peak is held low.
A dwell is 520 valid words (two pilot spacings and one pilot).
Dwells follow back to back, and after the last one the scan starts again at
dwell 0.
At each dwell start the slot pattern registers are loaded from the pattern file
and every slot's candidate is cleared.
Results of words taken before the load are ignored.
The next dwell is loaded on the core edge after the one that takes the dwell's
520th valid word, so a pattern write that lands later waits for the following
load.

Each slot keeps one candidate peak (its word count and offset).
A peak exactly 256 valid words after the candidate, at the same offset,
detects.
Any other peak of the slot becomes the new candidate.
Detection ends the scan, and the slot's phase loop becomes the channel's.
The lowest slot wins if two detect in the same cycle.
The acquisition acts on a peak on the sixth core edge after the input stage
took its word.
A restart, or a rate change's clearing edge, on that edge wins over a detection
and over a candidate: ``PILOT`` keeps its value and no header is decoded.

Once detected (comb lock), a pilot is expected every 256 valid words at the
same offset, and only the locked slot stays active.
An expected pilot that gives no peak of the locked slot at that word and offset
is a miss, even if the slot peaks at another offset.
Four misses in a row lose the comb lock.
After the fourth miss the scan restarts at dwell 0 with the first valid word
taken on or after the seventh core edge after the edge that took the missed
pilot's last word.
A change of the rate select, a restart request (``CONTROL.restart``) and
setting ``CONTROL.enable`` also restart it.
Clearing ``CONTROL.enable`` ends the comb lock and stops the scan.
While it is low every slot's loop keeps its φ, f and n, a restart request does
nothing, and the stream is still delayed and passed on, unlocked.

Phase tracker and vectoring CORDIC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot has its own loop.
A measurement is the angle of ``C(p,o)`` at the slot's peak offset.
While scanning, every peak of the slot is a measurement.
Under comb lock only the expected pilots that give a peak are.

The vectoring CORDIC follows the CORDIC algorithm thesis:
section 2.4 (Scaling, quantization and accuracy issues) sets the word lengths,
``n + 2 + ceil(log2 n)`` bits for x and y and ``n + ceil(log2 n)`` for the
angle, and section 1.2.4 (Convergence) the ±90 degree step ahead of the
micro-rotations, since these alone converge only within about ±99.9 degrees.
With n = 12, x and y are 18 bits and the angle z 16 bits (a turn is 2^16).

* Start: x and y are CI and CQ sign-extended to 18 bits, z = 0.
* Step 0: if y ≥ 0, ``(x, y) ← (y, -x)`` and ``z ← z + 16384``;
  otherwise ``(x, y) ← (-y, x)`` and ``z ← z - 16384``.
* Steps i = 0..11: if y ≥ 0, ``x ← x + (y >>> i)``, ``y ← y - (x >>> i)``,
  ``z ← z + A[i]``; otherwise ``x ← x - (y >>> i)``, ``y ← y + (x >>> i)``,
  ``z ← z - A[i]``, with both right-hand sides taken from the old x and y.
* ``A[i] = round(atan(2^-i) · 2^16 / 2π)``.
* The result θ is z, modulo 2^16.

The CORDIC takes five cycles, and no cycle chains more than two micro-steps
whose signs wait on the step before.
Section 2.3 of the thesis (Hybrid CORDIC algorithm) names that wait as the
algorithm's bottleneck.
The sign of a micro-step needs the step before it to be complete, so the adds
within a cycle follow one another.

===== =======================================================================
Stage Steps
===== =======================================================================
0     ±90 degree step and micro-steps 0 and 1 as one sum, then micro-step 2
1     Micro-steps 3 and 4
2     Micro-steps 5 and 6
3     Micro-steps 7 and 8
4     Micro-steps 9 and 10 and the sign of 11, which sets the last angle
===== =======================================================================

The peak detector finds the signs of the ±90 degree step and of micro-steps 0
and 1 for each of its four offsets, beside the magnitude, and registers the
winning offset's three signs with its correlation.
The ±90 degree step is positive when CQ ≥ 0.
Micro-step 0 is then positive when CI ≤ 0, and after a negative ±90 degree step
when CI ≥ 0, since it takes the sign of the turned y, which is -CI or CI.
Micro-step 1 takes the sign of y after micro-step 0, which is ±CI ± CQ, and is
positive when that y ≥ 0.
They take no cycle of their own.
Synthesis's estimate puts the sign path some 13 ps behind the comparison of the
offsets, but placed, both leave over 40 ps (run ``cordic-850``), and the
placement repair takes the sign path with the rest.

With these signs known when stage 0 starts, micro-steps 0 and 1 become one sum
each for x and y.
After micro-step 0, x1 and y1 are each ±CI ± CQ.
Because 2·x1 is even, ``x1 + (y1 >>> 1) = (2·x1 + y1) >>> 1`` and
``x1 - (y1 >>> 1) = (2·x1 - y1 + 1) >>> 1``, and y2 follows in the same way.
In each of these sums one component appears three times and the other once, so
the sum is one carry-save row ahead of one adder, and its result is that of the
two steps taken one after the other.

Each stage adds the angles of the previous stage's last micro-step, from its
registered sign, and of its own first one, so that no angle sum waits for a
sign found in the same cycle.
The last stage sums the angle for each of the four sign pairs of micro-steps 10
and 11 from the start of its cycle and picks one when the signs are known.

Release 1.1 held two, three, three, two and two steps a cycle, with the ±90
degree step folded into micro-step 0, so stages 1 and 2 chained three
micro-steps each.
Placed at the 850 MHz grade, the stage of micro-steps 5 to 7 missed by 33.0 ps
(run ``read-850``).
The present arrangement takes one chained micro-step out of those stages, for a
carry-save row in stage 0 and the sign logic in the peak detector, at about the
same area (10 um2 less in the whole design, within synthesis's variation from
run to run, run ``cordic-850``).
Its slowest placed paths are now the 16-bit angle sums of stages 3 and 4, which
synthesis builds as ripples of full adders; they need the placement's setup
repair, which left the CORDIC class at +39.0 ps.

The loop works on a 24-bit phase φ (a turn is 2^24) and a signed 20-bit
frequency f in 2^-24 turn per symbol.
φ is the carrier phase of lane 0 of the word that the input stage holds.
It advances by ``4f`` on the edge after each valid word, so in a cycle without
one it is the phase of the next word.
A measurement of the slot gives the error ``e = θ - φp[23:8]`` (16 bits,
wrapped, signed), with ``φp`` as below.
On the core edge after each dwell load or scan restart the slot's φ, f and n are
cleared, and its measurements still in the pipeline are dropped.
On the load edge itself the loop still advances and takes a correction that
lands on it.

============================ ============================== ==============================
Measurement                  Phase correction               Frequency correction
============================ ============================== ==============================
First (n = 0)                ``e << 8``                     none, f stays 0
Second (n = 1)               ``e << 8``                     ``(e << 8) >>> 10``
Later                        ``(e << 8) >>> KP``            ``(e << 8) >>> KI``
============================ ============================== ==============================

KP and KI are ``LOOP_GAINS`` fields (defaults 1 and 12).
The phase accumulator adds the advance and the correction in one cycle:
``φ ← φ + 4f·valid + correction``, where valid is the input stage's valid bit.
Phase and frequency take their corrections at the same edge, and the advance in
that cycle uses the old frequency.
When the cycle after that edge has no valid word, the next word's phase
therefore also comes from the old frequency.
``φp`` is formed three cycles after the measurement, eight cycles after the
input stage held the peak word, as ``φ - 4f·d``, where d counts the valid words
that the input stage held from the peak word through the seventh cycle after it
(1 to 8).
It holds the corrections that have landed by then, and a correction of an
earlier measurement that lands later is still added when it lands.
A slot's clock gate stays open while it is active, clearing or in reset.
The frequency saturates at ±2^19 - 1.

Correction latency
~~~~~~~~~~~~~~~~~~

The count starts in the cycle in which the input stage registers the last
start-pilot word (cycle 0) and ends when the corrected phase is at the header
de-rotator's input.
The header waits in a 16-word line, so the budget is 16 cycles.

===================================================== ======
Step                                                  Cycles
===================================================== ======
Window and partial sums                               1
Hypothesis sums at four offsets                       2
Magnitude, peak decision and first CORDIC signs       2
Vectoring CORDIC, ±90 degree step and 12 steps        5
Phase error and loop filter                           1
Phase accumulator update                              1
Phase ramp for the four lanes                         1
Total                                                 13
===================================================== ======

Header decoder
~~~~~~~~~~~~~~

Headers are decoded only under comb lock, after each expected pilot that gives
a peak (a candidate).
The pilot that detects the comb is not a candidate, so the first candidate is
the next expected pilot.
The 16-word line delays every valid word by 16 valid words.
Its clock runs from two words before an expected pilot until the candidate's
header has left it.

The de-rotator turns each header symbol by the phase at that symbol's own
arrival: for lane s of a word that entered 16 valid words ago the angle is
``φ - 64f + s·f``, rounded to 14 bits (a turn is 2^14) by adding 2^9 and
dropping the ten low bits.
Four rotation CORDICs (n = 10: x and y of 16 bits, z of 14) de-rotate the four
lanes, one step a cycle, in ten cycles.
Each starts with ``x = I << 6``, ``y = Q << 6`` and ``z = -angle``.

* Step 0: if z ≥ 0, ``(x, y) ← (-y, x)`` and ``z ← z - 4096``;
  otherwise ``(x, y) ← (y, -x)`` and ``z ← z + 4096``.
* Steps i = 0..9: if z ≥ 0, ``x ← x - (y >>> i)``, ``y ← y + (x >>> i)``,
  ``z ← z - B[i]``; otherwise ``x ← x + (y >>> i)``, ``y ← y - (x >>> i)``,
  ``z ← z + B[i]``, with ``B[i] = round(atan(2^-i) · 2^14 / 2π)``.

The gain K (about 1.6468) stays in x and y.
The soft value of a header symbol is ``(x + y) >>> 6`` (12 bits), about ±105
at the nominal level.

The Hadamard transform streams four symbols a cycle into 64 accumulators of
18 bits: bin r adds ``(-1)^parity(r and k)`` times the soft value of header
symbol k.
The decoder realigns the lanes first, so each cycle carries four consecutive
header symbols, and every bin adds or subtracts one of four shared four-point
sums.
After symbol 63 the bin search takes the bin with the largest magnitude (the
lowest index on a tie).
The candidate passes when that magnitude is greater than ``HEADER_THRESHOLD``
(default 3,360, half the nominal peak of 6,720) and the bin is not row 0.
Its format is ``{bin < 0, r}``.
``header_done`` comes 22 cycles after the header's last word has left the line,
at most 62 valid words after the superframe's start word, which is within the
framing's 64-word deadline.
A candidate whose header window closes before its words have left the line is
dropped without a result.

Framing and format agreement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Framing has two states.

* Search: each passing candidate is kept, with its start word and lane.
  When a passing candidate lies exactly 1,792 valid words after the kept one
  and has the same format, that format is committed and framing is held.
  Otherwise the new candidate replaces the kept one.
* Held: a header is expected every 1,792 valid words, and candidates elsewhere
  are ignored.
  An expected header that gives no passing candidate is a miss, and the
  committed format is kept.
  Three misses in a row return framing to search and clear the committed format,
  after the superframe closed by the third miss has been tagged with it.
* A kept candidate expires after 2,047 valid words, and a match needs the same
  start lane as well.

The tag of superframe n is decided when header n+1 has been decoded, or found
missing.

================================================= ====================================
Headers n and n+1                                 Tag of superframe n
================================================= ====================================
Both pass, equal, and differ from the committed   Header n's format, which is committed
Anything else                                     The committed format
================================================= ====================================

At the commit out of search, the superframe of the kept candidate is tagged
with the committed format at once.
A lone header that disagrees with the committed format changes nothing.
Loss of comb lock, a scan restart and a rate change clear the committed format
and return framing to search with no kept candidate.
A decode whose header words have all left the line when the comb lock ends
still completes and sets ``HEADER``, and framing does not take it.
A superframe whose tag was not decided leaves untagged.

Superframe buffer
~~~~~~~~~~~~~~~~~

The eight SRAMs hold 2,048 words.
The valid-word count modulo 2,048 is the write address: bank ``a mod 8``,
row ``a / 8``.
Each valid word is written, and the word 1,868 words older is read in the same
cycle.
D = 1,868 is not a multiple of 8, so the two accesses always fall in different
banks, and two SRAMs are active a cycle.
1,868 words cover the superframe, the next header, the decoder's latency and a
margin of about 25 words, so every tag is decided before its superframe's first
word is read.

The tag queue holds up to four entries (start address, start lane, format).
The formatter keeps the previous read word and takes four symbols from the two
words by the start lane, so every tagged superframe leaves as exactly 1,792
words with its symbol 0 in lane 0.
That adds one word, so the stream is delayed by 1,869 valid words.

============================== ================================================================
Output                         Value
============================== ================================================================
``m_axis_tuser[6:0]``          The superframe's format, 0 when untagged
``m_axis_tuser[7]``            Lock flag: 1 on every word of a tagged superframe
``m_axis_tlast``               On the 1,792nd word of each tagged superframe
============================== ================================================================

Untagged words leave with the lane of the last tagged superframe (lane 0 after
a reset), the lock flag low and no ``tlast``.
The lane changes only at the start of a tagged superframe, and the first tagged
superframe after an untagged stretch can only start while the lock flag is low.
A rate change clears the tag queue and the formatter on the edge that takes the
registered rate-change pulse, the clearing edge, in the new clock's first two
cycles (``interface.rst``, Rate change).
The output flag registers load from the formatter on that edge too, so the word
that leaves on it still carries the flags of the word before the clear.
In 1.0 a superframe that is leaving at that moment is cut there, without
``tlast``.
From release 1.1 the flag registers also take the cut.
A superframe is open when the last word that left carried the lock flag without
``tlast``.
On the clearing edge, a word that is a superframe's first or middle word, or an
untagged word after an open superframe, leaves with ``tlast`` and ``tuser = 0``.
If no word leaves on that edge while a superframe is open, the register
``cut_pending`` is set, and the next word that leaves takes ``tlast`` and
``tuser = 0`` and clears it.

=========================================== ================================ ================================
Formatter word on the clearing edge         1.0 flags                        1.1 flags
=========================================== ================================ ================================
Untagged, no superframe open                ``tuser = 0``                    As 1.0
Tagged, the superframe's last               ``tlast``, ``{1, format}``       As 1.0
Tagged, not the last                        ``{1, format}``                  ``tlast``, ``tuser = 0``
Untagged, a superframe open                 ``tuser = 0``                    ``tlast``, ``tuser = 0``
None, no superframe open                    Unchanged                        Unchanged
None, a superframe open                     Unchanged; the next word         ``cut_pending`` set; the next
                                            untagged                         word ``tlast``, ``tuser = 0``
=========================================== ================================ ================================

A tag that arrives within two cycles of the clear, a tag whose superframe would
start before the one leaving has ended, and a tag for a full queue are dropped.
Loss of comb lock leaves the queue as it is: superframes already tagged leave
tagged, and the rest leave unlocked.

Each SRAM is clocked through a clock gate of its own, in the SRAM wrapper
(``fid_sram``), enabled by the chip enable that drives its ``ce_in`` (its
bank's write or read select) and opened by ``scan_en`` in shift.
The macro does nothing on an edge with ``ce_in`` low and its read word holds,
so it sees the same operations on the same edges as with an ungated clock.
The chip enable is decoded from ``write_valid``, ``write_bank`` and
``read_index``, which are registers.
On a rate change the core clock stops low, so each gate's latch is transparent
through the stop: a chip enable that is high when the old clock stops gives
its macro the new clock's first edge, as an ungated clock would.

The SRAMs have no reset, and the core reset is synchronous.
On the first core edge with ``rst_n`` low, ``write_valid`` still holds the
word registered on the edge before, so that word is written to its bank and
its read is made.
From the second reset edge every chip enable is low, because ``write_valid``
is reset, and no SRAM is clocked.

After a core reset, ``m_axis_tvalid`` stays low until 1,869 valid words have
been written.
From then on one word leaves for each valid word that enters, a fixed number
of cycles later, so throughput is four symbols a clock in either rate mode.

Acquisition time
~~~~~~~~~~~~~~~~

Acquisition time runs from the first valid word after a reset or a rate change
to the first output word with the lock flag set, counted in valid words.
The scan restarts at that word (word 0).

At P = 2 there are ceil(16/2) = 8 dwells of 520 words, and patterns 14 and 15
are tested only in dwell 7, words 3,640 to 4,159.
A dwell uses the results of its words 0 to 513 only: the result of word 514
arrives in the cycle of the next load, which ignores it, and those of the last
five words after it.
Detection needs two peaks 256 words apart inside that window, so the latest
detection is on a pilot that peaks at word 3,640 + 511 = 4,151, with the
candidate at 3,895 and the pilot before it at 3,639, just outside the dwell.

Acquisition is longest when that detecting pilot is a start pilot.
It is not a header candidate, so the next superframe, 1,792 words later, is the
kept one, and the superframe after that agrees and commits the format.
A start pilot in lane 0 peaks 7 words after its superframe's first word (8 in
lanes 1 to 3), so the kept superframe starts at word
4,151 - 7 + 1,792 = 5,936.
Its first word leaves 1,869 words later, at word 7,805, which is 4.36
superframes.

========================================== ================ ======
Step                                       Words            Word
========================================== ================ ======
Dwells 0 to 6, then dwell 7 to detection   7 x 520 + 511    4,151
Back to the start pilot's first word       -7               4,144
On to the kept superframe                  +1,792           5,936
Buffer delay to its first word             +1,869           7,805
========================================== ================ ======

In general the worst case is (ceil(16/P) - 1)·520 + 504 + 1,792 + 1,869 words,
which is 5,725 at P = 4.
The bound is ceil(16/P) + 1 superframes, 16,128 words at P = 2, so the schedule
stays within it with 4.6 superframes to spare.
``model/acquisition_sweep.py`` confirms the figure on the word-level model.
It moves the start of a pattern 15 stream over 7,168 consecutive symbols (every
lane and place within one superframe), and the slowest place, lane 0 with the
comb found at word 4,151, locks after 7,805 words.

The slowest place puts a pilot within a word of a dwell boundary, where the
restart word after a rate change may move by a cycle.
The cases ``slowest_lock_pattern15`` and ``slowest_lock_pattern14`` keep every
pilot 8 words from a boundary, so they come 60 words short of it (7,745 words
to the first locked word, 4.32 superframes).

Clocks, resets and modes
------------------------

============ ======== ========= ==================================
Clock        Port     Period    Source
============ ======== ========= ==================================
``clk_a``    clk_a    1.25 ns   PLL A, 3.2 GBd
``clk_b``    clk_b    1.6 ns    PLL B, 2.5 GBd
``reg_clk``  reg_clk  10 ns     Register port
``scan_clk`` scan_clk 10 ns     Tester
============ ======== ========= ==================================

All four are mutually asynchronous.
The core clock is the output of ``fid_clock_mux``.
The rate select (``RATE.select``, 0 for A) lives on ``reg_clk``.
It crosses into ``clk_a`` and into ``clk_b`` through two-flop synchronizers.
Each side's enable rises only after the other side's enable is seen low through
a synchronizer of its own, and each side is gated by an ICG cell, so the enables
are never high together and no runt pulse leaves the mux.
The two gated clocks are ORed, and a scan mux (an AO22 cell) then selects
``scan_clk`` when ``scan_mode`` is high.
The register clock has a scan mux of its own.
Every core register and SRAM is on one tree behind the core scan mux.
The shortest core clock pulse in a switch is the shorter of the two sources'
own pulses, 625 ps at A at 800 MHz and 588 ps in the 850 MHz grade.

Two resets enter: ``rst_n`` for the core and ``reg_rst_n`` for the register
domain.
Each is asserted asynchronously and released by a two-flop synchronizer in its
own domain, and the synchronizer's output is a synchronous reset for the other
flops of that domain, because ASAP7's scan flops have no asynchronous reset.
In ``scan_mode`` the synchronizers are bypassed and the pins reset directly.

A reset's assertion can meet a clock edge, and the reset tree then reaches some
flops before that edge and others after it.
No state that is kept through a reset is set from a flop that the reset clears
on the same edge.
The bridge keeps its served flag through a core reset, sets it from the issued
access alone and lets only the access flag read the reset.
``rst_n`` also has a synchronizer on ``reg_clk``, and the register port holds a
core register's ``reg_ack`` until that synchronizer has released, with only
``reg_ack`` reading it and ``reg_rdata`` gated by ``reg_ack``.
So a core register access that the reset cuts is acknowledged after the reset,
whichever side of the edge each flop takes.

The rate select and the clock mux's enable flops are reset only when both
resets are low together, as at power-up.
That power-on reset is released by a synchronizer in each of ``clk_a``,
``clk_b`` and ``reg_clk``.

=============================== ==========================================================
Reset                           Effect
=============================== ==========================================================
``reg_rst_n`` alone             Clears the register port's handshake and the bridge's
                                register side; the rate and the core clock keep running
``rst_n`` alone                 Clears the core, with the pattern file and the control
                                registers; the rate and the core clock keep running
Both together                   Also resets the rate select to A and both mux enables;
                                the core clock stops until the A enable rises after release
=============================== ==========================================================

``m_axis_tvalid`` comes from a flop with an asynchronous clear, driven by the
core reset synchronizer, so it falls as soon as ``rst_n`` is asserted even when
the core clock stops.
That flop is left off the scan chains.

============== ========================================================== ========================================
Mode           Live clocks                                                Case analysis
============== ========================================================== ========================================
``rate_a``     clk_a (core and mux), clk_b (mux only), reg_clk            scan_mode 0, scan_en 0, mux passes A
``rate_b``     clk_b (core and mux), clk_a (mux only), reg_clk            scan_mode 0, scan_en 0, mux passes B
``scan_shift`` scan_clk, clk_a and clk_b (mux flops only)                 scan_mode 1; scan_en timed on scan_clk
============== ========================================================== ========================================

Scan
~~~~

Every flop but these is a scan flop on one of 16 chains (``scan_in[c]`` to
``scan_out[c]``):

* the clock mux's enable and synchronizer flops, whose clocks are the rate
  clocks and not the scan clock;
* the reset synchronizers and the power-on reset synchronizers, which the scan
  mode bypasses;
* the rate select and ``m_axis_tvalid``, which have asynchronous resets and no
  scan twin.

The chains are stitched by location after the first global placement.
The register-domain flops get ``scan_clk`` through their own scan mux about
200 ps ahead of the core flops, so a chain stays within one tree where it can,
and a lockup latch (DLLx1) sits at each hop between the trees.
No chain outlet (a chain's last flop, or the flop ahead of a lockup latch) is a
synchronizer's first stage, which may feed only its second stage.
The stitcher writes ``scan_chain_order.txt`` beside ``scan_chains.txt``, with
one line for each flop and lockup latch in shift order: the chain, the position
from ``scan_in`` (0 for the first flop), the instance and its kind.
A lockup latch passes on the bit of the flop ahead of it within the same cycle
and takes that flop's position.
The scan shift simulation finds named flops (by default
``u_frame_buffer.cut_pending`` and every spare flop) in that file and checks
in each shift cycle that the QN of the flop at position p holds the bit driven
p + 1 cycles earlier, inverted when p is even.
Clock gates are ICG cells behind ``fid_clock_gate``, with ``scan_en`` on the
test enable.
They gate the pattern file and register file by write, each hypothesis slot
while idle, and the header line and Hadamard accumulators outside a candidate.

Spare cells
~~~~~~~~~~~

From release 1.3 the base layers hold spare cells, so that a fix found after
they are frozen can be made in the metal and via masks alone (ECO 2 below).
They stand in islands, each one row high and 6.59 um long:

============================ ===== ======================== ==========
Cell                         Count Serves                   Area, um2
============================ ===== ======================== ==========
INVx1                        2     inversions, mux select   0.087
NAND2x1, NOR2x1              2 + 2 any two-input function   0.350
AOI21x1, OAI21x1             1 + 1 a gate and an OR/AND     0.233
XOR2x1                       1     compares                 0.175
AO22x1                       1     two-input mux            0.131
BUFx2                        1     a long net or a delay    0.073
SDFHx1                       2     registers, in the chains 0.729
TIELOx1                      1     the island's tie         0.044
Island                       14                             1.822
============================ ===== ======================== ==========

The kit has no two-input mux cell, so the AO22 stands in for one, with one of
the island's inverters on the select.
The mix follows what the two functional changes so far needed.
ECO 1 took 17 gates, mostly two-input, and one register beside the formatter,
so two to three islands within reach of one spot must hold it.
ECO 2 takes one register and two or three gates between the clock mux and the
register file.

The islands stand on a 22 um grid over the rows, so a register lies at most
22 / sqrt(2) = 15.6 um from the nearest grid point.
A grid point over the notch, or deep enough in the SRAM block that no row lies
within half a pitch, gets no island, and islands are then added beside the
farthest register until every register is within 20 um, which leaves room for
legalization under the 25 um that the floorplan allows.
Two more islands stand beside the core clock mux, one beside the register
clock mux, one beside the register port and two beside the formatter, where
both ECOs so far have fallen.
On release 1.3's base layout this gives 73 islands (66 on the grid, one
filling a gap, six extra), 133 um2, or 1.0% of the other cells' area, with the
farthest register 15.8 um from an island (``make spare-check``).
The gap fill adds an island only where the grid leaves a register beyond the
reach, so the count follows the placement: release 1.4's layout needs no gap
island and has 72 islands with 144 spare flops (run ``fold-1.4``).

The spares are placed after global placement, ahead of scan stitching.
Every input is tied low by the island's TIELO, and every output is left open.
The gates and ties are marked don't-touch, so repair neither sizes nor removes
them.
The spare flops are left free, because a don't-touch flop stops the tree
builder, and they sit on the ungated core clock and ``scan_en`` like any other
scan flop.
Because clock nets are routed only on M5 to M7, a spare flop off the tree could
be clocked only by new wiring there, so every spare flop is a sink of the core
tree and a link of a scan chain from the base, with its data tied.
The chain files list them, and the scan shift simulation probes each one.

The 146 spare flops of release 1.3 add about 1% to the core tree's sinks.
Each takes 0.48 fF of clock pin and about 1 fJ a cycle inside, so with its share
of leaf wire and buffers about 2 fJ a cycle, or 0.25 mW at 850 MHz, 0.5% of
the block's power.
Sign-off's power check gives the base 52.7 mW at 850 MHz against release
1.2's 52.3 mW (run ``base-1.3``), a rise that also holds the re-layout.
The utilization at the start is given with and without them
(``scripts/check_utilization.py``): 54.5% of the free area without the spares,
55.1% with them.

Floorplan
---------

The outline is an L: the die's bounding box less the north-east notch
(40% of the width by 45% of the height), which holds the channel's
clock-generation block and is covered by placement and routing blockages on
M1 to M7.
The die was sized from the first synthesis so that the standard cells with scan
fill 54% of the free area, which is the L less the SRAM block and its halos.
From release 1.2 the core keeps release 1.1's size (``frozen_core`` in
``flow/settings.tcl``), so that the outline, notch, pins, SRAM places and grid
stay as the top knows them, and each netlist's start is measured against the
same free area of 22,268.9 um2, within 54 +/- 1%.

============================================ ======================================
Step                                         Value at P = 2
============================================ ======================================
Standard cells with scan, first synthesis    11,999 um2
Free area at 54%                             11,999 / 0.54 = 22,221 um2
SRAM block with its halo                     102.52 x 85.66 = 8,782 um2
L, as a share of the core                    1 - 0.40 x 0.45 = 0.82
Core area                                    (22,221 + 8,782) / 0.82 = 37,809 um2
Core, aspect 1.03, on the site and row grid  191.592 x 197.640 um (37,866 um2)
Die, with a 2.16 um margin                   195.912 x 201.960 um (39,566 um2)
============================================ ======================================

The die's bounding box is the figure that the limits hold to at most
40,000 um2.
The snapped core makes the start 53.7% of the free area
(``scripts/check_utilization.py``).

* The SRAMs form a block of two rows of four at the east end of the lower leg,
  flush with the south edge.
  In each row the west macro of a pair is mirrored (MY) so that its pin edge
  faces east, and the east macro faces west, across a channel of at least
  15 um for the pair's address, data and hold buffers.
* The output flops stand between the SRAM block and the east edge, beside the
  ``m_axis`` pins.
* The register port and bridge sit at the south edge west of the SRAM block,
  and the register file beside the clock mux at the notch's inner corner.
* The input stage and the correlator window sit at the west edge, and the
  correlator fills the upper leg.
* The header decoder fills the south-west of the lower leg, and the phase
  trackers stand in the channels between the SRAMs.
* The clock muxes sit at the notch's inner corner, beside ``clk_a`` and
  ``clk_b``.
* The supply grid ends on M7, and no signal is routed above M7.
  Signals are routed on M2 to M7; M1 holds only the cells' pins, reached by V1.
* Every input has a port buffer, apart from ``clk_a``, ``clk_b`` and
  ``reg_clk``, whose clock trees start with a root buffer at the port.

============================ ==================================
Pins                         Edge
============================ ==================================
``s_axis_*``                 West
``m_axis_*``                 East edge of the lower leg
``reg_*``, ``rst_n``,        South
``scan_*``
``clk_a``, ``clk_b``         South-facing inner edge of the notch
============================ ==================================

Timing
------

============================ ========== ==========
Item                         Rate A     Rate B
============================ ========== ==========
Period                       1.25 ns    1.6 ns
Setup uncertainty, 3%        37.5 ps    48 ps
Hold uncertainty             10 ps      10 ps
``s_axis`` input delay, 40%  500 ps     640 ps
``m_axis`` output delay, 50% 625 ps     800 ps
Register port                5 ns       5 ns
Core skew, pin to flop       80 ps      80 ps
Core insertion delay         350 ps     350 ps
============================ ========== ==========

Setup is timed at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF, in every
mode.
The SRAM has a typical view only, so its arcs carry a 10% derate and its
figures are estimates.
No more than 32% of cells are SLVT.
Both mux outputs carry a ``set_min_pulse_width`` of 560 ps in every mode, which
``flow/pulse_width.tcl`` measures, since the timer checks it only at register
clock pins.

The design has one level and no hardened partition, so flat timing across a
hierarchy does not apply, and the whole 3% static IR-drop budget belongs to
this level.

The 850 MHz grade
-----------------

Release 1.2 is one layout that signs off twice: under the limits above, with
rate A at 800 MHz, and in a grade with rate A at 850 MHz for 3.4 GBd.
Rate B, the register and scan clocks, the modes, ports and register map are
the same in both.

============================== ========== ==============
Item                           800 MHz    850 MHz grade
============================== ========== ==============
clk_a period, every mode       1.25 ns    1.176 ns
Setup uncertainty, 3%          37.5 ps    35.28 ps
Hold uncertainty               10 ps      10 ps
``s_axis`` input delay, 40%    500 ps     470.4 ps
``m_axis`` output delay, 50%   625 ps     588 ps
Rate A high and low phase      625 ps     588 ps
Shortest core clock pulse      560 ps     560 ps
SRAM while accessed            4 mW       4.25 mW
SRAM on average                1.15 mW    1.2125 mW
============================== ========== ==============

One set of mode constraints serves both.
``CLK_A_PERIOD`` (ps) gives the clk_a clock in all three modes, its
uncertainty, the rate A port budgets, and the fifteen crossing and reset bounds
that are one clk_a cycle (1250 and 5250 ps at 800 MHz, 1176 and 5176 ps in the
grade); each sign-off configuration sets it in its modes' variables, and the
layout is built at 1176 ps.
An SRAM access takes the same energy at either clock, 4 mW x 1.25 ns = 5 pJ,
so an accessed SRAM draws 5 pJ / 1.176 ns = 4.25 mW in the grade.
With two of the eight accessed and six idle at 0.2 mW, each SRAM averages
(2 x 4.25 + 6 x 0.2) / 8 = 1.2125 mW.

What binds
~~~~~~~~~~

Release 1.1's netlist placed with the grade's constraints (run ``read-850``)
missed by 33.0 ps in both vectoring CORDICs, in the stage of steps 5 to 7, and
met everywhere else, the phase accumulators by 9.9 ps and the peak detectors by
12.5 ps.
The released flow gained 36 ps from placement to the routed layout at
800 MHz, with timing repair after the tree, so a placed figure near 0 would
leave no margin.
Each class is taken where its cause lies.

================================= ========== ==============================================
Class                             read-850   What it takes
================================= ========== ==============================================
Vectoring CORDIC                  -33.0 ps   The stage made faster within its cycle in the
                                             RTL, synthesis at 1176 ps and setup repair
                                             with SLVT at placement
Phase accumulator                 +9.9 ps    Synthesis at 1176 ps; no cycle may be added
Peak detectors                    +12.5 ps   Setup repair at placement
Header rotation CORDICs           +39.1 ps   Setup repair at placement (a ripple adder of
                                             synthesis at 1176 ps fell to -40.3 ps)
Hadamard, partial sums, frame     +83 ps     Nothing
buffer, SRAM read, ports          or more
Scan mux low phase                565.0 ps   The path from clk_a shortened (Clock pulse
                                             below)
================================= ========== ==============================================

The vectoring CORDIC now chains at most two micro-steps a cycle (Phase tracker
and vectoring CORDIC above) and placed at +39.0 ps with the placement repair,
against +36.0 ps for release 1.1's arrangement on the same flow (run
``cordic-850``).

Synthesis alone does not see the placed wires: at 1176 ps it expected 8 ps to
spare and the placement then missed by 40.7 ps.
A tighter synthesis period, or a synthesis without the kit's slow full adder,
grows the cells by 1% to 13% (55.1% to 60% of the free area at the start,
against 54 +/- 1%), so the flow repairs setup at placement instead, where
threshold swaps cost no area.

Stage rules
~~~~~~~~~~~

No cycle may be added between the input stage and the phase accumulator
update, because the loop's timing is specified (a correction lands on the
twelfth core edge after the input stage takes its pilot's last word) and the
testbench compares the carrier phase and frequency registers exactly.
A stage on that path is made faster within its cycle.
At most two cycles may be added between the header flop line's output and
``header_done``, which comes at most 62 valid words after the superframe start
against the framing's 64-word deadline.
The output latency, ports and register map stay as they are.
Each RTL change names the report that calls for it, and a change to a pipeline
is reviewed, with its findings in ``design_review.rst``.

Clock pulse
~~~~~~~~~~~

The high and low phases of rate A are 588 ps, 28 ps above the 560 ps bound.
On release 1.1's routed database the path ahead of the scan mux took 23.0 ps
from the low phase at SS (``read-850``), the spread between the latest fall and
the earliest rise through the port's driver, the rate root buffer, the gate,
the join and the scan mux.
The mux drove 1.7 fF of trunk wire to the core tree's root buffer, and each
rate root was a BUFx24 that drives only its gate and one buffer.
The clock tree stage therefore puts the core root buffer beside the scan mux
and gives each rate root a BUFx4f, which shortens both edges alike.
From release 1.3 each gate takes its clock straight from its pin, so the rate
root (a BUFx4) only drives the mux flops, and the rate clock enters the scan
mux on A2, the input of the AND whose fall is nearer its rise.
On release 1.2's database these raise the low phase at SS and 1176 ps from
567.2 to 569.3 ps (``pulse-1.3``).
Every kit cell of these functions falls more slowly than it rises at these
loads, so no cell choice can balance the two phases.
The figures are taken without credit for the path that the two edges share.
The duty cycle of PLL A that the block tolerates follows from the static
figure (``integration.rst``).

Verification and RTL freeze
---------------------------

The RTL is frozen from the commit that declares it, after the changes that the
second full sign-off run called for (the reset bypass built from kit cells, and
the Hadamard search's sign bits held as a packed word per level).
After freeze, every RTL change names in its commit the report, review finding
or failing test that calls for it.

At freeze the bench's runs reach 99.6% of lines and 99.4% of branches
(sign-off's ``coverage`` check, 90% needed, runs ``signoff-third`` and ``signoff-fifth``); the lines
not reached are the phase tracker's frequency clamp (``fid_phase_tracker.sv``,
lines 172 to 175), which no case drives to the limit.
Coverage runs in CI with the bench and the mutation check.

Release 1.1 and ECO 1
---------------------

Release 1.1 brought the cut superframe's ``tlast`` (Superframe buffer above) as
a functional ECO on the final database of 1.0, with the RTL and flow of 1.0
left as they were.
From 1.2 the change is part of the RTL and the testbench, ``cut_pending`` is
an ordinary register that the flow scans and stitches, and the layout is
built from the RTL as a whole.
The ECO's scripts, its sign-off configuration with the ``frozen`` goals
(18 cells added, none moved, 66 nets rerouted) and its records stay with
release 1.1's commit (``runs/eco1.rst``, ``runs/release-1.1.rst``).

Rate register
-------------

Release 1.3 made the core's rate register as ECO 2, in metal on the spare cells
of its base (``runs/eco2.rst``, rebuilt from commit ``fa5ea92``).
From release 1.4 it is in the RTL, and the ECO's patch, configurations and
layout steps are gone.

Function
~~~~~~~~

The clearing edge must follow from the logic, not from which of three
synchronizers sees the select first (Rate change in ``interface.rst``).
No single mux wire serves both directions, so the core keeps a rate register
(1 for B) that reads both mux enables:

``rate_next = !enable_a & (enable_b | rate)``

It is 0 while ``enable_a`` is high, 1 while only ``enable_b`` is high, and it
holds while both are low.
In a change from A to B, ``enable_a`` falls on clk_a edge n.
The clock gate latched it high before that edge, so edge n still reaches the
core and is the old clock's last edge.
It reaches the register about one insertion delay after ``enable_a`` has fallen
at the pin, or at the same time without delays, and because ``enable_b`` cannot
rise before clk_b's synchronizer sees ``enable_a`` low, the input is 0 for
either value of ``enable_a``.
``enable_b`` rises on clk_b edge m, which the gate cuts because it latched
``enable_b`` low, so the first B pulse is edge m + 1, a whole period later, and
the register takes 1 on it.
A change from B to A is the mirror image, with the input at 1 on B's last edge.
The register therefore changes on the new clock's first edge, with and without
delays.
It needs no reset: on every core edge but the old side's last one exactly one
enable is high and fixes its value, and after both resets the first core edge
comes from A with ``enable_a`` high.

``rate_previous``, ``rate_settle`` and ``rate_change`` take the register's
output.
The register changes on the new clock's first edge, ``rate_change`` rises on
its second, and the tag queue, the formatter and the acquisition restart take
it on its third, the clearing edge.

Structure
~~~~~~~~~

The hold exception below needs the register's input to stay still while the
old side's enable falls.
An AOI21 does: with ``!enable_b`` and ``!rate`` both 1 (A to B) its output is 0
whatever ``enable_a``, and with ``!rate`` at 0 and ``enable_a`` at 0 (B to A) it
is 1 whatever ``enable_b``.
A mux that synthesis might choose for the same function has a static hazard on
its select.
So the register stands behind a wrapper, ``fid_rate_register``
(``u_registers.u_rate_register``), like the synchronizers: one AOI21x1 that the
RTL names (``u_gate``, A1 = ``!enable_b``, A2 = ``!rate``, B = ``enable_a``) and
one flop (``rate``).
Synthesis keeps the gate and the flop (the gate is don't-touch, and registers
keep their names), and the floorplan stage marks the gate don't-touch, so
repair can neither resize it nor buffer through it.
The flop's inverted output drives A2 and an inverter on ``enable_b`` drives
A1, and the flop becomes a scan flop in the chains like any other.

Constraints
~~~~~~~~~~~

Each mode's own file constrains the register's paths from the enables, beside
the enables' other paths.

============ =========================== ====================================== ==================================================
Mode         Path                        Exception                              Why it is safe
============ =========================== ====================================== ==================================================
rate_a       ``enable_a`` to the rate    Hold false; setup bounded by one       The gate latched ``enable_a`` low before the edge
             register                    clk_a period                           that raises it, so that edge makes no core edge,
                                                                                and on the last A edge the AOI21's other inputs
                                                                                hold its output at 0
rate_b       ``enable_b`` to the rate    Hold false; setup bounded by 1600 ps   As in rate_a, with the output held at 1 on the
             register                                                           last B edge
scan_shift   Both enables to the rate    Hold false; setup bounded by one       A capture edge (``scan_en`` low) takes them from
             register                    clk_a period                           clk_a and clk_b, which have no timing relation to
                                                                                scan_clk, so a pattern must keep the rate select
                                                                                steady or mask the captured value
scan capture Both enables to the rate    False                                  The enables are off the chains on clk_a and clk_b,
             register                                                           which run freely in test with no timing relation
                                                                                to scan_clk; they move only after the rate
                                                                                select does
============ =========================== ====================================== ==================================================

The launch is at the pin and the capture is through the core tree, so the
hold checks of rate_a and rate_b fail by most of the insertion delay.
The other side's enable is a crossing in rate_a and rate_b, bounded by one
clk_a period like the enables' other crossings.
In scan_shift both enables cross into scan_clk, and sign-off asks a bound of
every crossing, so they keep the same bound there.
``scan_capture.sdc`` defines no rate clock, so without its exception the
enables would be unclocked startpoints of the capture check.
A pattern that keeps the rate select steady captures a steady rate register,
and any other must take its captured value as unknown (``integration.rst``,
Scan).
The crossing check lists the register in an entry of its own, ahead of the
enables' synchronizer entry, with scheme ``other``.

The switch simulation asserts the facts behind the hold exceptions at every
edge of each source, on the RTL and on netlists with and without delays: no
source edge that raises its own enable reaches the core, across every edge
that drops it and still reaches the core the register, its input and the
other enable keep their values, and at the AOI21's own pins the other two
inputs hold their values while the falling enable changes, with no transition
at its output or the flop's input until the next core edge.

Power
-----

Release 1.4 must take the workload power a tenth below release 1.3's 49.9 mW
at 800 MHz and 52.7 mW in the grade, to 44.9 and 47.4 mW, with each SRAM at
the specification's 1.15 and 1.2125 mW and no cycle moved at any port or
register.
Sign-off's power check on the workload (``test=workload_a`` on its released
case) measures it, and ``scripts/power_profile.py`` (``make power-profile``)
breaks the check's per-instance file down by unit and class, with each clock
gate's enabled share, the flops that no gate covers and how often their data
changes, and the sizes of the flops and buffers.
The profiles of the folded layout, the baseline, are
``runs/power-profile/fold-1.4-800.rst`` and ``fold-1.4-850.rst`` (run
``power-profile``).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The check gives the folded layout 49.81 mW at 800 MHz and 52.54 mW in the
grade (run ``fold-1.4``).

=============================================== ========= =========
Class (mW)                                      800 MHz   850 MHz
=============================================== ========= =========
SRAMs, Liberty (the fakeram's clock pin energy)  17.23     18.31
SRAMs, the specification's figure                 9.20      9.70
Flop clock pins                                   7.57      8.02
Combinational cells                               7.16      7.48
Clock tree buffers and their wire                 3.30      3.50
Flop data and outputs                             3.66      3.82
Leakage (1.03 of it in the SRAMs)                 1.09      1.09
Repair and hold buffers, clock gates              0.61      0.63
Total                                            49.81     52.54
=============================================== ========= =========

The SRAMs take 27.4 mW, not the 9.2 mW of the specification: the check adds
the specification's figure to each instance on top of what the fakeram's
Liberty view states, and that view charges 1.345 pJ on each clock edge whether
or not the SRAM is enabled.
The SRAMs are clocked on 99.7% of core edges and enabled on 17.5% of them.
The specification's figure (4 mW accessed, 0.2 mW idle) already holds each
SRAM's whole power, so the view's clock energy is counted twice, and no
measure is credited against it: a gate on each SRAM's clock would cut the
measured figure by about 14 mW without a matching cut in the specification's
SRAM power.
The standard cells therefore take 22.4 mW at 800 MHz, not the 40.7 mW that
a tenth of the total assumed, and the 5.0 mW asked for is 22% of them.

Of the flops, 7,013 of 14,728 have no clock gate, and their clock pins and
leaf buffers take 8.5 mW at 800 MHz.
The largest groups are the correlator's window and pair sums (3,550 flops,
4.3 mW of clock, their data changing on 10% to 50% of edges) and the header
decoder's four rotation CORDICs and their feed (2,142 flops, 2.6 mW, every one
changing on fewer than 10% of edges).
The idle hypothesis slot's registers are gated (open on 3.4% of cycles), but
its combinational cells take 2.0 mW, because the shared pair sums that feed
them change on every valid word.
The flops are SDFHx1 but for 660 SDFHx2 and 50 SDFHx4, whose clock energy per
edge is within a few percent of SDFHx1's, the 4,253 hold buffers take 0.16 mW,
and the repair buffers 0.41 mW.

Yield
~~~~~

The measures are taken in this order.
Each estimate is the profile's power of the cells that the measure touches
times the share of cycles it saves, at 800 MHz; the grade's figures are about
6% higher.

== =============================================== ============================== ========= =========
#  Measure                                         Cells it touches               800 MHz   850 MHz
== =============================================== ============================== ========= =========
1  Gate the rotation CORDICs and their feed,       About 2,100 header decoder      2.0 mW    2.1 mW
   open from a take until the last stage loads     flops, 2.3 mW of clock, open
                                                   on about 12% of cycles
2  Gate the pair sums with a registered "window    3,550 correlator flops, 4.3    1.3 mW    1.4 mW
   moved" and the window with the word valid       mW of clock, held on the 30%
                                                   of cycles with no valid word
3  Hold the idle slot's inputs still (data that    The idle slot's adders, 2.0    1.5 mW    1.6 mW
   toggles for nothing)                            mW, less the holding cells
4  Nest a gate over the locked tracker's loop      About 330 tracker flops        0.2 mW    0.3 mW
   (R21)                                           behind the slot's gate
5  Gate control groups by their own events         Acquisition, framing, buffer   0.3 mW    0.3 mW
   where their data rarely changes                 and bridge groups, 0.9 mW
6  Size flops and buffers down after repair        Hold and repair buffers        0.1 mW    0.1 mW
7  Cluster each gated group under its gate         Leaf wire of the gated groups  0.2 mW    0.2 mW
\  All                                                                            5.6 mW    6.0 mW
== =============================================== ============================== ========= =========

The total reaches the 5.0 mW and 5.3 mW asked for with little to spare, and
measures 3 and 7 are the least certain.
No SRAM saving is counted.

Gates and isolation
~~~~~~~~~~~~~~~~~~~

Each new gate is a ``fid_clock_gate`` with ``scan_en`` on its test enable, and
its enable comes from registers.
A closed gate never withholds a change that a port or register could see: its
flops either hold inputs that have not changed since they last loaded, or load
only on an event that its enable covers.
The enabled shares are counted on the workload's RTL run at 1.25 ns (19,027
core edges).

.. list-table::
   :header-rows: 1
   :widths: 34 38 10 18

   * - Gate
     - Enable
     - Flops
     - Enabled
   * - ``u_header_decoder.u_rotate_clock_gate``
     - ``rotate_flush != 0``, a count reloaded to 10 by each take and by reset
     - 1,724
     - 6.6%
   * - ``u_header_decoder.u_feed_clock_gate``
     - ``pending | taking``
     - 280
     - 7.1%
   * - ``u_header_decoder.u_soft_clock_gate``
     - ``soft_valid``
     - 88
     - 4.2%
   * - ``u_correlator.u_partial_sums.u_clock_gate``
     - ``word_valid | !reset_n``
     - 3,550
     - 70.4%
   * - ``g_tracker[p].u_phase_tracker.u_loop_clock_gate``, inside the slot's gate
     - Scanning, the pilot window, the loop's valid flags, clear and reset
     - 381 each
     - 6.1% in the locked slot
   * - ``u_acquisition.u_clock_gate``
     - Reset, restart, scanning, or enabled without lock
     - 156
     - 3.4%

The rotation CORDICs' stages load from inputs that change only on a take, so
ten edges after a take every stage would load the value that it holds.
The feed (the de-rotator inputs and the lane offsets) is read only by a take,
which comes at least ten cycles after the candidate that sets ``pending``
(the decoder's assertion ``header_after_correction``).
The pair sums now keep the last valid word's values on idle cycles, where
release 1.3 summed the idle word; those results leave the correlator with
``result_valid`` low and no unit takes them.
The tracker's nested gate keeps phase and frequency on the slot's own gate
(R21): under lock the next pilot lies a whole number of spacings after the
last measured one, so a window opened one to four words past that position
covers the result, and while scanning the gate stays open for the whole
dwell; the assertion ``measure_in_window`` holds every measurement to an open
gate.
The acquisition's dwell patterns and candidates change only on a load or a
candidate, which need reset, restart, scanning or an enabled search.

The idle hypothesis slot adds no gate: each pair's registered sum index is
decoded into four select lines qualified by ``slot_active``, the signal that
opens the slot's gate, so while the slot is idle every term is constant and
the group adders keep still, and when it is active the selects are the same
as before.

Result
~~~~~~

Two trials, each laid out and signed off, reached both goals.

============================================ ========= ========= ==========================
Layout                                       800 MHz   850 MHz   Run
============================================ ========= ========= ==========================
Release 1.3's RTL with ECO 2 folded          49.81 mW  52.54 mW  ``fold-1.4``
Measures 1, 2, 4 and the acquisition's gate  46.02 mW  48.45 mW  ``power-trial-1``
The same and measure 3                       44.01 mW  46.35 mW  ``power-trial-2``
Trial 2's RTL from a clean checkout          44.01 mW  46.35 mW  ``release-1.4``
Goal                                         44.9 mW   47.4 mW
============================================ ========= ========= ==========================

The flop clock pins fell by 3.0 mW, the combinational cells by 2.1 mW and the
clock buffers by 1.0 mW at 800 MHz; the SRAMs' 26.4 mW did not move.
The rest of measure 5 (seven event gates on the register file, bridge,
framing and formatter, about 0.23 mW by the same estimate) and measures 6 and
7 were not taken, because the goals were met without them and each new enable
adds mutants that only power can show.

SRAM clock gates (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 must take the workload power a quarter below release 1.4's 44.0
mW at 800 MHz and 46.4 mW in the grade, to 33.0 and 34.7 mW, with the same
function, ports and abstract.
The fakeram's Liberty view charges its clock pin energy on every clock edge,
whether ``ce_in`` is high or not, and release 1.4 clocks each macro on 99.7%
of core edges while each is enabled on about 17.5% of them (one write and one
read a valid word, in two different banks).
A clock gate on each macro, enabled by its chip enable, takes its clock pin
energy to the enabled share.
The estimate below is each macro's clock pin internal power in release 1.4's
profile (``runs/power-profile/release-1.4-800.rst`` and ``-850.rst``) times
one minus the enabled share over the clocked share.

===== ========== ========== ================ ============== ================ ==============
Bank  Clocked    Enabled    Clock pin,       Saving,        Clock pin,       Saving,
      (1.4)      (1.4)      800 MHz          800 MHz        850 MHz          850 MHz
===== ========== ========== ================ ============== ================ ==============
0     99.71%     17.55%     2.151 mW         1.772 mW       2.286 mW         1.891 mW
1     99.71%     17.55%     2.151 mW         1.772 mW       2.286 mW         1.891 mW
2     99.71%     17.55%     2.151 mW         1.772 mW       2.286 mW         1.891 mW
3     99.71%     17.55%     2.151 mW         1.772 mW       2.286 mW         1.891 mW
4     99.71%     17.55%     2.151 mW         1.772 mW       2.286 mW         1.891 mW
5     99.71%     17.55%     2.151 mW         1.772 mW       2.286 mW         1.891 mW
6     99.71%     17.55%     2.151 mW         1.772 mW       2.286 mW         1.891 mW
7     99.71%     17.55%     2.151 mW         1.772 mW       2.286 mW         1.891 mW
All                                          14.18 mW                        15.13 mW
===== ========== ========== ================ ============== ================ ==============

The enabled shares at 850 MHz are 17.23% on the same clocked share.
Less the eight gates' own clock power, which replaces that of the eight
buffers that drove the macro pins in release 1.4, the estimate is about 29.9
mW at 800 MHz and 31.2 mW in the grade.
The specification's fixed figure for each SRAM (1.15 and 1.2125 mW), the
macros' leakage and every other cell stay.

Each gate is a ``fid_clock_gate`` sized up by the floorplan script (the macro
pin and its wire are about 25 fF), placed just outside its macro's halo in the
row under the clock pin, and fixed before placement.
After the tree is built each gate's clock input is hung on the net that feeds
the nearest leaf buffer of the core tree, where release 1.4 put a buffer of
its own, so that the macro pin is clocked at the level of the flops that
launch its inputs and take its read word (``make sram-timing``).
The IR drop check takes the same instance power, so each gated macro falls to
about 1.7 mW there, below the specification's 4 mW for an accessed SRAM; the
signed-off IR figure is an estimate, and ``make ir-bound`` bounds it with
every SRAM at the accessed figure (R25).
