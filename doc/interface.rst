Sacile-FID interface
====================

This page gives what you see at the ports and registers of ``sacile_fid``.
The function behind them is in ``plan.rst``.

Ports
-----

=========================== ===== ====== ============ ===================================================
Port                        Dir   Width  Clock        Description
=========================== ===== ====== ============ ===================================================
``clk_a``                   in    1                   Rate clock A, 800 MHz
``clk_b``                   in    1                   Rate clock B, 625 MHz
``rst_n``                   in    1      async        Core reset, active low
``s_axis_tdata``            in    64     core         Four symbols, lane s in ``[16s+15:16s]``, I low byte
``s_axis_tvalid``           in    1      core         Word valid; there is no ready
``m_axis_tdata``            out   64     core         Four symbols, realigned when tagged
``m_axis_tvalid``           out   1      core         Word valid
``m_axis_tlast``            out   1      core         Last word of a tagged superframe
``m_axis_tuser``            out   8      core         ``[6:0]`` format, ``[7]`` lock flag
``reg_clk``                 in    1                   Register clock, 100 MHz
``reg_rst_n``               in    1      async        Register-domain reset, active low
``reg_req``                 in    1      reg_clk      Request
``reg_we``                  in    1      reg_clk      1 for a write
``reg_addr``                in    10     reg_clk      Word address
``reg_wdata``               in    32     reg_clk      Write data
``reg_ack``                 out   1      reg_clk      Acknowledge
``reg_rdata``               out   32     reg_clk      Read data, valid while ``reg_ack`` is high
``scan_clk``                in    1                   Scan clock, 100 MHz
``scan_mode``               in    1      static       1 selects ``scan_clk`` and bypasses the reset
                                                      synchronizers; 0 in use
``scan_en``                 in    1      scan_clk     1 shifts the chains
``scan_in``                 in    16     scan_clk     Chain inputs
``scan_out``                out   16     scan_clk     Chain outputs
=========================== ===== ====== ============ ===================================================

"core" is the core clock: ``clk_a`` in rate A and ``clk_b`` in rate B.
The equalizer and the FEC decoder are clocked from the same source as the
selected rate clock.

Stream ports
------------

A word is transferred in each core clock cycle with ``s_axis_tvalid`` high.
There is no backpressure: the block takes every valid word.
For each valid input word exactly one output word leaves with
``m_axis_tvalid`` high, 1,869 valid words later, once the first 1,869 words
after a core reset have been taken.
The cycles between two output words equal those between the two input words
that produced them.

Output words of a tagged superframe have its symbol 0 in lane 0 of the first
word, carry its format in ``m_axis_tuser[6:0]`` and the lock flag in
``m_axis_tuser[7]``, and set ``m_axis_tlast`` on the 1,792nd word.
Untagged words carry ``m_axis_tuser = 0`` and no ``m_axis_tlast``.
The rules for tags are in ``plan.rst`` (Framing and format agreement).

Rate change
~~~~~~~~~~~

A ``RATE`` write clears the tag queue and the formatter on one core clock edge,
the clearing edge.
This subsection gives releases 1.0 to 1.2; release 1.3 puts the clearing edge
on one stated edge (next subsection), and the word rules below hold for both.
In releases 1.0 to 1.2 it is meant to come in the new clock's first two
cycles, and does so on its
first edge in the simulations without cell delays and on the first or second in
the timed simulations.
The select reaches the core's synchronizer and the mux's synchronizers by
separate wires, and at FF the core's sees it up to 38 ps earlier.
A change from B to A that falls in that window, about 2.4% of them, clears one
edge early, on the old clock's last edge; this was seen once in the timed
simulation of release 1.1's layout at FF (``runs/switch-850.rst``), and the rules
below held then too.
The word that leaves on the clearing edge is the last one that the formatter
flagged before the change, so what the decoder sees depends on that word.
In release 1.0 a superframe that was leaving is cut without ``m_axis_tlast``.
From release 1.1 it ends with ``m_axis_tlast`` on the first word that leaves
at or after the clearing edge, and that word carries ``m_axis_tuser = 0``, so
the decoder sees a short packet that is not locked.

=============================================== ======================================== ========================================
Word leaving on the clearing edge               1.0                                      1.1 and 1.2
=============================================== ======================================== ========================================
Untagged (between superframes)                  Untagged, no ``tlast``                   As 1.0
A superframe's last word                        ``tlast``, its format and lock flag      As 1.0
A superframe's first word                       Its format and lock flag, no ``tlast``   ``tlast``, ``tuser = 0``: a one-word
                                                                                         packet
Any other word of a superframe                  Its format and lock flag, no ``tlast``   ``tlast``, ``tuser = 0``
None, the last word before it untagged or the   Nothing changes                          As 1.0
end of a superframe
None, the last word before it inside a          The next word leaves untagged,           The next word, however late, leaves
superframe                                      without ``tlast``                        with ``tlast`` and ``tuser = 0``
=============================================== ======================================== ========================================

