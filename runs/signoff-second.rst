Second full sign-off run
========================

The first run's misses were mended in the RTL and the flow, the layout was
rebuilt from synthesis to GDS (9 minutes at 8 threads), and ``make signoff``
ran the project's checks and the whole ``signoff run`` on it (37 minutes).
The netlist came from the present RTL, apart from the change that this run
led to (below).

The run ended in SIGNOFF FAIL: 23 checks passed, 4 failed and 2 were open.
Three of the four failures (``crossings``, ``electrical``, ``gatesim``) were
only pending rows whose misses had gone:

.. code-block:: text

   FAIL  crossings    10 of 12 items passed, 835 s
           fail pending/synchroniser/u_reg_bridge.request: nothing fails under the pending row ...: remove the row
           fail pending/reset/rst_n: nothing fails under the pending row ...: remove the row
   FAIL  electrical   19 of 21 items passed, 955 s
           fail pending/slew/*: nothing fails under the pending row ...: remove the row
           fail pending/port_buffers: nothing fails under the pending row ...: remove the row
   FAIL  gatesim      24 of 25 items passed, 1006 s
           fail pending/*: nothing fails under the pending row sacile_fid:gatesim: remove the row

What mended the first run's misses:

* The reset bypass of ``fid_reset_sync`` is an inverter and an AO22 from the
  kit, as in the clock select, so ``rst_n`` has no arc to the released reset
  while ``scan_mode`` is 0.
* The scan stitch trades a synchronizer's first stage away from any chain
  outlet (the chain's end, or the flop ahead of a lockup latch). In this
  layout it moved ``u_reg_bridge.u_request_sync.first_stage`` in chain 13.
* Placement puts a BUFx4 ahead of each input that meets logic, and global
  routing does so again after repair (scan_clk, rst_n, reg_req, s_axis_tvalid,
  scan_mode, scan_en and the sixteen scan inputs among them).
* The limits are repaired again, with a 10% margin, after hold repair.

New misses
----------

``rtl``, register comparison:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1998 s
           fail registers: 65 of 14697 registers' next states differ from the RTL:
           u_header_decoder.u_hadamard.negative[0][0], ... and 60 more
           note: 43 registers of the RTL have no partner: u_header_decoder.u_hadamard.negative[4][30], ...

The 65 are the 63 sign registers of the Hadamard search tree and the two
registers behind them (``best_negative``, ``format[6]``); the same registers
failed in the first run, so the first record's reading (an old netlist) was
wrong for this item.
In the netlist, the D input of ``negative[0][0]`` is ``search_second ?
accumulator[32][17] : accumulator[0][17]``, which is what the RTL says, and the
bench on the netlist (``gatesim``) passed.
The array was declared ``logic negative [LEVELS+1][BATCH]``, one bit wide, and
synthesis and the comparison named its bits differently.
Declared as a packed word per level, ``logic [BATCH-1:0] negative [LEVELS+1]``,
the logic is the same and ``signoff run --only rtl -D layout=placed`` on the
resynthesized placed netlist passed every item but the stale pending row.

``drc``, five markers of one rule, in 84 of the die's 420 windows:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1565 s
           fail rule/V0.M1.AUX.3: 5 of 'V0 must exactly be the same width as M1 along the direction
           perpendicular to the M1 length' at (44.79, 139.19) in sacile_fid, (69.92, 94.09) ... and 2 more

Each marker lies 0.126 um above the origin of a standard cell (XOR2x2, OR2x2,
AOI21x1, MAJx2), on one of the cell's own V0 cuts, where a router wire on M1
joined the cell's M1 pin and widened it.
Detailed routing now starts at M2 and reaches the M1 pins by V1.

Figures
-------

======================== ======= ======= ======= ======= ======= =======
Mode                     Setup   Setup   Setup   Hold    Hold    Hold
                         SS      TT      FF      SS      TT      FF
======================== ======= ======= ======= ======= ======= =======
rate_a (ps)              +38.9   +320    +397    +35.5   +19.7   +10.1
rate_b (ps)              +351    +485    +561    +35.5   +19.7   +10.1
scan_shift (ps)          +220    +518    +685    +35.5   +23.7   +11.4
======================== ======= ======= ======= ======= ======= =======

============================================ ===============================
Figure                                       Value
============================================ ===============================
Die                                          39,588 um2
Placed cells                                 80,641 (71,180 without buffers and ties)
Utilization of the free area                 53.8% at the start, 56.9% final
Core insertion delay and skew, pin to flop   299.0 ps and 30.9 ps at SS, 193.9 ps and 24.0 ps at FF
(``scripts/check_clock_tree.py``)
Static IR drop                               0.68% VDD, 0.64% VSS (estimate)
SLVT share (``scripts/check_slvt_share.py``) 3.4%
Power, workload                              49.4 mW
LVS, routing                                 pass
Mutation check                               pass
============================================ ===============================

Scan shift through all 16 chains, scan capture timing, the rate-switch
simulation (14 checks) and the four-state reset simulation (45 checks) passed
on the final netlist.
