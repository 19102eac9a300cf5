Read cut by the core reset
==========================

The bench run ``test=cut_read`` asserts ``rst_n`` at 0.25 ns steps through a
``HEADER_THRESHOLD`` read at rate A and checks what the read returns.
The interface allows the value read before the reset (3361) or after it (3360).

============================== ================================ ========
Cut after the bridge request   Read returned                    Verdict
============================== ================================ ========
1.00 to 2.75 ns                3360                             pass
3.00 ns                        0x5AC1F1D0 (the previous read)   fail
4.50 ns and later              3361                             pass
============================== ================================ ========

The reset fell in the core cycle after the bridge's bus access.
The bridge kept the access as served, so it was not repeated after the reset,
but the reset cleared the register file's read data and the bridge's capture
step, so the answer carried the data of the read before it.

The read data register of the register file and the bridge's capture step no
longer have a reset.
A read served just before a core reset then returns the value read before the
reset, as the interface states, and the run passes at every step.
All twelve bench runs passed after the change, in 9.2 s, and so did the reset
and rate-switch simulations.
