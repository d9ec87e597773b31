Release 1.1
===========

Run 027 is ``signoff run signoff/kelibia_det.toml --release`` on commit 0352a3d, in the clean clone of run 026 and on
its layout and build folder. It took 32.9 minutes (1972 s) and applied the release bars.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 106 s
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed, 1536 s
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed, 1958 s
           note: not a full proof: 3300 of 49339 compare points rest on 20000 random cycles
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kelibia_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of runs 024 and 026 (setup +40.9 ps at SS, hold +9.7 ps at FF, power 157.6 mW, IR drop
2.66% and 2.74%, 94,492 synthesized cells, cell area 15,718 um2, die 32,718 um2 at 1.6:1), and the record check
found all 18 equal to runs/signoff.csv.

Run 025 was the first release run on the layout of run 024 (commit 927ce7e): SIGNOFF PASS with 29 checks passed, in
21.4 minutes. Its build folder and log were lost when the machine was shut down, so only that verdict and time are
kept; run 027 repeats it.

The verdict covers the checks of the sign-off command. The project's own clock report fails on the same layout on
the arrival bands alone (runs/026-signoff.rst), which signoff/pending lists, so release 1.1 is not signed off by the
project's own definition. The rtl check's equivalence of RTL and netlist rests on random cycles for 3,300 of its
49,339 compare points; the routed netlist's own proof (make equiv, run 026) ended
EQUIVALENT, with scan_en held at 0 and the 22 macros compared at their pins.

Release 1.0 still builds. Run 028 is ``make final`` on a clean clone of tag v1.0 (commit b1af545) with an empty
build folder, in 16.3 minutes: the flow's final report gives the figures of run 016 again (setup +25.0 ps at SS,
hold +8.8 ps at FF, 24.0 ps at SS), with no router fault, and the route gate passes on it. The whole sign-off was
not run again on it.

.. code-block:: text

   slow  worst setup     25.0 ps, worst hold     24.0 ps
   fast  worst setup    202.8 ps, worst hold      8.8 ps
   ok    router faults: 0
   route gate: PASS
