First sign-off of the grade (signoff-850-first)
===============================================

The layout of ``grade-a1`` (release 1.1's RTL with ECO 1 folded, synthesis
at 1176 ps, setup repair at placement, the shorter clock path), rebuilt in
``build/sacile_fid`` at commit ``be0cd40``, ran the whole sign-off of
``sacile_fid_850`` (``signoff run signoff/sacile_fid_850.toml``, 26 minutes).
It ended in SIGNOFF FAIL with 25 checks passed and four failed: electrical,
power, ir and record.
The run of ``sacile_fid`` that was to follow was stopped, since it judged the
same layout and would have failed electrical alike.

What passed
-----------

============================== ==================================================
Figure                         Value
============================== ==================================================
Setup, rate A at SS            +44.8 ps (a hypothesis accumulator)
Setup, rate B and scan shift   +436 ps at SS
Hold at SS, every mode         +17.6 ps
Hold at FF, every mode         +4.9 ps (an SRAM write data pin)
Mutants                        28 of 30 and 17 of 20 caught
DRC deck                       258 rules, no marker
Synthesized cells              72,767
============================== ==================================================

The flow's own report on the same extracted wires had given +35.3 ps of setup
and +5.9 ps of hold at FF.

What failed, and the fixes
--------------------------

``electrical`` found 13 pins on ``scan_en`` over the slew limit in every mode
at SS:

.. code-block:: text

   fail slew/rate_a/SS: 13 pins over; worst
   g_tracker[1].u_phase_tracker.distance[0][3]$_DFFE_PP_/SE 0.3508 ns (at most 0.32)

One BUFx2 of the ``scan_en`` tree drove 41 fF over 150 um.
The placement's new setup repair had resized it, and the flow's timer gives a
net under case analysis no slew, so neither the flow's later limit repairs nor
its reports saw it.
The last limit repair on the global routes now frees ``scan_en`` in rate A
(``flow/groute.tcl``), and placement repairs the limits once more after its
setup repair.
On the same trial rebuilt with both (``grade-a1``, second pass), a timer run
with the case analysis left out found no slew violation, and the flow's final
report gave +51.5 ps of setup and +12.0 ps of hold at FF.

``power`` refused the workload, which runs rate A at the bench's 1.25 ns while
the grade signs off 1.176 ns, and ``ir`` needs its power:

.. code-block:: text

   fail period/clk_a: the workload test=workload_a,cases=rate_a_workload runs clk_a
   at 1.25 ns, and the mode rate_a signs it off at 1.176 ns

``signoff/sacile_fid_850.toml`` now runs that workload with
``+period_ns=1.176``.

``record`` has no row of ``sacile_fid_850`` in ``runs/signoff.csv`` until a
recording run writes one.

The layout rebuilt with both fixes at commit ``d919aa8`` then ran
``signoff run signoff/sacile_fid_850.toml --only power,ir,electrical,slack``
(run ``signoff-850-fixes``): all four passed, with 52.2 mW on the workload at
1.176 ns, setup +55.0 ps and hold +11.1 ps.
