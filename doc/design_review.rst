Sacile-FID design review
========================

The plan was reviewed against the requirements before design work, and again
later from the requirements and plan alone.
Each finding below was worked through as a concrete failing case, and the plan
was changed as the "Fix" column says.
The last column names the test or run that covers the finding, and says plainly
where that test or run does not exist yet.

Bench runs are the entries of ``tb/runs.txt`` (sign-off's ``bench`` check).
Unit tests are under ``tests/unit`` and model tests under ``tests/model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A superframe that starts in lane 2 ends in a word that also holds two
       symbols of the next one, so ``tlast`` closes the packet early and two
       symbols carry the wrong format.
     - High
     - The formatter keeps the previous read word and realigns by the start
       lane, so each tagged superframe leaves as exactly 1,792 words with
       symbol 0 in lane 0. The delay grows by one word to 1,869.
     - Bench run ``test=sequence +cases=lane1_start,lane2_start,lane3_start``
       and ``test=workload_a`` (lane 0): data, tag and ``tlast`` of every word.
   * - R2
     - Locked at rate B, ``reg_rst_n`` alone resets the rate select and the mux
       enables, so the core clock stops or restarts at 800 MHz while the
       input still arrives at 625 MHz.
     - High
     - The rate select and the mux enables are reset only by the power-on
       reset (both resets low together). Each enable change goes through the
       interlock.
     - Bench runs ``test=resets_a`` and ``test=resets_b`` (each reset alone in
       mid-traffic, with an access in the first cycle after it ends), and the
       rate-switch simulation ``tests/switch``.
   * - R3
     - A single row of eight SRAMs with their channels and the south pins needs
       204 to 220 um against a 200 um box, and 10 to 14 um channels hold rows
       too short for taps.
     - High
     - Two rows of four at the east end of the lower leg, pairs facing 15 um
       channels, on a near-square die sized from the first synthesis.
     - The floorplan check ``scripts/check_floorplan.py`` on the placed
       design, and the early sign-off run's tap rule.
   * - R4
     - The micro-rotations converge only within about ±99.9 degrees, so a
       pilot at 170 degrees reads about 100 degrees and the header is
       de-rotated 70 degrees off.
     - High
     - Both CORDICs start with the ±90 degree step of the CORDIC algorithm
       thesis, section 1.2.4 (Convergence).
     - Unit tests ``tests/unit`` (both CORDICs over the whole circle against
       the model, bit-exact), model tests ``tests/model/test_cordic.py``, bench
       run ``test=resets_a +cases=phase_beyond_100`` (carrier at 170 degrees).
   * - R5
     - A format change fires the commit rule and a loss rule together, so the
       lock drops for about three superframes although no pilot was missed.
     - High
     - Comb lock and format are kept apart. Lock is lost only on four missed
       pilots in a row. A lone disagreeing header changes nothing.
     - Bench runs ``test=resets_b +cases=format_change`` and
       ``test=throughput_b +cases=corrupted_header``. Model tests
       ``tests/model/test_framing.py``.
   * - R6
     - Registering all 16 combinations of 34 symbol pairs takes 10,880 flops,
       which breaks the cell and area estimates.
     - Medium
     - Four distinct sums per pair are registered (2,992 flops), and each
       hypothesis applies the 90-degree turn. P is set from the first
       synthesis.
     - First synthesis and the count for each P in ``runs/runs.rst``.
   * - R7
     - Four cells ahead of the tree and a trunk to the far corner give about
       420 ps of insertion delay in RVT, against 350 ps.
     - Medium
     - LVT or SLVT clock cells, the trunk on M5 to M7 under a non-default
       rule, a near-square die.
     - ``scripts/check_clock_tree.py`` on the routed layout: 292.7 ps
       insertion and 31.8 ps skew at SS, pin to flop, in rate_a, and 292.0 ps
       and 31.8 ps in rate_b (run ``signoff-third``).
   * - R8
     - In scan shift, a chain stitched from a register-domain flop into the
       core tree misses hold by about 200 ps.
     - Medium
     - Chains stay within one tree where they can, with a lockup latch at each
       hop between the trees.
     - The scan stitch step (lockup latches inserted and listed in
       ``scan_chains.txt``), scan_shift hold in the full sign-off run
       ``signoff-third`` (+9.0 ps at FF) and ``scripts/scan_shift.sh`` through all 16 chains on
       the final netlist.
   * - R9
     - With P = 3, 5 or 6 the last dwell asks for patterns 16 to 19.
     - Low
     - A slot whose pattern index passes 15 stays idle, clock-gated, with its
       detect held low.
     - Unit test ``tests/unit/fid_acquisition_tb.sv`` at P = 3, 5 and 6, and
       the four-state reset simulation ``tests/reset``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Under comb lock a faded header gives no start, so the superframe gets no
       ``tlast`` and no tag. The reverse also happens: 64 equal payload symbols
       after a pilot block form a valid codeword, and a start 768 words late
       agrees with itself a superframe later and is committed.
     - High
     - Once committed, framing expects a header every 1,792 words, ignores
       candidates elsewhere and keeps the format through a missed header.
       Three misses in a row return it to search. Hadamard row 0 (formats
       0x00 and 0x40) is reserved, so equal payload symbols never pass.
     - Bench runs ``test=throughput_b +cases=corrupted_header`` (header 5
       faded) and ``test=both_resets +cases=payload_runs`` (equal payload after
       every pilot block). Model tests ``tests/model/test_framing.py``.
   * - S2
     - After a rate change the tag queue still holds the old superframes, so
       old words leave with the lock flag and the relock time reads as one
       word.
     - High
     - A rate change clears the tag queue, framing and the committed format at
       once. After a loss of comb lock the superframes already tagged leave
       tagged and the rest leave unlocked.
     - Bench run ``test=rate_switch``, rate-switch simulation ``tests/switch``
       and bench run ``test=lock +cases=lock_loss``.
   * - S3
     - In scan capture the register-domain flops launch about 200 ps before the
       core flops capture, so the bridge's request, address and data paths
       race into core flops. No mode times that path.
     - Medium
     - A capture timing run (scan_mode 1, scan_en 0, scan_clk on both trees)
       at both corners, with hold delay on the register-to-core paths that
       fail.
     - ``flow/scan_capture.tcl`` with ``constraints/scan_capture.sdc`` on the
       first routed layout: no register-to-core hold miss, the closest at
       +73 ps at FF and +207 ps at SS.
   * - S4
     - Both resets together stop the core clock, so a core flop with only a
       synchronous reset holds ``m_axis_tvalid`` high through the reset.
     - High
     - ``m_axis_tvalid`` comes from a flop with an asynchronous clear by the
       core reset synchronizer, left off the scan chains.
     - Bench run ``test=both_resets``, and the four-state reset simulation
       ``tests/reset``.

Release review
--------------

A third reading, of what had landed before release, found the points below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``tests/switch`` wrote ``RATE`` only with the stream paused, so a fault
       that damaged the stream or the tag queue while the core clock changed
       hands under traffic passed it.
     - High
     - The stream runs on every core clock edge through each write and
       hand-over, four switches each way at random phases, with every output
       word's data, tags and latency checked, and every mux edge and
       ``m_axis`` change tied to a clock edge. The run showed that the word
       leaving on the new clock's first edge can still carry the lock flag,
       which the interface allows and the plan now states.
     - ``tests/switch`` on the RTL and both netlists (``switch-traffic``,
       ``release-1.0``), and its faults ``late_cut`` and
       ``clear_drops_word``, which the paused run passed.
   * - T2
     - Every relock segment used pattern 0 or 1, found in the first dwell, so
       a restart at a wrong dwell or a lost dwell still relocked far inside the
       bound.
     - High
     - Segments with patterns 14 and 15 (last dwell at P = 2) after reset and
       after a switch each way, with the worst start pilot place derived in
       ``plan.rst`` (7,805 words) and confirmed on the model.
     - ``tests/switch`` (7,750 words, 4.32 superframes, against 16,128),
       ``model/acquisition_sweep.py``, fault ``last_dwell_lost``.
   * - T3
     - The 560 ps pulse-width target had only the zero-delay simulation's
       625 ps as a figure, and ``scan_shift`` carried no bound although both
       rate clocks reach the join in test.
     - Medium
     - ``scan_shift`` carries the bound at both mux outputs. The timer checks
       it only at register clock pins, so ``flow/pulse_width.tcl`` measures
       both pins from their clock arrivals in every mode at SS and FF.
     - ``make pulse-width`` in ``release-1.0``.
   * - T4
     - The plan did not derive P, the planned size, the acquisition bound or
       the outline.
     - Medium
     - ``plan.rst`` derives each (Main sizes, Floorplan, Acquisition time).
     - Reading of ``plan.rst``.
   * - T5
     - The outline was not held by the limits.
     - Medium
     - The limits hold the die's bounding box to at most 40,000 um2.
     - Sign-off's ``goals`` check in ``release-1.0``.
   * - T6
     - Seven surviving mutants were read as equivalent without a proof.
     - Medium
     - Each is proved equivalent in its unit, two of them under assumptions on
       the units ahead (``runs/mutants.rst``).
     - ``tests/proofs/run.sh``, with two caught mutants as negative runs.

ECO 1 review
------------

The review of release 1.0 found these before ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Finding
     - Weight
     - Change
     - Covered by
   * - E1
     - A superframe that a rate change cuts leaves without ``tlast``, so the
       FEC decoder joins its first part to the words that follow, and the
       word on the clearing edge can still carry its lock flag.
     - High
     - ECO 1 ends it with ``tlast`` and ``tuser = 0`` on the first word that
       leaves at or after the clearing edge, as a patch and a script on the
       released database, signed off with its own configuration.
     - The bench's sixteen aimed rate changes and the switch simulation's cut
       check, both failing on 1.0 (``eco1-bench``); sign-off of
       ``sacile_fid_eco1`` with its ``frozen`` goals (``eco1``,
       ``release-1.1``).
   * - E2
     - The netlist switch simulations ran without cell delays, so the
       shortest pulse on the netlists was the RTL's 625 ps.
     - Medium
     - The routed netlist runs the switch simulation with SDF delays from the
       final database and its parasitics, at SS and at FF.
     - ``make switch-timed`` on 1.0 (``switch-timed``) and on the ECO's
       hand-off netlist (``eco1``): 618.0 ps at SS, 623.4 ps at FF. It also
       showed the clearing edge one cycle late at SS, which the ECO's switch
       check now allows.
   * - E3
     - No top-level run had read the hand-off views.
     - Medium
     - ``flow/handoff_check.tcl`` reads the abstract and each mode's model at
       a stand-in top, checks every pin's edge and compares setup, hold and
       clock-to-output at each port with the routed block.
     - ``make handoff-check`` on the 1.0 views (``handoff-check``, with
       damaged views failing) and in every ``make handoff``.
   * - E4
     - The slowest relock place was not simulated.
     - Low
     - The case ``slowest_place_pattern15`` sits at the derived place, with
       the reason it breaks the 8-word margin, and runs after reset.
     - ``tests/switch``: 7,805 words by the plan's count (``switch-timed``).


Release 1.2 review
------------------

The grade's plan was read against the requirements, the plan and the grade's
limits before the work, and the release 1.1 review listed three points for the
grade.
R10 to R15 are the grade's findings, F1 to F3 those of release 1.1.
Figures name their runs (``runs/runs.rst``); ``release-1.2`` was the release run
of the review below, and ``release-1.3`` is the current one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Finding
     - Weight
     - Change
     - Covered by
   * - R10
     - The switch simulation fixed rate A at 1.25 ns, so it never saw the
       grade's 588 ps phase.
     - High
     - ``tests/switch/run.sh --clk-a-period`` sets rate A, and every switch
       run of the own checks goes at 1250 and 1176 ps.
     - The RTL, both netlists and, with SDF delays, the routed netlist at SS
       and FF, three seeds each, with the 560 ps check, the cut checks and the
       relock bound (``switch-850`` on release 1.1's layout, ``release-1.2``
       on the released one).
   * - R11
     - A new vectoring CORDIC cycle lands every correction a word late and
       fails the locked testbench.
     - High
     - No cycle added. The stages hold two chained micro-steps, and the first
       signs are found in the peak detector beside the magnitude
       (``plan.rst``, Phase tracker and vectoring CORDIC).
     - The locked testbench unchanged (``bench``); every input compared with
       release 1.1's CORDIC and the signs proved (``cordic-850``); the CORDIC
       class placed at +39.0 ps.
   * - R12
     - Three stages behind the header flop line would put ``header_done`` past
       the framing's 64-word deadline.
     - Medium
     - No cycle added: the header decoder and the framing are as in 1.1.
     - The bench's lane-start runs (``sequence`` with the lane 1 to 3 starts),
       which lose lock if a header misses its deadline, and a check bound into
       the header decoder that fails a run of ``tb/run_bench.sh`` on a header
       decided later than 62 words after its start
       (``tb/bound/header_decision_check.sv``, failing on
       ``tb/faults/header_done_late.patch``, ``bench-checks``).
   * - R13
     - The pulse-width margin assumed a 50% source, and the scan mux lost
       23 ps at SS.
     - Medium
     - Each rate root is a BUFx4f and the core root stands beside the scan
       mux; no credit for the shared path. The tolerated duty cycle is in
       ``integration.rst``.
     - ``make pulse-width`` at both periods, SS and FF, and the timed switch
       simulation at 1176 ps (``grade-closure``, ``release-1.2``). The
       rise and fall of the path are not balanced: each cell's fall is 3 to
       6 ps slower, which the low phase keeps.
   * - R14
     - The gap was taken from the routed figure, not from placement.
     - Medium
     - Placed runs at 1176 ps before and after each change, by class.
     - ``read-850``, ``grade-synthesis``, ``grade-a1``, ``cordic-850``.
   * - R15
     - The constraints carried 800 MHz numbers in every mode, and the grade's
       SRAM power was not set.
     - Low
     - ``CLK_A_PERIOD`` sets the clk_a clock and its fifteen one-cycle bounds
       in all three modes through each configuration's mode variables;
       ``sacile_fid_850.toml`` sets 1.2125 mW per SRAM.
     - Sign-off's ``sdc``, ``exceptions`` and ``constrained`` in both
       configurations (``signoff-850-first``, ``release-1.2``).
   * - F1
     - ECO 1's ``cut_pending`` was outside the scan chains.
     - Medium
     - It is an ordinary register of the RTL, scanned and stitched.
     - ``scan_chain_order.txt`` (chain 15, position 95, in ``release-1.2``)
       and the scan shift simulation's probe of it, which fails on a wrong
       position and on an open SI.
   * - F2
     - The timed switch simulation ran one seed a corner.
     - Low
     - Three seeds at SS and three at FF, with the changes in other phases of
       both clocks.
     - ``make switch-timed`` (``switch-850``, ``release-1.2``).
   * - F3
     - The switch simulation's changes all cut a superframe in mid-stream
       with a word on the clearing edge.
     - Low
     - Changes aimed at a superframe's first and last words and at an edge
       with no word.
     - ``tests/switch`` with five faults that the old bench passed
       (``switch-850``).

Review of the CORDIC change
---------------------------

The change of the vectoring CORDIC and the peak detector was reviewed by a
reader who had no part in it, from the plan, the run records and the RTL.
No functional fault was found; the reviewer repeated the comparison of every
input and found the signs and the correlation always taken from the same
offset and word.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Finding
     - Weight
     - Change
     - Covered by
   * - C1
     - No check covered the new registered signs: the earlier-port proof
       leaves them open, and two planted faults (ties, and y > 0 for y ≥ 0)
       passed the testbench.
     - Medium
     - A proof of the signs against the earlier detector with the signs
       found from its peak register.
     - ``tests/proofs/vector_cordic.sh``, failing on
       ``signs_tie_highest`` and ``step1_sign_strict``.
   * - C2
     - The record claimed that the stages' hold across idle cycles was
       checked; a CORDIC that loads every cycle passes both benches.
     - Low
     - The claim is taken out; the effect is power only.
     - The unit test ``fid_cordic_vector_idle_tb.sv`` in ``tests/unit``,
       failing on both patches in ``tests/unit/faults`` (``bench-checks``).
   * - C3
     - The plan's reason why the signs need no cycle did not match
       synthesis's estimate.
     - Low
     - The plan gives both figures.
     - ``cordic-850``: placed, the sign path and the comparison both leave
       over 40 ps.
   * - C4
     - The unit synthesis table takes the inputs 80 ps after the clock, where
       the peak register gives them about 123 ps after it.
     - Low
     - The record says so.
     - ``cordic-850``.
   * - C5
     - The binding CORDIC paths are now the 16-bit angle sums, which the plan
       did not say.
     - Low
     - The plan says so, and that they rely on the placement's repair.
     - ``cordic-850``, ``release-1.2``.
   * - C6
     - The plan's rule for step 0 left out CI = 0.
     - Low
     - The rule is stated in full.
     - The comparison of every input.
   * - C7
     - The area saving lies within synthesis's variation.
     - Low
     - The plan and record say so.
     - ``cordic-850``.
   * - C8
     - The proof script assumes a machine with eight CPUs by default.
     - Low
     - None; ``PROOF_CPUS`` sets them.
     - Not covered.

Release 1.3 review
------------------

The plan's section on the spare-cell base and ECO 2 was read against the
requirements, the RTL of the clock mux, the register file and the formatter,
the interface, the 850 MHz switch record and the sign-off configurations
(R16 to R20).
The review of release 1.2 gave the other rows.
ECO 2's RTL and clocking change was read by a reviewer with no part in it;
its findings follow in a table of their own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Finding
     - Weight
     - Change
     - Covered by
   * - R16
     - No single mux wire gives an exact clearing edge both ways: read
       straight from the mux, an enable falls after the old side's last edge
       has left the pin, and a synchronized enable lands on either of two
       edges.
     - High
     - ECO 2's rate register reads both enables and changes only while one
       is high; ``rate_change`` follows it, and the clearing edge is the new
       clock's third edge at the core (``interface.rst``).
     - The window plan on the base's netlist with SDF (must fail) and on
       ECO 2's at SS and FF (must pass), and the switch simulation without
       delays on the patched RTL and both netlists (``eco2``,
       ``switch-eco2``).
   * - R17
     - The new mux-to-core path fails hold in rate_a and rate_b, and scan
       shift timing, and the crossing check would take the enables'
       synchronizer entry for it.
     - High
     - ``constraints/eco2.sdc``, read after each mode's: a hold false path
       from the same-clock enable with the switch simulation's assertion
       behind it, a bound of one period for setup, both enables bounded in
       scan shift, and a crossing entry of its own.
     - Sign-off's slack, sdc, exceptions and crossings in both ECO 2
       configurations, and the assertion's faults ``rate_hold_lost`` and
       ``gate_a_early`` (``eco2``).
   * - R18
     - An incremental route on the routed database moves neighbours and
       clock trunks on M5 to M7.
     - Medium
     - The changed nets are routed in a session of their own from the base's
       DEF with every other net held as special wiring, on M2 to M4, and
       spliced into the base's DEF.
     - Sign-off's frozen check (base layers, M5 to M7 and V4 to V6) and
       ``nets_rerouted`` in both ECO 2 configurations (``eco2``).
   * - R19
     - Inverter pairs for duty cycle cost pulse width.
     - Medium
     - No cell was added; the rate clock enters the scan mux on A2, whose
       fall is nearer its rise.
     - The static pulse widths at both mux outputs at 1176 and 1250 ps on the
       base (``base-1.3``, low phase 568.3 ps at SS and 1176 ps against
       1.2's 567.2) and on ECO 2 (``eco2``).
   * - R20
     - A spare flop off the tree could only be clocked by new wiring on M5
       to M7.
     - Medium
     - Every spare flop is a sink of the core tree and a link of a chain,
       with its data tied.
     - ``make spare-check`` (each flop traced to the core tree's root) and
       the scan shift simulation with every spare flop probed
       (``base-1.3``).
   * - F4
     - ``make switch-timed`` ran the aimed plan only, and the full plan with
       delays ran one seed a corner on 1.1's layout.
     - Medium
     - ``make switch-timed`` runs the full and aimed plans, and
       ``make switch-window`` the window plan.
     - ``switch-window``; both plans with SDF on ECO 2's layout at 1176 ps
       (``eco2``, ``release-1.3``) and 1250 ps (``switch-eco2``).
   * - F5
     - No assertion held ``header_done`` to 62 words.
     - Low
     - A bound check in ``tb/bound``.
     - ``bench-checks``; it runs on the RTL only, since sign-off's bench
       refuses a bound module.
   * - F6
     - Nothing checked that the vectoring CORDIC's stages hold across idle
       cycles.
     - Low
     - A unit test with idle gaps.
     - ``bench-checks``, failing on both faults in ``tests/unit/faults``.
   * - F7
     - ``doc/final.png`` showed neither the units nor the data flow.
     - Low
     - ``make layout-picture`` colours the cells by unit and marks the clock
       mux, the spare islands and a list of ECO cells.
     - ``doc/final.png``.

ECO 2 review
------------

ECO 2's RTL, constraints, benches and layout mapping were read by a reviewer
with no part in them, who also ran short simulations of the clock mux and the
register file with the kit's cell models: 40 random switches, resets in either
rate, scan entry and exit, and reversed selects.
No functional fault was found; every switch within the register port's rule
moved ``core_rate`` on the new clock's first edge and cleared on its third, and
the layout mapping matched the patched RTL, net by net.
The findings are G1 to G8 (ECO 1's review used E).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Finding
     - Weight
     - Change
     - Covered by
   * - G1
     - The plan named a record of the ECO 2 layout runs that did not exist
       yet.
     - Medium
     - ``runs/eco2.rst``.
     - ``eco2``.
   * - G2
     - The timed switch simulations of ECO 2's layout had not all run.
     - Medium
     - The full, aimed and window plans with SDF at SS and FF.
     - ``eco2`` (window plan, full and aimed plans at 1176 ps),
       ``switch-eco2`` (full and aimed plans at 1250 ps, every plan without
       delays) and ``release-1.3``.
   * - G3
     - A change whose new clock reaches the core during a core reset or in
       the three settle cycles after it gives no clearing edge, which the
       interface did not say.
     - Low
     - ``interface.rst`` states it; the reset has cleared the queue already.
       The committed test found that the quiet edges are the first four core
       edges after ``rst_n`` rises, not three, and the interface now says so
       (release 1.4).
     - The switch simulation's reset plan (``tests/switch/run.sh --plan
       reset``): changes each way landing in the reset and on core edges 1
       to 6 after it, on the RTL, both netlists and with SDF at SS and FF;
       the faults ``rate_change_late``, ``rate_change_early`` and
       ``clear_from_select`` fail it (``fold-1.4``).
   * - G4
     - The interface's first rate change text read as current and gave a
       second rule for the clearing edge.
     - Low
     - It is marked as releases 1.0 to 1.2.
     - Reading only.
   * - G5
     - During a power-on reset the core clock stops, so a pending
       ``rate_change`` reaches the first A edge after release.
     - Low
     - None; it has no visible effect, and 1.2 behaves the same.
     - Not covered.
   * - G6
     - ``eco2.sdc``'s scan shift comment credits the mode file with a bound
       that the ECO's file sets; in scan capture the rate register samples
       enables of rate clocks that ``scan_capture.sdc`` does not define.
     - Low
     - From release 1.4 each mode's file sets the rate register's bounds, and
       ``scan_capture.sdc`` excepts the enables with the reason: they run on
       rate clocks with no timing relation to ``scan_clk`` and move only
       after the select; ``integration.rst`` (Scan) tells the patterns to keep
       the select steady or mask the register.
     - Reading; the capture check passes with the exception (``fold-1.4``).
   * - G7
     - The bench assertion behind the hold exceptions compares settled
       values at the sources' falling edges and probes the enable flops, not
       the AOI21's inputs, so it could not see a glitch at the register's D.
     - Low
     - The switch simulation checks the AOI21's own pins: when the falling
       enable reaches the gate its other inputs must hold the output, and the
       output and the flop's input must not move until the flop's next edge.
     - The switch plans on the RTL, both netlists and with SDF delays
       (``fold-1.4``); the fault ``gate_input_glitch`` fails only this check,
       and ``rate_hold_lost`` and ``rate_gate_a2_high`` fail it too. No proof
       covers a glitch shorter than a cell's delay, which the cell models
       filter.
   * - G8
     - A bench comment calls the clearing edge the third after the hand-over
       where the check takes the third edge itself.
     - Low
     - None; the check is right.
     - Reading only.

Release 1.4 review
------------------

The plan's section on power recovery was read against the requirements, the
released RTL, its constraints and ECO 2's patch, with concrete cases worked
through it (R21 to R24).
Pulse width, the abstract and outline, the clearing edge and hold at FF in
rate B gave no finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Finding
     - Weight
     - Change
     - Covered by
   * - R21
     - A gate shut between one pilot's correction and the next stops the
       phase accumulator, which advances by 4f on every valid word, so
       ``CARRIER_PHASE`` reads frozen and the next correction is off by
       about 960f.
     - High
     - Phase and frequency stay on the slot's own gate; only the vectoring
       CORDIC, the distance and sample registers and the loop filter go
       behind a nested gate, opened from a registered window ahead of the
       expected result, on clear and reset, and for the whole dwell while
       scanning.
     - The locked testbench's runs, the lockstep simulation
       (``tests/lockstep``) against release 1.3's RTL, and the tracker's
       assertion ``measure_in_window``, which the lockstep fault
       ``loop_window_short`` fails (``power-trial-2``).
   * - R22
     - A root gate on the register file withholds the edge that clears
       ``restart``, the read data load on a read, the counters' events and
       the rate register's first new edge.
     - High
     - No root gate on the register file; the control, pulse and rate
       registers stay on the ungated clock, and a group is gated only by its
       own event where the profile shows power.
     - The testbench's register runs, the lockstep simulation and the switch
       plans; release 1.4 adds no gate to the register file.
   * - R23
     - Gates opened during reset would load the read data and the bridge's
       read hold with the reset counter's 0 during a core reset that cuts a
       read.
     - Medium
     - The reset rule covers only groups with a reset or a clear; the read
       data and read hold keep their functional enable.
     - The lockstep simulation's cut-read bench at both rate A periods, which
       also checks the value that the interface states, and its fault
       ``read_hold_reset``.
   * - R24
     - The power budget counted measures that release 1.3 already had and
       took the header decoder's duty as 16 words in 1,792.
     - Medium
     - The profile comes first (``plan.rst``, Power), with a yield table of
       measures, the cells each touches and its saving; no measure is
       credited where the profile shows no power, and none against the SRAMs.
     - Run ``power-profile``; the profile also found that the SRAMs take
       27.4 mW of the check's figure, not 9.2 mW.

Release 1.5 review
------------------

The plan's section on SRAM clock gating was read against the requirements,
release 1.4's RTL and its power profile, with concrete cases worked through it
(R25 to R27).
The clock stop of a rate change, the read path's margin and pulse width gave
no finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Finding
     - Weight
     - Change
     - Covered by
   * - R25
     - The plan took each SRAM at the specification's fixed figure in one
       place, so that gating would save nothing, and at its Liberty power in
       another; and after gating each macro is about 0.5 + 1.15 = 1.7 mW in
       the IR drop check, below the specification's 4 mW for an accessed
       SRAM, so the IR figure no longer follows the specification's case.
     - High
     - Release 1.4's profile settles the count: the check's instance file
       holds the macros' 18.3 mW of Liberty power and the check adds the
       fixed 9.2 mW, so the saving is seen. The signed-off IR figure is an
       estimate, and a bound run puts every SRAM at the accessed 4 mW.
     - The power check at both rate A clocks and the profile's SRAM rows
       (``sram-gating``), and the IR bound run (``ir-bound``).
   * - R26
     - In scan capture ``scan_en`` is low, so the SRAM gates are not open; a
       capture file written from "scan_en opens every gate" would leave the
       gates' enables untimed.
     - Low
     - ``scan_en`` opens the gates in shift only. In capture each gate
       follows its chip enable, and the capture constraints time the enable
       as they time every other gate's.
     - ``make scan-capture`` at SS and FF with no unconstrained gate enable,
       and the scan shift simulation.
   * - R27
     - Reset is synchronous, so the word registered on the edge before
       ``rst_n`` falls still has ``write_valid`` high on the first reset
       edge, and two banks are written and read there; an assertion of "no
       SRAM access in reset" would fail on that edge.
     - Low
     - ``plan.rst`` and ``interface.rst`` state that the last word is
       written, and its read made, on the first reset edge, and that every
       chip enable is low from the second.
     - The reset runs of the testbench and the lockstep simulation across
       each domain's reset in traffic, which compares every port and the
       read data register on every edge.
