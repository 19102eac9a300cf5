SRAM clock gating (sram-gating)
===============================

Release 1.5 clocks each superframe buffer SRAM through a clock gate of its own,
enabled by the chip enable that drives its ``ce_in`` and opened by ``scan_en``
(``doc/plan.rst``, Superframe buffer and Power).
The floorplan fixes each gate in the channel just outside its macro's halo,
in the row under the clock pin, and the clock tree script hangs the gate's
clock input on the net that feeds the nearest leaf buffer of the core tree,
where release 1.4 put a buffer of its own for each macro.
Two layouts were built from synthesis at 1176 ps and judged after the final
stage with ``flow/sram_timing.tcl`` (``make sram-timing``) and sign-off's
power and IR checks (``--only power,ir``, an output folder of their own).
Release 1.4 was rebuilt from ``424ce3b`` on the same machine for the "before"
columns and its abstract.

First trial: the kit's ICGx1
----------------------------

The RTL's gate wrapper instantiates ICGx1.
Driving the macro clock pin and its wire (25.3 fF) it gave a 266 ps slew and
129 ps of delay at SS, so the macro pins were clocked at 370 to 380 ps against
281 ps for the flops that launch their inputs:

.. code-block:: text

     9   15.3   29.1   34.4  245.0 ^ clkbuf_4_2__f_u_clock_mux_u_scan_select_clk_out/Y (BUFx8_ASAP7_75t_SL)
     1   25.3  266.2  129.1  374.1 ^ u_frame_buffer.g_bank[0].u_sram.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
               199.7    2.4  376.5 ^ u_frame_buffer.g_bank[0].u_sram.u_macro/clk (fakeram_256x64)

Hold at the SRAM inputs at FF fell to 1.5 ps (release 1.4: 24.6 ps), and the
final stage's hold at FF to +1.46 ps.
The power check at 800 MHz put each macro at 0.515 mW of Liberty power
(release 1.4: 2.285 mW) and the block at 29.83 mW, so the gate works in the
check as planned, but the clock was not balanced.

Second trial: the gate sized for its load
-----------------------------------------

The floorplan script now swaps each SRAM gate to ICGx4 (``sram_gate_cell`` in
``flow/settings.tcl``) before placing it.
The macro pins came to 264 to 288 ps at SS against a mean of 274 ps for the
launching flops and 276 ps for the read word's flops, closer than release
1.4's 285 to 322 ps against 286 ps.
This is the layout that ``make signoff`` built from a clean checkout in run
``release-1.5-signoff``, which gave the same figures.

Clock arrival and SRAM path slack in rate_a at 1176 ps, from ``make
sram-timing`` on release 1.4's rebuilt layout and on this one:

rate_a at SS, late arrival (ps), release 1.4 / release 1.5

===== ================= ===================== ================= ================= ================= ================= =================
Bank  Macro clock pin   Launching flops, mean Read flops, mean  Write setup       Write hold        Read setup        Read hold        
===== ================= ===================== ================= ================= ================= ================= =================
0     293.9 / 287.5     286.0 / 274.0         281.3 / 275.7     559.8 / 422.7     140.3 / 151.6     662.0 / 575.4     243.4 / 236.3    
1     321.8 / 277.6     286.0 / 274.0         281.3 / 275.7     539.3 / 513.9     134.8 / 146.3     641.4 / 589.8     260.0 / 224.8    
2     306.9 / 273.4     286.0 / 274.0         281.3 / 275.7     548.1 / 560.5     149.9 / 128.5     676.9 / 604.3     258.2 / 220.1    
3     306.6 / 274.0     286.0 / 274.0         281.3 / 275.7     504.2 / 479.6     139.2 / 140.9     690.8 / 621.1     261.3 / 237.1    
4     284.5 / 264.3     286.0 / 274.0         281.3 / 275.7     627.1 / 646.7     127.1 / 104.5     705.0 / 647.6     238.4 / 225.2    
5     286.5 / 265.0     286.0 / 274.0         281.3 / 275.7     548.6 / 613.0     111.5 / 102.9     709.0 / 652.9     231.2 / 219.7    
6     288.6 / 268.8     286.0 / 274.0         281.3 / 275.7     496.9 / 566.5     133.2 / 111.8     696.9 / 576.5     251.5 / 252.2    
7     309.7 / 269.0     286.0 / 274.0         281.3 / 275.7     469.8 / 575.7     136.0 / 120.9     680.8 / 574.8     271.7 / 247.7    
===== ================= ===================== ================= ================= ================= ================= =================

