Header decision bound and CORDIC idle hold
==========================================

Release 1.2 left two checks open (``doc/design_review.rst``, R12 and C2).
Nothing held ``header_done`` to the 62 words that the plan gives it
(``doc/plan.rst``, Header decoder), and nothing checked that the vectoring
CORDIC's stages hold still between measurements.
The RTL is unchanged.

Header decision bound
---------------------

``tb/bound/header_decision_check.sv`` is bound into ``fid_header_decoder``.
A header is open from the cycle in which its last word leaves the 16-word line
until ``header_done``.
In every cycle of an open header, the newest valid word must lie at most 62
words after the superframe start word (``header_start_index``), so a decision
that never comes fails at word 63.
A ``header_done`` with no open header fails as well.
A header whose window closes before it has left the line is dropped by the
decoder, and it is not opened.
The check prints each new latest decision as ``[header]`` lines.

Sign-off's design check refuses a bench that binds into the design, so the
check is not in ``design.json``.
It was listed there once, in the first sign-off run below, which failed with::

   FAIL  design       13 of 14 items passed, 6 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/header_decision_check.sv:74 bind fid_header_decoder

``tb/run_bench.sh`` now adds every file in ``tb/bound`` to the bench files of
``design.json``, and ``make ci`` runs ``tb/run_bench.sh``.
The check also runs in four states in the simulator (all twelve runs passed,
each started by hand with the same file list).

========================================== ======================
Runs                                       Latest ``header_done``
========================================== ======================
``throughput_b``, ``rate_switch``,         62 words
``resets_a``, ``resets_b``, both
``sequence`` runs, both ``exact`` runs
``workload_a``, ``lock``, ``both_resets``  61 words
``cut_read``                               no header decoded
========================================== ======================

The fault ``tb/faults/header_done_late.patch`` puts one more flop behind the
Hadamard search's ``done``.
The result that ``done`` qualifies is held, so only the timing moves.

::

   $ BENCH_FAULT=tb/faults/header_done_late.patch tb/run_bench.sh
   [bench] FAIL  test=resets_a,cases=phase_beyond_100   0.05 s  BENCH FAIL header_done not within 62 words of the superframe start word 750: word 813 is 63 words on
   ...
   [bench] all runs 1.91 s, 8 failed

The eight runs whose latest decision was 62 words fail, and the three at 61
words pass.
With the check left out, all twelve runs pass on this fault, because the
framing's deadline is 64 words.
A fault that never raises ``header_done`` (not kept in ``tb/faults``) failed
``workload_a`` and ``lock`` with the same message at word 63.

CORDIC idle hold
----------------

``tests/unit/fid_cordic_vector_idle_tb.sv`` sends the model's 20,391 vectors
in bursts of one to four, with idle gaps of 1, 2, 3, 4, 5, 6, 7, 11 and 24
cycles in turn and random inputs in every idle cycle.
Every tenth burst flushes the pipeline, with its last vector or in one of the
three cycles after it.
The stage that takes the last vector at the flush keeps it, so the stage after
it then sees a different next value at every idle edge.
At every edge where no valid measurement enters a stage, its registers must
not change, and every angle that leaves must equal the model's.
The bench also counts, per stage, the idle edges at which the stage's next
value differed from its register, and fails if a stage has none.
``tests/unit/run.sh`` runs it in Verilator and in four states in the
simulator, and ``--fault PATCH`` builds every unit bench from a patched copy
of ``rtl/``.

================================== ============ ===================== =========
Stage                              Idle edges   With a different next Changes
                                                value
================================== ============ ===================== =========
0                                  56,670       56,670                0
1                                  56,873       1,639                 0
2                                  57,277       3,146                 0
3                                  57,797       4,312                 0
4                                  58,286       4,623                 0
================================== ============ ===================== =========

Of 20,391 vectors, 1,949 were dropped by the 809 flushes and the other 18,442
angles were bit-exact.

============================== ========================= ============================================
Patch in ``tests/unit/faults`` Change                    Result of ``tests/unit/run.sh --fault``
============================== ========================= ============================================
``first_stage_load_idle``      Stage 0 loads every cycle ``FAIL fid_cordic_vector_idle_hold: 56669
                                                         stage changes at idle edges``, both
                                                         simulators
``later_stages_load_idle``     Stages 1 to 4 load every  ``FAIL fid_cordic_vector_idle_hold: 3544
                               cycle                     stage changes at idle edges``, both
                                                         simulators
============================== ========================= ============================================

Under both faults every angle stays bit-exact, and the earlier vectoring
CORDIC bench passes, so the hold check alone catches them.
``tests/unit/run.sh`` passes 31 tests, 27 before.

Sign-off
--------

``signoff run signoff/sacile_fid.toml --only design,bench,coverage,mutants
-j 4`` ran three times: on the release's bench (``so_before``), with the
bound check listed in ``design.json`` (``so_tests``, first run), and on the
final bench (``so_tests``).

======================== ================ ================== ================
Figure                   ``so_before``    ``so_tests``,      ``so_tests``
                                          bound check listed
======================== ================ ================== ================
Design check             14 of 14         13 of 14           14 of 14
Bench runs               12 of 12         12 of 12           12 of 12
Lines covered            1,001 of 1,005   1,001 of 1,005     1,001 of 1,005
Branches covered         333 of 335       333 of 335         333 of 335
All modules (26 needed)  28 of 30         28 of 30           28 of 30
Control (14 needed)      16 of 20         16 of 20           16 of 20
======================== ================ ================== ================

The bound module did not change coverage or the mutants.
Coverage counted the same points with it, so its lines are not among them.
The mutation check simulates a flattened copy of the design with no
``fid_header_decoder`` in it, so a check bound into that module has no
instance there and cannot catch a mutant.
The survivors are the six of release 1.2 (``mutants.rst``).

Not covered
-----------

* The header check runs on the RTL only. The netlists have no header decoder
  module to bind to, and sign-off's bench and mutation check leave it out.
* The CORDIC unit test runs the CORDIC on a free clock. In the block, the
  phase tracker gates its clock while the slot is idle, which the test does
  not model.
