Release 1.0
===========

Run 017 is ``signoff run signoff/kelibia_det.toml --release`` on commit b1af545 (tag v1.0), in the clean clone of
run 016 and on its layout and build folder, after ``make views`` had written the crossing table again with the
corrected clock report. It took 24.5 minutes on the machine's cores and applied the release bars.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS kelibia_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of run 016 (setup +31.6 ps at SS, hold +8.7 ps, power 155.5 mW, IR drop 2.66% and 2.75%,
93,382 synthesized cells, die 32,718 um2 at 1.6:1), and the record check found them equal to runs/signoff.csv.

The verdict covers the checks of the sign-off command. The project's own clock report still fails on the same layout
(61.3 ps of skew at SS, 34 command-port registers up to 2 ps early, bands missed), which signoff/pending lists, so
release 1.0 is not signed off by the project's own definition. The README's figures were compared with runs 016
and 017 and agree with them.