rate_a at FF, early arrival (ps), release 1.4 / release 1.5

===== ================= ===================== ================= ================= ================= ================= =================
Bank  Macro clock pin   Launching flops, mean Read flops, mean  Write setup       Write hold        Read setup        Read hold        
===== ================= ===================== ================= ================= ================= ================= =================
0     162.7 / 158.9     158.6 / 149.1         157.4 / 148.6     840.0 / 781.6     32.3 / 73.6       774.8 / 741.5     212.5 / 209.9    
1     177.9 / 152.2     158.6 / 149.1         157.4 / 148.6     835.3 / 830.6     27.9 / 34.1       765.2 / 751.0     221.0 / 201.3    
2     170.5 / 148.6     158.6 / 149.1         157.4 / 148.6     827.6 / 823.8     30.2 / 27.0       792.1 / 753.0     218.3 / 198.0    
3     170.2 / 149.2     158.6 / 149.1         157.4 / 148.6     820.0 / 810.5     30.7 / 30.6       794.6 / 757.3     219.9 / 207.6    
4     153.4 / 140.5     158.6 / 149.1         157.4 / 148.6     856.5 / 850.1     27.3 / 19.4       808.5 / 781.6     200.0 / 196.1    
5     155.1 / 141.1     158.6 / 149.1         157.4 / 148.6     829.1 / 847.4     24.6 / 20.5       811.4 / 781.5     196.5 / 193.5    
6     157.0 / 144.5     158.6 / 149.1         157.4 / 148.6     806.7 / 845.2     33.5 / 22.2       809.3 / 749.6     205.0 / 211.8    
7     173.3 / 144.8     158.6 / 149.1         157.4 / 148.6     795.4 / 844.4     44.1 / 26.6       792.0 / 745.8     225.1 / 210.6    
===== ================= ===================== ================= ================= ================= ================= =================

Over both rate modes and corners, the worst slack moved as follows (ps,
release 1.4 then release 1.5):

============== ================ ================ ================ ================
Mode, corner   Write setup      Write hold       Read setup       Read hold
============== ================ ================ ================ ================
rate_a, SS     469.8, 422.7     111.5, 102.9     641.4, 574.8     231.2, 219.7
rate_a, FF     795.4, 781.6     24.6, 19.4       765.2, 741.5     196.5, 193.5
rate_b, SS     881.0, 834.0     111.5, 102.9     1052.7, 986.0    231.2, 219.7
rate_b, FF     1206.7, 1192.8   24.6, 19.4       1176.5, 1152.8   196.5, 193.5
============== ================ ================ ================ ================

Each gate's enable, timed by the gate's own setup and hold, had at least
434.3 ps of setup and 189.1 ps of hold at SS and 808.1 and 92.0 ps at FF in
rate_a (845.6 and 1,219.4 ps of setup in rate_b); in scan capture the worst
was 8,965.6 ps of setup and 79.9 ps of hold (``make scan-capture``, first
trial).
The netlist has 4,149 hold buffers against release 1.4's 5,439, so the gates
added none; the earlier macro pins need less hold padding at their inputs.
Setup at SS in the flow's final stage was +31.7 ps at 1176 ps (release 1.4:
+23.1 ps) and hold at FF +8.1 ps (+8.5 ps), and the abstract compared equal
to release 1.4's (``compare_lef: PASS, frame and 258 pins alike``).

Power
-----

Sign-off's power check on the second trial's layout, from run
``release-1.5-signoff``:

