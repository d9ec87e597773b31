Closing build of release 1.5
============================

Run 046 is ``make signoff`` on a clean clone of commit 6c84f05 with an empty build folder, in 101.8 minutes (6,110
s): the layout from the RTL to GDS, its whole sign-off, the own checks, every start cycle of the statistics reset
sweep, the power breakdown and the hand-off views. The target ended with status 2, because two own checks failed.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 4264 s
           note: not a full proof: 3293 of 49342 compare points rest on 20000 random cycles
   SIGNOFF PASS kelibia_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw 146.67, macro_power_mw 96.36, workload_ns 25742.08, cell_energy_nj 1295.1
   clock-report failed
   clock-estimate failed
   PASS  SLVT 24,651 of 104,365 standard cells (23.62%), limit 26,091 (25%)
   views check: 6 of 6 sessions loaded from build/views

The layout is the one of run 045: the clock report's sessions of the two runs are the same line for line, and the
clock-tree database of commit 2a84daf, which reads each leaf's arrival once, is the same byte for byte.

Clock items
-----------

.. code-block:: text

   FAIL  pair skew -61.1 ps in shift at SS (u_bank.u_pattern[9].u_unit.sample_b[5]$_DFF_P_ ->
         u_bank.u_pattern[10].u_unit.metric1[10]$_DFF_P_), setup side, scan hop, domains ck_in to ck_in,
         regions u_bank.u_pair[4].u_node to u_bank.u_pair[5].u_node
   FAIL: 1 misses

.. table:: Port registers at SS, func mode

   ============ ======= ===================== ===============
   group        count   arrival               window
   ============ ======= ===================== ===============
   input        21      377.0 to 381.0 ps     380 +- 10 ps
   sync         1       379.0 ps              380 +- 10 ps
   counter      2       378.9 ps              380 +- 10 ps
   command      190     442.7 to 451.5 ps     450 +- 10 ps
   output       7       447.8 to 451.5 ps     450 +- 10 ps
   ============ ======= ===================== ===============

The worst functional pair is 59.9 ps at SS, from u_clocks.count[1] into the enable register of u_bank.u_pair[3]. The
clock estimate fails its bias check (u_node_params 5.3 ps off its figure) and its aim of 53 ps and 7 ps (470 predicted
items). Both stand in the pending list with their causes (runs/045-third-tree.rst).

Power
-----

.. table:: Standard-cell power by group at TT over the bench workload, mW

   ============== ============== ==============
   group          run 041 (1.4)  run 046 (1.5)
   ============== ============== ==============
   clock          12.53          11.36
   sequential     19.14          19.23
   combinational  20.98          19.72
   total          52.65          50.31
   ============== ============== ==============

The standard cells take 50.31 mW, 1,295.1 nJ over the 25,742 ns of the workload, 82.2% of release 1.3's 1,576.0 nJ,
against at most 90% (1,418.4 nJ). The macros take 96.36 mW. The clock group fell by 1.2 mW with 163 fewer cells in
the tree (1,386), and the combinational group by 1.3 mW with 3,273 fewer standard cells after repair.

Own checks
----------

.. table:: Own checks on the layout of run 046

   ======================= ======= =========================================================
   check                   result  figures
   ======================= ======= =========================================================
   check-floorplan         pass    66.29% at floorplan; placed and routed chains with the
                                   synchronizer and enable rules
   region-report           pass    west and center 71.0%, east band 69.9% at global route
   sim-4state              pass    RESET CHECK PASS in both runs
   sim-scan                pass    SCAN FLUSH PASS on the routed database
   clock-report            fail    one scan hop at 61.1 ps
   clock-report-selftest   pass    each moved item found behind the layout's miss
   clock-estimate          fail    u_node_params 5.3 ps off its bias; 470 items past the
                                   53 ps aim
   clock-estimate-selftest pass    each moved item and the missed bias
   vt-report               pass    SLVT 23.62% of 104,365 standard cells
   route-gate              pass    0 router faults, no failing endpoint
   equiv                   pass    EQUIVALENT
   stats-sweep             pass    148 start cycles of a clear of every row, each reset
   power-breakdown         pass    group sums equal the sign-off's figures
   views, views-check      pass    6 of 6 sessions
   ======================= ======= =========================================================

.. table:: Before and after

   ========================== =================== ===================
   item                       run 041 (1.4)       run 046 (1.5)
   ========================== =================== ===================
   sign-off verdict           PASS, 28 checks     PASS, 28 checks
   setup at SS                +45.0 ps            +42.5 ps
   hold, worst corner         +9.4 ps             +8.3 ps (shift, FF)
   static IR drop             2.74%               2.74%
   final standard cells       107,638             104,365
   SLVT                       24.01%              23.62%
   standard-cell energy       1,355.3 nJ          1,295.1 nJ
   clock report               15 misses           1 miss
   ========================== =================== ===================
