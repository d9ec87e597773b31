Closing build of release 1.3
============================

Run 036 is ``make signoff`` on a clean clone of commit 90ef0d7 with an empty build folder, in 130.2 minutes (7,812
s): the layout of release 1.1 from the RTL to GDS with its whole sign-off and own checks, then the ECO of release 1.2
on the routed 1.1 database with its own sign-off and own checks, the check that the patched bench fails on the
frozen RTL, the whole statistics reset sweep, and the hand-off views of the ECO layout. The target ended with status
0, with every step passing.

.. code-block:: text

   SIGNOFF PASS kelibia_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   eco: 27 cells added, 32 fill cells removed
   eco: 52 nets routed again
   PASS  frozen       7 of 7 items passed, 687 s
   PASS  rtl          7 of 7 items passed, 3904 s
           note: not a full proof: 3300 of 49339 compare points rest on 20000 random cycles
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS kelibia_det-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   timed resets: 148 of rst_all in STATS_CLEAR of every row
   views check: 6 of 6 sessions loaded from build/views
   exit 0 seconds 7812

The final DEFs of both layouts are byte for byte those of run 031, and the record check wrote the same 16 figures of
each configuration to runs/signoff.csv, which stayed unchanged. The ECO configuration's rtl check, now at a patience
of 10 (run 034), kept its first reading and passed in 65 minutes, which sets the length of the ECO sign-off.

.. table:: Own checks

   ======================= ========== ========== =========================================================
   check                   1.1        ECO        figures (ECO layout)
   ======================= ========== ========== =========================================================
   check-floorplan         pass       pass       1.6000:1, 32,718.4 um2, 66.52% at floorplan
   region-report           pass       (not run)  as in run 031
   sim-4state              pass       pass       RESET CHECK PASS in both runs
   sim-scan                pass       pass       SCAN FLUSH PASS
   clock-report            pass       pass       skew 55.5 ps at SS and 42.5 ps at FF, scan hops 58.2 ps,
                                                 ck_in ports 381.2 to 383.9 ps, divided ports 440.6 to
                                                 455.2 ps
   clock-report-selftest   pass       (not run)  every moved item fails
   clock-estimate          pass       pass       predicted 54.8 ps at SS, 44.7 ps at FF, scan hop 57.5 ps;
                                                 biases within 1.7 ps of the plan
   clock-estimate-selftest pass       (not run)  every judged item and the bias miss fail
   vt-report               pass       pass       SLVT 20,166 of 107,317 standard cells, 18.79%
   route-gate              pass       pass       0 router faults, no failing endpoint
   equiv                   pass       pass       ECO netlist EQUIVALENT to the patched RTL
   eco-bench-frozen        n/a        pass       reset_stats fails on the frozen RTL (cmd_out word 1:
                                                 expected 4b440210, got 4b440110)
   eco-sweep               n/a        pass       reset_stats_full, 148 start cycles of a clear of every row
                                                 for each reset kind
   views, views-check      n/a        pass       6 of 6 sessions
   ======================= ========== ========== =========================================================

.. table:: Before and after (ECO configuration)

   =================================== ======================= =======================
   item                                run 031                 run 036
   =================================== ======================= =======================
   sign-off verdict                    FAIL, rtl               PASS, 29 checks
   rtl check                           4 of 6 items, 1,795 s   7 of 7 items, 3,904 s
   clock estimate report               FAIL on the bands       PASS on the items
   start cycles of the clear sweep     40 of 148               148 of 148 (eco-sweep)
   make signoff                        83.8 min, status 2      130.2 min, status 0
   =================================== ======================= =======================

The figures of the ECO layout are those of run 031: setup +40.9 ps at SS, hold +9.7 ps at FF, 107,317 cells
(94,375 synthesized), 18.79% SLVT, 157.6 mW at TT, 2.74% static IR drop, 27 cells added and 128 nets rerouted.
