Register bridge across a core reset
===================================

Two faults let a core register access misbehave when ``rst_n`` cut it, and
``scan_en`` was timed in no mode.
All three went into one change of the RTL and constraints (commits
``524a916`` and ``1729a99``) and a new layout (run ``release-1.6``).

Acknowledge during the reset
----------------------------

The bridge raised ``host_ack`` on ``request && answer_seen``.
An answer that the core had set before ``rst_n`` fell still reached
``reg_clk`` through the answer synchronizer two register clocks later, and
nothing on the register side saw that the core was in reset, so ``reg_ack``
rose while ``rst_n`` was low.
The bench's cut-access sweep (``run_reset_cut_access``: 280 cuts of writes
and reads of ``PEAK_THRESHOLD`` and ``HEADER_THRESHOLD``, 1 to 8.7 register
clocks after the request, then in 0.25 ns steps, at rate A and B) shows it on
the RTL of ``d618fab``, run alone as ``+test=reset_cut_access``::

  [bench] FAIL  test=reset_cut_access,watchdog_us=400   0.11 s  BENCH FAIL reg_ack 1 while rst_n is low, address 004 (on a change) (at 11517.900 ns)

The bench may hold 12 runs, so the sweep runs inside the ``cut_read`` run,
after the earlier cut reads, and a check on every run fails on any
``reg_ack`` while ``rst_n`` is low.
With ``tb/faults/ack_in_core_reset.patch`` the ``cut_read`` run fails in its
earlier cut reads already::

  [bench] FAIL  test=cut_read,watchdog_us=500   0.33 s  BENCH FAIL reg_ack 1 while rst_n is low, address 005 (on a change) (at 26737.900 ns)

The register port now sees ``rst_n`` through a reset synchronizer of its own
on ``reg_clk`` (``u_reg_core_reset_sync``), asserted at once and released on
the second register edge.
A core register's ``reg_ack`` waits until it has released.
The reset can fall at any time against ``reg_clk``, so only the ``reg_ack``
flop reads it, and ``reg_rdata`` is ``reg_ack`` gating the held read data, so
no second flop can take the other side of the edge.
The bridge itself may still answer during the reset, with the data read before
it, and the port holds that answer until the reset ends.

Served flag split from the access
---------------------------------

``core_reset_n`` falls at any time against ``core_clk``, and ``served`` and
``bus_access`` both took it as their data input on the edge where a request
first reached the core, so the reset tree could give them different sides.
``served`` without the access acknowledged a read with the previous access's
word, or a write never made, and the access without ``served`` was made in the
reset and made again after it.
``served`` is now set from ``bus_access`` alone, one edge after it, and only
``bus_access`` reads the core reset.
The access timing at the ports is unchanged: the answer still rises on the
third core edge after the request is seen.

The unit bench ``tests/unit/fid_reg_bridge_tb.sv`` runs three copies of the
bridge, one with the reset before an edge and one after it, and forces every
subset of the core flops that differ onto the late side, over 31 edges around
the access, at four phases of the core clock against ``reg_clk``, for a write
and a read.

============================================ ================================== ==================
Bench                                        Before (``d618fab``'s bridge, as    After
                                             ``served_reset_split.patch``)
============================================ ================================== ==================
Write, 2 and 4 states                        8 of 224 runs fail: repeated       216 of 216 pass
                                             write 4, write never made 4
Read, 2 and 4 states                         8 of 224 runs fail: repeated       216 of 216 pass
                                             read 4, stale read 4
Bench ``cut_read`` with the sweep            fails at the first cut that meets  passes, 2.0 s
                                             an answer in flight
============================================ ================================== ==================

On the mended RTL every unit bench passed (46 of 46), the bench passed all
its runs, the four-state reset simulation 45 of 45, and the register proofs
kept their results (mutants 17 and 109 proved equivalent in 170 and 174 s,
and the check's own bad input, mutant 91, gave a counterexample).

Lockstep with release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison now allows the changed acknowledge and nothing else: while a
core register access whose request saw ``rst_n`` low is outstanding, the
design's ``reg_ack`` may be 0 where release 1.3's is 1, with ``reg_rdata``
0, until the design acknowledges.
All 33 runs passed, and 237,987 comparisons were allowed, all in the four
runs that cut an access (the bench's ``cut_read`` and the cut-read bench, each
at both periods).
``tests/lockstep/faults/ack_held_after_reset.patch``, which acknowledges the
first access after any core reset one clock late, fails 19 of 33 runs, and
the eight earlier faults still failed (on the bench's 13-run list before the
sweep joined ``cut_read``).

scan_en in scan shift
---------------------

``constraints/scan_shift.sdc`` held ``scan_en`` at 1 by case analysis and left
it out of the input delays, so its tree to the scan flops' SE pins and the
clock gates' test enables was timed in no mode.
It now takes no case analysis there and carries the 4 ns budget against
``scan_clk``.
The functional data pins and clock gate enables were already timed in that
mode, because the kit's scan flops and clock gates have unconditional checks
beside those conditioned on SE, so the change adds exactly the 14,803 SE
pins (30,062 to 44,865 timed endpoints).
Measured with sign-off's slack check on the first layout of the mended RTL,
whose repair had not yet seen these paths:

========================================= ========== ======== ========== ========
Endpoints                                 SS setup   SS hold  FF setup   FF hold
========================================= ========== ======== ========== ========
Scan flop SE (14,745 pins)                +3935.3    +93.5    +4817.7    +32.3
Clock gate test enables (58)              +4010.9    +359.3   +4844.9    +177.4
SRAM clock gate test enables (8 of them)  +4118.4    +456.2   +4898.9    +237.9
========================================= ========== ======== ========== ========

The tree is a chain of up to 19 inverters, 1.68 ns at SS, which the 10 ns
scan clock leaves ample.
The figures of the signed-off layout are in ``release-1.6.rst``.

Weaknesses
----------

* The bench cannot tell an access repeated after the reset from one that waited
  for it, since both end with the same register value; the unit bench covers
  repetition, the bench does not.
* The bench leaves out cuts within 1 ns of a rising ``reg_clk`` edge, where a
  netlist may take the reset on either side; the specification gives no margin.
* The unit bench splits only the bridge's flops; the register file model takes
  the reset at once.
  It simulates fixed phases, not metastability.
* The lockstep allowance accepts any delay of a cut access's acknowledge;
  only the benches' timeouts bound it.
