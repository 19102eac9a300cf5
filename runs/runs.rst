Runs
====

Each row is one run of the flow or of a trial.
Timing is setup at SS (0.63 V, 100 C) with 5% OCV and 3% uncertainty in
rate_a unless the row says otherwise; clocks are ideal until the clock tree.
Cell counts are standard cells without taps, fill and the eight SRAMs.
A record of each run that decided something is linked in the last column.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 9 9 9 9 9 10 22

   * - Run
     - Stage reached
     - Design
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tracker-trial
     - Detailed placement
     - One phase tracker
     - +19.6
     - 0
     - not run
     - not run
     - not run
     - 500
     - `tracker-trial.rst <tracker-trial.rst>`_
   * - p-sweep
     - Synthesis
     - P = 2 to 6
     - -146 to -267 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,436 to 25,500
     - `p-sweep.rst <p-sweep.rst>`_
   * - placement-p4
     - Detailed placement
     - P = 4, 113,335 cells
     - not kept
     - not kept
     - not run
     - not run
     - not run
     - 21,011 (synthesis)
     - `p-sweep.rst <p-sweep.rst>`_
   * - placement-p2
     - Detailed placement
     - P = 2, 75,680 cells
     - +3.0
     - 0
     - not run
     - not run
     - not run
     - 18,055
     - `placement-p2.rst <placement-p2.rst>`_
   * - bench-cut-read
     - RTL bench
     - Register bridge
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench-cut-read.rst <bench-cut-read.rst>`_
   * - mutants
     - RTL bench
     - Mutation check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutants.rst <mutants.rst>`_
   * - signoff-first
     - GDS, full sign-off
     - P = 2, 80,078 cells
     - +47.5
     - 0
     - +4.6 (FF)
     - 1 gcell edge
     - 1 router, 0 deck
     - 39,545 (die)
     - `signoff-first.rst <signoff-first.rst>`_
   * - signoff-second
     - GDS, full sign-off
     - P = 2, 80,641 cells
     - +38.9
     - 0
     - +10.1 (FF)
     - not kept
     - 0 router, 5 deck
     - 39,588 (die)
     - `signoff-second.rst <signoff-second.rst>`_
   * - signoff-third
     - GDS, full sign-off from a fresh clone
     - P = 2, 80,322 cells
     - +39.4
     - 0
     - +9.0 (FF)
     - 3 gcell edges
     - 0 router, 0 deck
     - 39,566 (die)
     - `signoff-third.rst <signoff-third.rst>`_
   * - signoff-record
     - Full sign-off with ``--record``
     - Layout of signoff-third
     - +39.4
     - 0
     - +9.0 (FF)
     - as signoff-third
     - 0 router, 0 deck
     - 39,566 (die)
     - `signoff-record.rst <signoff-record.rst>`_
   * - signoff-fourth
     - GDS, full sign-off from a fresh clone, new machine
     - Layout of signoff-third
     - +39.4
     - 0
     - +9.0 (FF)
     - 3 gcell edges
     - 0 router, 0 deck
     - 39,566 (die)
     - `signoff-fourth.rst <signoff-fourth.rst>`_
   * - eco-trial
     - ECO on the routed database, setup aim raised to 40 ps
     - Layout of signoff-third
     - +40.2
     - 0
     - +13.2 (FF)
     - not run
     - 0 router
     - not measured
     - `eco-trial.rst <eco-trial.rst>`_
   * - signoff-function
     - Sign-off function checks (design, bench, coverage, mutants) with the new bench
     - RTL at freeze
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutants.rst <mutants.rst>`_
   * - signoff-fifth
     - GDS, full sign-off from a fresh clone, with the ECO stage and hand-off views
     - P = 2, 80,322 cells
     - +39.4
     - 0
     - +9.0 (FF)
     - 3 gcell edges
     - 0 router, 0 deck
     - 39,566 (die)
     - `signoff-fifth.rst <signoff-fifth.rst>`_
   * - switch-traffic
     - Rate-switch simulation under traffic, with the late-pattern relock cases
     - RTL, synthesized and routed netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `switch-traffic.rst <switch-traffic.rst>`_
   * - release-1.0
     - GDS, full sign-off and sign-off under the release bars from a fresh clone, with the hand-off views
     - P = 2, 80,322 cells
     - +39.4
     - 0
     - +9.0 (FF)
     - 3 gcell edges
     - 0 router, 0 deck
     - 39,566 (die)
     - `release-1.0.rst <release-1.0.rst>`_
   * - handoff-check
     - Hand-off views read at a stand-in top and compared with the routed block, every mode at SS and FF
     - The 1.0 views (``release-1.0``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `handoff-check.rst <handoff-check.rst>`_
   * - eco1-bench
     - RTL bench and rate-switch simulation, the end of a superframe cut by a rate change
     - RTL 1.0 and the ECO 1 RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `eco1-bench.rst <eco1-bench.rst>`_
   * - switch-timed
     - Rate-switch simulation of the routed 1.0 netlist with SDF delays at SS and FF, and the slowest-place case
     - The 1.0 database (``release-1.0``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `switch-timed.rst <switch-timed.rst>`_
   * - eco1-trial, eco1
     - ECO 1 on the 1.0 database to GDS, its own checks, sign-off of ``sacile_fid_eco1`` (first full run before the bench part of the patch)
     - P = 2, 80,328 cells, 18 added, 12 removed
     - +39.4
     - 0
     - +8.9 (FF)
     - n/a (incremental)
     - 0 router
     - 39,566 (die)
     - `eco1.rst <eco1.rst>`_
   * - release-1.1
     - GDS of 1.0 and ECO 1, full sign-off of both (recording) and under the release bars from a fresh clone, with both hand-offs
     - P = 2, 80,322 cells (1.0), 80,328 (ECO 1)
     - +39.4
     - 0
     - +8.9 (FF, ECO 1)
     - 3 gcell edges (1.0)
     - 0 router, 0 deck
     - 39,566 (die)
     - `release-1.1.rst <release-1.1.rst>`_
   * - read-850
     - Detailed placement, worst paths by class in every mode
     - Release 1.1's netlist (synthesis at 1250 ps) placed at 1176 ps
     - -33.0
     - -271
     - +5.0 (FF, ideal clocks)
     - not run
     - not run
     - 18,119
     - `read-850.rst <read-850.rst>`_
   * - grade-synthesis
     - Detailed placement, synthesis at 1176 and 1100 ps, and without the full adder
     - Release 1.1's RTL, 72,775 to 85,630 cells
     - -46.3 to +20.3
     - not kept
     - not run
     - not run
     - not run
     - 12,176 to 13,800 (cells with scan)
     - `grade-closure.rst <grade-closure.rst>`_
   * - grade-a1
     - Final database, the 1.1 core kept, setup repair at placement, shorter clock path
     - Release 1.1's RTL at 1176 ps, 80,966 cells
     - +35.3
     - 0
     - +5.9 (FF); +12.0 after the scan_en fix
     - 15 gcell edges
     - 0 router
     - 18,592
     - `grade-closure.rst <grade-closure.rst>`_
   * - signoff-850-first, signoff-850-fixes
     - Whole sign-off of ``sacile_fid_850``, then power, IR, electrical and slack after the fixes
     - The ``grade-a1`` layout in ``build/sacile_fid``
     - +44.8; +55.0 after
     - 0
     - +4.9 (FF); +11.1 after
     - n/a
     - 0 deck
     - 39,566 (die)
     - `signoff-850-first.rst <signoff-850-first.rst>`_
   * - cordic-850
     - Unit proofs, every-input comparison, placement with and without repair
     - The vectoring CORDIC of two micro-steps a cycle, 72,463 cells
     - +39.0 (CORDIC class, placed)
     - 0
     - +11.3 (CORDIC class, FF)
     - not run
     - not run
     - 12,166 (cells with scan)
     - `cordic-850.rst <cordic-850.rst>`_
   * - handoff-850
     - Timing views and read-back at both rate A periods, abstract compared with 1.1's
     - Release 1.1's layout and two 1176 ps trial layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `handoff-850.rst <handoff-850.rst>`_
   * - switch-850
     - Rate-switch simulation at 1250 and 1176 ps, three seeds, with SDF delays at SS and FF
     - Release 1.1's RTL and netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `switch-850.rst <switch-850.rst>`_
   * - signoff-prerelease
     - Whole sign-off of ``sacile_fid_850`` and ``sacile_fid`` in the working tree
     - Release 1.2's RTL and layout, 72,455 cells
     - +28.8 (1176 ps); +100.6 (1250 ps)
     - 0
     - +5.9 (FF)
     - n/a
     - 0 deck
     - 39,566 (die)
     - `release-1.2.rst <release-1.2.rst>`_
   * - release-1.2
     - GDS, full sign-off of both configurations (recording) and under the release bars from a fresh clone, own checks at both periods, hand-off
     - P = 2, 82,122 cells
     - +28.8 (1176 ps); +100.6 (1250 ps)
     - 0
     - +5.9 (FF)
     - 84 tracks on global routes, 0 after detailed routing
     - 0 router, 0 deck
     - 39,566 (die)
     - `release-1.2.rst <release-1.2.rst>`_
   * - pulse-1.3
     - Clock mux trials on release 1.2's routed database; clock tree stage from its placed database
     - Release 1.2's layout with edits to the clock mux
     - +20.1 (trial D, 1176 ps, flow timer)
     - 0
     - +5.7 (FF, trial D)
     - n/a
     - n/a
     - 39,566 (die)
     - `pulse-1.3.rst <pulse-1.3.rst>`_
   * - bench-checks
     - RTL bench and unit tests; sign-off's design, bench, coverage and mutants
     - Header decision bound, CORDIC idle hold
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench-checks.rst <bench-checks.rst>`_
   * - switch-window
     - Rate-switch simulation aimed at the select window, at 1250 and 1176 ps, three seeds, with SDF delays at SS and FF; the full and aimed plans with delays
     - Release 1.2's RTL and netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `switch-window.rst <switch-window.rst>`_
   * - base-1.3
     - Sign-off of both configurations from a fresh clone, own checks and hand-off
     - Release 1.2's RTL with the spare fabric
     - +27.5 (1176 ps), +99.3 (1250 ps)
     - 0
     - +12.0 (FF)
     - 86 tracks, 0 after detailed routing
     - 0 router, 0 deck
     - 39,566 (die)
     - `base-1.3.rst <base-1.3.rst>`_
   * - eco2
     - ECO 2 on the base's database; sign-off of both ECO configurations, own checks, timed and window switch simulations
     - Release 1.2's RTL with ECO 2 in metal on the base
     - +27.5 (1176 ps), +99.3 (1250 ps)
     - 0
     - +9.4 (FF)
     - n/a (6 nets rerouted on M2 to M4)
     - 0 router, 0 deck
     - 39,566 (die)
     - `eco2.rst <eco2.rst>`_
   * - switch-eco2
     - Rate-switch simulation of ECO 2: full and aimed plans with SDF delays at 1250 ps, three seeds at SS and FF; every plan without delays on the patched RTL and both netlists at both periods
     - Release 1.2's RTL with ECO 2 in metal on the base
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `switch-eco2.rst <switch-eco2.rst>`_
   * - release-1.3
     - Release run: release 1.2's abstract from its commit; make signoff RECORD=1 (base and ECO 2 from the RTL, four configurations, own checks on both builds, ECO 2's hand-off) and make release from fresh clones
     - Release 1.2's RTL with the spare fabric, and ECO 2 in metal on it
     - +27.5 (1176 ps), +99.3 (1250 ps)
     - 0
     - +9.4 (FF, ECO 2), +12.0 (FF, base)
     - 86 tracks, 0 after detailed routing (base)
     - 0 router, 0 deck
     - 39,566 (die)
     - `release-1.3.rst <release-1.3.rst>`_
   * - fold-1.4
     - Layout from synthesis; sign-off of both configurations in the working tree, own checks but the switch and reset simulations
     - Release 1.3's RTL with ECO 2 folded
     - +46.9 (1176 ps), +118.7 (1250 ps)
     - 0
     - +6.2 (FF)
     - 1 track, 0 after detailed routing
     - 0 router, 0 deck
     - 39,566 (die)
     - `fold-1.4.rst <fold-1.4.rst>`_
   * - power-profile
     - Power profile of fold-1.4's sign-off power check at both rate A clocks
     - Release 1.3's RTL with ECO 2 folded
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `power-profile.rst <power-profile.rst>`_
   * - power-trial-1
     - Trial layout with the first gates; sign-off at 800 MHz, power check in the grade
     - Gates on the header decoder, correlator window, tracker loop and acquisition
     - +33.9 (1176 ps, flow), +115.2 (1250 ps)
     - 0
     - +6.2 (FF)
     - 5 tracks, 0 after detailed routing
     - 0 router, 0 deck
     - 39,566 (die)
     - `power-trial-1.rst <power-trial-1.rst>`_
   * - power-trial-2
     - Trial 1 with the idle slot held still; sign-off at 800 MHz, power check in the grade
     - As trial 1, with the slot's selects qualified
     - +23.1 (1176 ps, flow), +104.9 (1250 ps)
     - 0
     - +8.9 (FF)
     - 0 after global routing, 0 after detailed routing
     - 0 router, 0 deck
     - 39,566 (die)
     - `power-trial-2.rst <power-trial-2.rst>`_
   * - release-1.4
     - Release 1.3's abstract from its commit; make signoff RECORD=1 from a fresh clone (layout from the RTL, both configurations, own checks, hand-off with timed switch plans at 1176 ps); then the window plan, the timed plans at 1250 ps and make release in a fresh clone on a copy of the build
     - Release 1.3's RTL with ECO 2 folded, the new gates and the idle slot's selects
     - +33.2 (1176 ps), +104.9 (1250 ps)
     - 0
     - +8.9 (FF)
     - 0 after global routing, 0 after detailed routing
     - 0 router, 0 deck
     - 39,566 (die)
     - `release-1.4.rst <release-1.4.rst>`_
   * - sram-gating, trial 1
     - Final stage and sign-off's power and IR checks at 800 MHz
     - Release 1.4 with a gate (the RTL's ICGx1) on each SRAM's clock
     - +24.3 (1176 ps, flow)
     - 0
     - +1.5 (FF)
     - not read
     - 0 router
     - 39,566 (die)
     - `sram-gating.rst <sram-gating.rst>`_
   * - sram-gating, trial 2
     - Final stage, sram-timing and the abstract against release 1.4's
     - As trial 1, each gate sized to ICGx4 by the floorplan
     - +31.7 (1176 ps, flow)
     - 0
     - +8.1 (FF)
     - 2 tracks after global routing, 0 after detailed routing
     - 0 router
     - 39,566 (die)
     - `sram-gating.rst <sram-gating.rst>`_
   * - release-1.5-signoff
     - make signoff RECORD=1 from a fresh clone at ba50eee (layout from the RTL, both configurations, own checks, hand-off)
     - Trial 2's design
     - +40.2 (1176 ps), +112.0 (1250 ps)
     - 0
     - +8.2 (FF)
     - 2 tracks after global routing, 0 after detailed routing
     - 0 router, 0 deck
     - 39,566 (die)
     - `release-1.5-signoff.rst <release-1.5-signoff.rst>`_
   * - ir-bound
     - Sign-off's power and IR checks only, every SRAM at the accessed figure, on release-1.5-signoff's layout
     - Release 1.5's design
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - 39,566 (die)
     - `ir-bound.rst <ir-bound.rst>`_
   * - release-1.5
     - make signoff RECORD=1 from a fresh clone at 1233fdd (layout from the RTL, both configurations, own checks, hand-off with timed plans at 1176 ps); make release in a fresh clone at df3a7ef with release 1.4's abstract; the full, aimed and window plans with SDF at both periods on release-1.5-signoff's layout
     - Release 1.5's design, with the scan capture bench
     - +40.2 (1176 ps), +112.0 (1250 ps)
     - 0
     - +8.2 (FF)
     - 2 tracks after global routing, 0 after detailed routing
     - 0 router, 0 deck
     - 39,566 (die)
     - `release-1.5.rst <release-1.5.rst>`_
   * - bridge-reset
     - Three layouts of the mended RTL at 1176 ps: scan_en untimed, scan_en timed, output drivers at their pins (flow figures after the final stage)
     - Release 1.6's RTL
     - +33.5, +24.9, +12.9
     - 0
     - +11.2, +9.2, +9.6 (FF)
     - 3 tracks after global routing on the third, 0 after detailed routing
     - 0 router
     - 39,566 (die)
     - `bridge-reset.rst <bridge-reset.rst>`_
   * - release-1.6
     - make signoff RECORD=1 in the working tree at e588f97 on the third layout (both configurations, own checks, hand-off with timed plans at 1176 ps)
     - Release 1.6's design
     - +21.8 (1176 ps), +93.6 (1250 ps)
     - 0
     - +9.3 (FF)
     - 3 tracks after global routing, 0 after detailed routing
     - 0 router, 0 deck
     - 39,566 (die)
     - `release-1.6.rst <release-1.6.rst>`_
