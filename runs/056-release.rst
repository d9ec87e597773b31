Release sign-off of release 1.7
===============================

Run 056 is ``signoff run signoff/kelibia_det.toml --release`` on a clean clone of commit 347af1f, after ``make final``
had rebuilt the layout of run 055 there (10.7 minutes, the same final DEF byte for byte). The sign-off took 45.5
minutes (2,731 s). A release run allows nothing open in the sign-off.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 2719 s
           note: not a full proof: 1910 of 49342 compare points rest on 20000 random cycles
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=146.56 period_ns=0.679 setup_slack_ns=0.039569 hold_slack_ns=0.00597 ... cell_energy_nj=1292.4
   SIGNOFF PASS kelibia_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the sign-off passes, the lock check among them, which run 055 could not make where its clone stood. The
record check finds the figures equal to the ones that run 055 wrote to runs/signoff.csv. The standard-cell energy is
recorded as a goal without a bound (1,292.4 nJ), so it does not decide the verdict (design review row 45).

While the sign-off ran, the clock report, the clock estimate and the estimate's self-test ran in the same clone on the
same layout. The clock report passes with no miss, the clock estimate fails its aim as in run 055, and the self-test
passes with commit f81ed8c, so every case of it fails as it should on a clean clone. The other own checks are not
part of this run, and they pass on this layout in run 055. Release 1.7 is not signed off, because the clock estimate's
aim still misses, and that miss stands in the pending list.

.. table:: Release runs

   ==================== ==================== ====================
   item                 run 050 (1.6)        run 056 (1.7)
   ==================== ==================== ====================
   checks passed        29                   29
   setup, worst (SS)    +36.3 ps             +39.6 ps
   hold, worst          +7.9 ps              +6.0 ps
   synthesized cells    93,629               93,951
   power (TT)           146.86 mW            146.56 mW
   minutes              50.0                 45.5
   ==================== ==================== ====================