In both releases every later word leaves untagged, without ``tlast`` and with
the lock flag low, until a superframe tagged after the change starts, which
takes a new acquisition (``plan.rst``, Acquisition time).
Data, latency and the count of output words do not change.

Rate change from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is release 1.2's design with ECO 2 made in metal on its layout,
and from release 1.4 the same logic is in the RTL.
From release 1.3 the core no longer reads the select.
It keeps its own rate register (``core_rate``, 1 for B), which reads the clock
mux's two enables and changes only on the new clock's first edge, and the rate
change follows that register.
The clearing edge is therefore the new clock's third rising edge at the core,
counting the first edge that the new clock gives the core as the first.
Every rate change clears on that edge, with and without cell delays, and none
clears on the old clock's edges, with one exception: a change whose new clock
reaches the core while the core reset is asserted, or whose first edge is one
of the first four core edges after ``rst_n`` rises, gives no clearing edge,
since the reset has already cleared the queue and the formatter.
A change whose first edge is the fifth or a later one clears on its third
edge as any other.

================================== ============================================ =============================================
Item                               Release 1.2                                  Release 1.3 (ECO 2)
================================== ============================================ =============================================
Rate change taken from             The select, through the core's synchronizer  ``core_rate``, from the mux enables
Clearing edge                      The new clock's first or second edge, or     The new clock's third edge
                                   the old clock's last at FF (see above)
Words on the new clock's edges     None, or one when it clears on the second    Up to two, with the old flags and tags
before the clearing edge
Scan restart                       On the clearing edge                         On the clearing edge
================================== ============================================ =============================================

Words that leave on the new clock's first and second edges were formatted
before the change and leave as they would have without it.
The word on the third edge is the word leaving on the clearing edge in the
table above, with the rules of 1.1 and 1.2.
Superframes tagged before the change leave untagged from the clearing edge on,
as before, and acquisition starts again on that edge.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``.

#. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable.
#. The block raises ``reg_ack`` when the access is done, with ``reg_rdata``
   valid for a read.
#. The host drops ``reg_req``.
#. The block drops ``reg_ack``.
   The host may raise ``reg_req`` again in the next cycle.

``reg_we``, ``reg_addr`` and ``reg_wdata`` must stay stable while ``reg_req``
is high.
The rate register answers in two ``reg_clk`` cycles.
Every other register lives in the core domain and is reached through a
handshake bridge, so its access takes seven register clocks at either rate
(eight when the request is raised in the first cycle after ``reg_rst_n`` is
released), longer when a core reset meets the access.
A write takes effect in its register before ``reg_ack`` rises.
``reg_rdata`` is 0 while ``reg_ack`` is low, and 0 during the acknowledge of a
write.
Two writes to ``RATE`` are at least four register clocks apart, which the
clock mux's interlock relies on.

Registers
---------

Addresses are word addresses.
Unlisted addresses read 0 and ignore writes, and are acknowledged.
Bits not listed read 0.

============= ==================== ====== ========== =================================================================
Address       Name                 Access Reset      Fields
============= ==================== ====== ========== =================================================================
0x000         ``ID``               RO     0x5AC1F1D0 Block identifier
0x001         ``CONTROL``          RW     0          ``[0]`` enable: the scan runs while 1.
                                                     ``[1]`` restart: writing 1 restarts the scan; reads 0
0x002         ``RATE``             RW     0 (POR)    ``[0]`` select: 0 for clock A, 1 for clock B (``reg_clk`` domain)
0x003         ``STATUS``           RO     0          ``[0]`` comb lock, ``[1]`` format committed,
                                                     ``[8:2]`` committed format, ``[12:9]`` locked pattern,
                                                     ``[14:13]`` locked offset, ``[18:16]`` dwell
0x004         ``PEAK_THRESHOLD``   RW     16384      ``[21:0]`` pilot magnitude threshold
0x005         ``HEADER_THRESHOLD`` RW     3360       ``[17:0]`` Hadamard bin threshold
0x006         ``LOOP_GAINS``       RW     0x0C01     ``[3:0]`` KP, ``[11:8]`` KI
0x007         ``SUPERFRAMES``      RO     0          ``[15:0]`` tags that framing writes, including one that the queue
                                                     drops within two cycles of a clear, wrapping
0x008         ``LOCK_LOSSES``      RO     0          ``[15:0]`` losses by four missed pilots in a row, wrapping; a
                                                     restart, ``CONTROL.enable`` 0 and a rate change are not
                                                     counted
0x009         ``PILOT``            RO     0          ``[15:0]`` CI and ``[31:16]`` CQ of the locked slot's correlation at
                                                     the last candidate pilot, sign-extended