================================= ============ ============ ============ ============
Figure (mW)                       1.4, 800     1.5, 800     1.4, 850     1.5, 850
================================= ============ ============ ============ ============
Each SRAM, Liberty                2.28         0.51         2.42         0.53
SRAMs, Liberty                    18.27        4.11         19.34        4.25
Total, with the fixed SRAM figure 44.01        29.67        46.35        31.06
Goal                              44.9         33.0         47.4         34.7
================================= ============ ============ ============ ============

The profile of run ``release-1.5-signoff`` at 800 MHz
(``runs/power-profile/release-1.5-800.rst``) gives each macro a clocked share
of 17.55% against an enabled share of 17.55% (release 1.4: 99.71% against
17.55%), so the check follows the gate, and no ``tool:`` row is needed:

.. code-block:: text

   SRAM                                     clocked %  enable %  internal  switching  leakage  Liberty  fixed  total
   u_frame_buffer.g_bank[0].u_sram.u_macro     17.551    17.550     0.383      0.001    0.129    0.513  1.150  1.663
   u_frame_buffer.g_bank[3].u_sram.u_macro     17.545    17.545     0.383      0.006    0.129    0.518  1.150  1.668

By class, from release 1.4's profiles and these (mW):

====================== ========= ========= ========= =========
Class                  1.4, 800  1.5, 800  1.4, 850  1.5, 850
====================== ========= ========= ========= =========
SRAMs, Liberty         17.23     3.08      18.31     3.22
SRAMs, specification   9.20      9.20      9.70      9.70
Flop clock pins        4.53      4.55      4.75      4.77
Combinational cells    5.10      5.13      5.32      5.35
Clock tree buffers     2.31      2.19      2.43      2.30
Flop data and output   3.67      3.61      3.84      3.78
Leakage                1.10      1.10      1.10      1.10
Repair, hold buffers   0.76      0.74      0.79      0.77
Clock gates, others    0.10      0.08      0.10      0.08
Total                  44.01     29.67     46.35     31.06
====================== ========= ========= ========= =========

The SRAM Liberty class here is the macros' internal and switching power
(leakage is its own class); it fell by 14.15 mW at 800 MHz and 15.09 mW in
the grade, against the 14.18 and 15.13 mW estimated from release 1.4's
profiles (``doc/plan.rst``, SRAM clock gates).
Every other class moved by 0.13 mW or less; the clock tree buffers fell by
0.12 mW, since the eight buffers that drove the macro pins in release 1.4 are
gone, and the gates themselves are in ``u_frame_buffer``'s clock gate column
(0.027 mW at 800 MHz).
The profiles are ``runs/power-profile/release-1.5-800.rst`` and
``release-1.5-850.rst``.

By unit
~~~~~~~

Release 1.4's profiles were written again from the power check of its rebuild
from ``424ce3b`` (``signoff run signoff/sacile_fid.toml --only power`` and the
same for ``sacile_fid_850``, each with its own ``--out``, on that build; 44.007
and 46.352 mW, as in run ``release-1.4``), and ``scripts/power_compare.py`` set
them against this run's.
The SRAMs' saving lies in ``u_frame_buffer``; the correlator and the core
tree each lose about 0.1 mW, and no other unit moves by 0.05 mW.

At 800 MHz, release 1.4 against ``release-1.5-signoff``:

======================  ======  ======  =======
unit                    before  after   change
======================  ======  ======  =======
u_frame_buffer          28.576  14.483  -14.093
u_correlator            11.181  11.048  -0.133
clock tree u_clock_mux  0.835   0.740   -0.096
======================  ======  ======  =======

In the grade, release 1.4 against ``release-1.5-signoff``:

======================  ======  ======  =======
unit                    before  after   change
======================  ======  ======  =======
u_frame_buffer          30.209  15.173  -15.037
u_correlator            11.678  11.539  -0.139
clock tree u_clock_mux  0.888   0.786   -0.102
======================  ======  ======  =======

The IR bound is run ``ir-bound`` (``runs/ir-bound.rst``).
