Closing build of release 1.4
============================

Run 041 is ``make signoff`` on a clean clone of commit 29fc4dc with an empty build folder, in 81.3 minutes (4,877
s): the layout from the RTL to GDS, its whole sign-off, the own checks, every start cycle of the statistics reset
sweep, the power breakdown and the hand-off views. The commit holds the fold of run 038 and the data gates of the
pattern units with unit 0's enable (run 039). The target ended with status 2, because four own checks failed.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3110 s
           note: not a full proof: 3295 of 49342 compare points rest on 20000 random cycles
   SIGNOFF PASS kelibia_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw 149.005, macro_power_mw 96.354, workload_ns 25742.08, cell_energy_nj 1355.34
   clock-report failed
   clock-report-selftest failed
   clock-estimate failed
   clock-estimate-selftest failed
   PASS  SLVT 25,843 of 107,638 standard cells (24.01%), limit 26,909 (25%)
   timed resets: 148 of rst_all in STATS_CLEAR of every row
   views check: 6 of 6 sessions loaded from build/views

The record check wrote 17 figures to runs/signoff.csv, the standard-cell energy among them.

Power
-----

The standard cells take 52.65 mW at TT over the bench workload of 25,742 ns, 1,355.3 nJ, which is 86.0% of release
1.3's 1,576.0 nJ (run 037) and meets the target of at most 90%. The workload's length is that of release 1.3, and the
power settings (workload, window, corner and mode) are the sign-off's defaults, as in release 1.3.

.. table:: Standard-cell power by group, mW

   ============== ============== ============== ==============
   group          run 037 (1.3)  run 038 (fold) run 041 (1.4)
   ============== ============== ============== ==============
   clock          17.64          15.58          12.53
   sequential     23.64          23.75          19.14
   combinational  19.94          20.10          20.98
   total          61.22          59.42          52.65
   ============== ============== ============== ==============

Against the fold, the clock group falls by 3.0 mW, since the leaves below the data gates stop with them, and the
sequential group by 4.6 mW, the clock-pin power of the datapath registers between passes. The combinational group
rises by 0.9 mW: synthesis mapped the bank's arithmetic anew, and repair on this placement left more cells (107,638
against 105,487).

Own checks
----------

.. table:: Own checks on the layout of run 041

   ======================= ======= =========================================================
   check                   result  figures
   ======================= ======= =========================================================
   check-floorplan         pass    1.6000:1, 32,718.4 um2, 66.29% at floorplan
   region-report           pass    west and center 72.5%, east band 72.0% at global route
   sim-4state              pass    RESET CHECK PASS in both runs
   sim-scan                pass    SCAN FLUSH PASS
   clock-report            fail    15 misses: 62.0 ps (func, SS), 85.7 ps (scan hop, SS),
                                   8 of 190 command port registers early (434.2 ps)
   clock-report-selftest   fail    the moved items stand behind worse ones on the layout
   clock-estimate          fail    the same items predicted, 64.4 ps and 82.5 ps; biases
                                   18.3 and 16.3 ps against 19 and 15
   clock-estimate-selftest fail    as for the clock report
   vt-report               pass    SLVT 24.01% of 107,638 standard cells
   route-gate              pass    0 router faults, no failing endpoint
   equiv                   pass    EQUIVALENT
   stats-sweep             pass    reset_stats_full, 148 start cycles of a clear of every
                                   row for each reset kind
   power-breakdown         pass    group sums equal the sign-off's figures
   views, views-check      pass    6 of 6 sessions
   ======================= ======= =========================================================

The clock misses are those of the new placement, which the fold alone shows too (run 038), with the enable registers
of the bank added: they hang on their pair's ck_in branch, while the datapath now lies one data gate below it, and
they come 40 to 60 ps ahead of it. The misses stand in the pending list with their figures, and run 040 records a
trial fix of the enable registers at the clock-tree stage.

.. table:: Before and after

   ========================== =================== =================== ===================
   item                       run 037 (1.3)       run 038 (fold)      run 041 (1.4)
   ========================== =================== =================== ===================
   sign-off verdict           PASS, 30 checks     PASS, 28 checks     PASS, 28 checks
   setup at SS                +40.9 ps            +37.6 ps            +45.0 ps
   hold, worst corner         +9.7 ps             +11.1 ps            +9.4 ps
   static IR drop             2.74%               2.74%               2.74%
   synthesized cells          94,375              94,375              93,295
   final standard cells       107,317             105,487             107,638
   SLVT                       18.79%              24.71%              24.01%
   standard-cell energy       1,576.0 nJ          1,529.5 nJ          1,355.3 nJ
   clock report               pass                16 misses           15 misses
   ========================== =================== =================== ===================