0x00A         ``HEADER``           RO     0          ``[17:0]`` magnitude of the best Hadamard bin, ``[24:18]`` format
                                                     and ``[25]`` pass of the last decoded header
0x00B         ``CARRIER_PHASE``    RO     0          ``[23:0]`` phase φ of the locked slot's loop (a turn is 2^24)
0x00C         ``CARRIER_FREQ``     RO     0          ``[19:0]`` frequency f of the locked slot's loop in 2^-24 turn
                                                     per symbol, sign-extended
0x040 - 0x05F ``PATTERN``          RW     0          Pattern h, symbols 0-15 at ``0x040 + 2h``, 16-31 at ``0x041 + 2h``
============= ==================== ====== ========== =================================================================

Without comb lock, ``STATUS[14:9]``, ``CARRIER_PHASE`` and ``CARRIER_FREQ``
follow the slot of the last lock (slot 0, pattern 0 and offset 0 after a core
reset), whose loop may be scanning.
Under lock ``STATUS[18:16]`` is the dwell that detected.
No pattern may equal another, or another turned by 90, 180 or 270 degrees.

The core registers and the pattern file are reset by ``rst_n``.
``RATE`` is reset only by the power-on reset, both resets low together.

Where requests meet
~~~~~~~~~~~~~~~~~~~

============================================= ======================================================================
Case                                          Outcome
============================================= ======================================================================
Pattern write while a slot correlates it      The slot keeps its copy; the new pattern is used from the next dwell
                                              load or restart. Under comb lock the locked slot keeps its copy
                                              until the lock is lost.
``STATUS`` read as it changes                 The read returns the value in the core cycle of the access, either
                                              the old or the new value of each field, taken together in one cycle
``CONTROL.restart`` and a detection together  The restart wins: the scan starts again at dwell 0
``CONTROL`` write of enable 0 under lock      Comb lock, framing and committed format are cleared; the tag queue
                                              is kept; every slot's loop keeps its values until enable is set
                                              again, and a restart request meanwhile does nothing
``RATE`` write                                The core clock switches after the synchronizers; the scan
                                              restarts, and the tag queue, framing and committed format are
                                              cleared within two core cycles of the switch (Rate change), in
                                              release 1.3 on the new clock's third edge
``SUPERFRAMES`` read as it counts             Old or new value, whole
``CARRIER_PHASE`` read as it advances         The phase in the core cycle of the access; it advances by 4f on
                                              the edge after every valid word
============================================= ======================================================================

Resets
------

=========================== ================================================== ==================================================
Event                       During                                             First cycle after
=========================== ================================================== ==================================================
``rst_n`` alone             ``m_axis_tvalid`` low at once (asynchronous        The core leaves reset on the second core edge
                            clear); no valid words are taken; a core register  after ``rst_n`` rises. Valid words on those two
                            access gets no ``reg_ack``                         edges are not taken, and the word on the third
                                                                               is word 0. A register access that was waiting
                                                                               completes
``reg_rst_n`` alone         ``reg_ack`` low; requests are not taken; the core  A request raised in the first cycle after release
                            keeps streaming, locked                            is served
Both together               As both above; the core clock stops                As both above; the rate is A
=========================== ================================================== ==================================================

The superframe buffer's SRAMs have no reset, and the core reset is
synchronous.
On the first core edge with ``rst_n`` low, the last valid word taken before the
reset is still written to its SRAM, and the read of that cycle is made.
From the second reset edge no SRAM is accessed or clocked.
No port shows either, because after a core reset ``m_axis_tvalid`` stays low
until 1,869 new valid words have been written.

A request whose handshake is cut by ``reg_rst_n`` is lost: the host must wait
for the reset's end and raise ``reg_req`` again.
The bridge takes a new request only once the core has seen the previous one
end, so an access still running in the core never answers the next request.
An access that the core had taken before ``rst_n`` was asserted is acknowledged
after the reset and is not repeated: a cut write is cleared by the reset, and a
cut read returns the value read before it.
An access still waiting for the core completes after the reset.

While both resets are asserted the core clock is stopped, so
``m_axis_tvalid`` is 0 and ``m_axis_tlast``, ``m_axis_tuser`` and
``m_axis_tdata`` keep the values they had when the resets were asserted.
At power-up those values are unknown until the first core clock edge after
release.
The two resets must not change in opposite directions within 1 ns of each
other, because the power-on reset is asserted while both are, and the crossing
would pulse it.

Scan
----

In test, ``scan_mode`` is 1, and ``scan_en`` is 1 to shift and 0 to capture.
There are 16 chains, each from ``scan_in[c]`` to ``scan_out[c]``, shifted by
``scan_clk``.
ASAP7's scan flop has only an inverted output, so a chain may invert.
The chain lengths and inversions are listed in ``build/sacile_fid/scan_chains.txt``
by the flow.
In use, ``scan_mode`` and ``scan_en`` are 0 and ``scan_out`` is don't-care.
