Power profile of the folded layout (power-profile)
==================================================

Run ``power-profile`` reads sign-off's power check of run ``fold-1.4`` at both
rate A clocks with ``scripts/power_profile.py`` (``make power-profile``),
which takes the per-instance file, the workload's activity, the clock
group lists and the final netlist, and reconciles every total with the
report within 1e-4.
The generated profiles are ``runs/power-profile/fold-1.4-800.rst`` and
``runs/power-profile/fold-1.4-850.rst``; ``doc/plan.rst`` (Power) takes its
yield table from them.
Each took about 6 seconds.

By class
--------

=============================================== ========= =========
Class (mW)                                      800 MHz   850 MHz
=============================================== ========= =========
SRAMs, Liberty (the fakeram's clock pin energy)  17.23     18.31
SRAMs, the specification's figure                 9.20      9.70
Flop clock pins                                   7.57      8.02
Combinational cells                               7.16      7.48
Clock tree buffers and their wire                 3.30      3.50
Flop data and outputs                             3.66      3.82
Leakage                                           1.09      1.09
Repair and hold buffers, clock gates              0.61      0.63
Total (sign-off's power_mw)                      49.81     52.54
=============================================== ========= =========

The SRAMs are clocked on 99.7% of core edges and enabled on 17.5%; each
takes 2.28 mW from its Liberty view (2.15 mW of it on the clock pin) and
1.15 mW from the configuration, which the check adds to each instance.
The standard cells outside the SRAMs take 22.4 mW at 800 MHz.

Where a saving can come from
----------------------------

======================================= ====== ======================== =================
Group                                   Flops  Data changes on          Clock power, 800
======================================= ====== ======================== =================
Correlator window and pair sums         3,550  10% to 50% of edges      4.34 mW
Header decoder CORDICs and feed         2,282  fewer than 10%           2.79 mW
Acquisition, framing, formatter,          789  most never or under 1%   0.9 mW
bridge, register file (ungated)
Spare flops (must stay clocked)           144  never                    0.20 mW
======================================= ====== ======================== =================

The idle hypothesis slot's gate is open on 3.4% of cycles, but the slot's
combinational cells take 2.04 mW, fed by pair sums that change on every
valid word; the locked slot's take 2.74 mW.
The locked slot's tracker gate is open on 73% of cycles over 406 flops
(0.41 mW driven).
Flop clock energy per edge is 0.57 fJ for SDFHx1 and within a few percent of
that for SDFHx2, so sizing flops down gains almost nothing; the hold buffers
take 0.16 mW and the repair buffers 0.41 mW.

Checks
------

The script failed as it should on a copy of the run whose per-instance file
was cut at 20 MB (``power_profile: FAIL ...instances.tsv:395635: unparsed
line``, exit 1); on a missing file, a cut power log, a missing activity line
and a changed report total it fails too.
In the grade's run, the workload's ``run.log`` counts no clk_a edges although
the activity gives 850.3 MHz over 19,433 cycles, which the check used; the
profile says so in its notes.
The split of flop power into clock pin and data parts is a fit per cell type
(2.8% rms error for SDFHx1), and cells without a hierarchical name are placed
in units by the flops they feed; both are estimates.
