Release sign-off of release 1.6
===============================

Run 050 is ``signoff run signoff/kelibia_det.toml --release`` on the layout of run 049 (commit aff2d5e), from a clean
clone of commit dd81afe, in 50.0 minutes (3,002 s). The machine ran nothing else. A release run allows nothing open in
the sign-off.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 2986 s
           note: not a full proof: 3295 of 49342 compare points rest on 20000 random cycles
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=146.86 period_ns=0.679 setup_slack_ns=0.03629 hold_slack_ns=0.007897 ... cell_energy_nj=1300
   SIGNOFF PASS kelibia_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the sign-off passes, the lock check among them, which run 049 could not make where its clone stood.
The record check finds the
figures equal to the ones that run 049 wrote to runs/signoff.csv. The standard-cell energy is recorded as a goal
without a bound (1,300.0 nJ), so it does not decide the verdict (design review row 45).

The own checks are not part of this run. On the same layout every own check passes but the clock estimate, whose aim
misses (run 049), so release 1.6 is not signed off, and that miss stands in the pending list.

.. table:: Release runs

   ==================== ==================== ====================
   item                 run 047 (1.5)        run 050 (1.6)
   ==================== ==================== ====================
   checks passed        29                   29
   setup, worst (SS)    +42.5 ps             +36.3 ps
   hold, worst          +8.3 ps              +7.9 ps
   synthesized cells    93,295               93,629
   power (TT)           146.67 mW            146.86 mW
   minutes              64.3                 50.0
   ==================== ==================== ====================
