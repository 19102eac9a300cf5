ECO stage trial
===============

The ECO stage (``flow/eco.tcl``) was tried on the routed database of the
``signoff-third`` layout, rebuilt from a fresh clone at commit ``4295a50``.
That design meets timing, so the trial raised the setup aim to 40 ps with
``ECO_SETUP_MARGIN=40``, against +29.9 ps at SS in rate_a on the extracted wires,
to make the stage repair something.
Each try ran at 4 threads in a build folder of its own.

The first try timed the design straight after ``extract_parasitics``:

.. code-block:: text

   eco: ss setup 80.04 hold -0.12
   eco: ff setup 480.13 hold -12.77

These are not the final stage's figures (+29.9 and +28.5 at SS, +10.2 ps of
hold at FF), because the timer only takes extracted parasitics through
``write_spef`` and ``read_spef``; without them it timed bare wires.
The try was stopped, and the stage now writes and reads the SPEF, as the final
stage does.

The second try aimed hold at the flow's own 15 ps margin.
With FF hold at +10.2 ps that put 1,966 hold buffers into a design that met
hold, and 3,941 nets were routed again.
The stage now repairs hold only to its own aim, 0 unless ``ECO_HOLD_MARGIN``
raises it.

The third try repaired only what missed:

========================== =============== ===============
Figure                     Before          After
========================== =============== ===============
Setup, SS, rate_a          +29.9 ps        +40.2 ps
Hold, SS                   +28.5 ps        +33.6 ps
Hold, FF                   +10.2 ps        +13.2 ps
Cells changed              (none)          15 resized, 28 hold buffers
Nets routed again          (none)          118
Router markers             0               4, then 0 after three passes
Time, 4 threads                            about 4 minutes
========================== =============== ===============

The flow runs the stage with no raised aim, so on a design that meets timing it
writes the routed database unchanged and the layout after it is the same.
The trial's repaired databases were not taken further than the stage, and no
sign-off check ran on them.
