Closing build of the phase-move mend
====================================

Run 055 is ``make signoff`` on a clean clone of commit cb7f975 with an empty build folder, in 56.9 minutes: the layout
from the RTL to GDS, its whole sign-off, the own checks, every start cycle of the statistics reset sweep, the power
breakdown and the hand-off views. The target ended with status 2, because the clock estimate and its self-test failed.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2564 s
           note: not a full proof: 1910 of 49342 compare points rest on 20000 random cycles
   SIGNOFF PASS kelibia_det: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=146.56 ... setup_slack_ns=0.039569 hold_slack_ns=0.00597 ... cell_energy_nj=1292.4
   clock-estimate failed
   clock-estimate-selftest failed
   PASS  SLVT 19,572 of 106,201 standard cells (18.43%), limit 26,550 (25%)
   timed resets: 148 of rst_all in STATS_CLEAR of every row
   views check: 6 of 6 sessions loaded from build/views

The lock check was not applicable, because the clone stood where no specification lock is found beside it. The
release run (run 056) compares it.

The layout is that of run 054: the placed database and the final DEF of the two runs are the same byte for byte. The
clock report finds no item past its limit (56.5 ps worst pair at SS and 42.2 ps at FF, 55.7 ps worst scan hop, port
registers at 380.2 to 380.9 ps and 443.2 to 454.6 ps), and the clock estimate holds its biases within 2.6 ps and
misses its aim with 23 predicted pairs and 74 predicted port registers, which is the one row of signoff/pending.
check-floorplan (placed and routed, 66.51% at floorplan), region-report, the four-state reset run, the scan flush, the
clock report's self-test, the Vt report, the route gate, equivalence, the statistics reset sweep, the power breakdown,
the views and the views check pass.

The clock estimate's self-test failed in its scan hop case. It moved the first listed hop whose two sides were inside
60 ps, the clock report's limit, to 60.2 ps. On this layout that hop (u_hold.word_valid into
u_bank.u_pattern[0].u_unit.residual_a[13]) already stood at -53.8 ps on its setup side, past the 53 ps that the
estimate holds hops to, so the moved hop failed on both sides and the line that the case looks for was not written.
The estimate's case now takes a hop inside 53 ps on both sides (commit f81ed8c). The self-test on the same layout
then passes, with every case failing as it should, which ran in the working build of run 054 and not in this clone.

.. table:: Release 1.6 against this build

   ============================= ==================== ====================================
   item                          run 049 (1.6)        run 055
   ============================= ==================== ====================================
   setup, worst (SS)             +36.3 ps             +39.6 ps
   hold, worst (shift, FF)       +7.9 ps              +6.0 ps
   standard-cell energy          1,300.0 nJ           1,292.4 nJ
   standard-cell power (TT)      50.50 mW             50.21 mW
   power, all (TT)               146.86 mW            146.56 mW
   static IR drop                2.74%                2.72%
   SLVT, every standard cell     23.16%               18.43%
   synthesized cells             93,629               93,951
   cells, final                  105,629              106,201
   cell area                     15,570 um2           15,666 um2
   clock report, worst pair      59.5 ps              56.5 ps
   clock report, worst scan hop  59.2 ps              55.7 ps
   clock estimate, biases        within 4.2 ps        within 2.6 ps
   rtl check, random points      3,295                1,910
   own checks failed             1 (clock estimate)   2 (clock estimate and its self-test)
   make signoff                  62 minutes           56.9 minutes
   ============================= ==================== ====================================

The energy is 82.0% of release 1.3's 1,576.0 nJ, within the cap of 1,418.4 nJ. The standard cells take 11.37 mW in the
clock tree, 19.12 mW in the registers and 19.72 mW in the combinational cells (power breakdown). The SLVT share fell
by 4.7 points with no change to the flow's Vt settings, so it comes from the new synthesis and repair, which were not
broken down further. The mutant and coverage figures are those of release 1.6 (28 of 30 and 19 of 20 caught, 99.8% of
lines and 98.99% of branches), with the same three survivors.
