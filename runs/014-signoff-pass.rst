Whole sign-off run with the bench extended
==========================================

Run 014 ran the whole sign-off with --record on commit d2ffeac. The layout was rebuilt from the floorplan on, since
an earlier call had run the stages with another thread count; at 8 threads it came out as in run 012 (the same
final slack to 0.1 ps, 2.6 ps setup at SS and 8.8 ps hold at FF in the flow's report). The bench now holds the
collisions case of run 013, and the configuration lists the reset crossing in shift mode.

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 203 s
   PASS  slack        36 of 36 items passed, 292 s
   PASS  clocks       13 of 13 items passed, 784 s
   PASS  ir           2 of 2 items passed, 872 s
   PASS  rtl          7 of 7 items passed
   figures: bench_pass_bits_per_cycle=1 bench_latency_cycles=58 synth_cells=94527 cell_area_um2=15615
            power_mw=149.91 setup_slack_ns=0.007259 hold_slack_ns=0.00847
   SIGNOFF PASS kelibia_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command passes every check, but the design is not signed off: the project's clock report on the same
layout still fails on launch-capture skew at SS (83.0 ps against 60), on 13 ck_div4 port registers below 440 ps and
on the arrival bands, as in run 012. The own checks other than the clock report passed on run 012's layout (runs
012 and the floorplan, region, four-state, scan, route-gate and equivalence targets). The power and IR drop figures
are estimates, since the SRAM views are abstract.
