Closing build of the abort and empty-pass mend
==============================================

Run 049 is ``make signoff`` on a clean clone of commit aff2d5e with an empty build folder, in 62 minutes: the layout
from the RTL to GDS, its whole sign-off, the own checks, every start cycle of the statistics reset sweep, the power
breakdown and the hand-off views. The target ended with status 2, because the clock estimate failed.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2736 s
           note: not a full proof: 3295 of 49342 compare points rest on 20000 random cycles
   SIGNOFF PASS kelibia_det: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=146.86 ... setup_slack_ns=0.03629 hold_slack_ns=0.007897 ... cell_energy_nj=1300
   clock-estimate failed
   PASS  SLVT 24,461 of 105,629 standard cells (23.16%), limit 26,407 (25%)
   timed resets: 148 of rst_all in STATS_CLEAR of every row
   views check: 6 of 6 sessions loaded from build/views

The lock check was not applicable, because the clone stood where no specification lock is found beside it. The
release run (run 050) compares it.

The layout is that of run 048: the placed database and the final DEF of the two runs are the same byte for byte. The
own checks give its figures again. The clock report finds no item past its limit (59.5 ps worst pair, 59.2 ps worst
scan hop, port registers at 377.6 to 380.4 ps and 448.0 to 455.2 ps), and the clock estimate holds its biases within
4.2 ps and misses its aim with 494 predicted items. check-floorplan (placed and routed), region-report, the four-state
reset run, the scan flush, both clock self-tests, the Vt report, the route gate, equivalence, the statistics reset
sweep, the power breakdown, the views and the views check pass.

.. table:: Release 1.5 against this build

   ============================= ==================== ====================
   item                          run 046 (1.5)        run 049
   ============================= ==================== ====================
   setup, worst (SS)             +42.5 ps             +36.3 ps
   hold, worst (shift, FF)       +8.3 ps              +7.9 ps
   standard-cell energy          1,295.1 nJ           1,300.0 nJ
   standard-cell power (TT)      50.31 mW             50.50 mW
   power, all (TT)               146.67 mW            146.86 mW
   synthesized cells             93,295               93,629
   cell area                     15,473 um2           15,570 um2
   clock report misses           1                    0
   own checks failed             2                    1 (clock estimate)
   make signoff                  101.8 minutes        62 minutes
   ============================= ==================== ====================

The energy is 82.5% of release 1.3's 1,576.0 nJ, within the cap of 1,418.4 nJ, and 4.9 nJ above run 046. The
workload run is unchanged, so the difference comes from the new synthesis and placement of the changed RTL, which
was not broken down further. The standard cells take 11.13 mW in the clock tree, 19.18 mW in the registers and
20.20 mW in the combinational cells (power breakdown).
