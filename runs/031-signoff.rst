Closing build of release 1.2
============================

Run 031 is ``make signoff`` on a clean clone of commit ab96cf1 with an empty build folder, in 83.8 minutes: the
layout of release 1.1 from the RTL to GDS with its whole sign-off and own checks, then the ECO of release 1.2 on the
routed 1.1 database with its own sign-off, own checks and the check that the patched bench fails on the frozen RTL,
and the hand-off views of the ECO layout. The target ended with status 2.

Release 1.1 rebuilt
-------------------

The sign-off gave SIGNOFF PASS with 28 checks passed, and the record check wrote the same 16 figures to
runs/signoff.csv, which stayed unchanged, so the layout equals that of runs 024 and 026. The band table now gives the
clock plan its targets, and the trees came out the same. Every own check passed except the clock estimate report,
which now judges the arrival bands at the clock-tree stage:

.. code-block:: text

   SIGNOFF PASS kelibia_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  band C: 3077 of 8808 registers outside 407 to 417 ps (9 early, 3068 late; 405.3 to 424.4)
   FAIL  band D: 1128 of 3269 registers outside 409 to 419 ps (0 early, 1128 late; 409.1 to 428.8)
   FAIL  facing bands E1 and G: 28 ps apart plus 35 ps OCV (across) is 63 ps, over 55
   clock-estimate failed

The ECO
-------

.. code-block:: text

   eco: 27 cells added, 32 fill cells removed
   eco: 52 nets routed again
   PASS  frozen       7 of 7 items passed, 597 s
   PASS  goals        8 of 8 items passed, 0 s
   FAIL  rtl          4 of 6 items passed, 1795 s
   SIGNOFF FAIL kelibia_det-eco (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults, record
   figures: cells_added=27 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=128

The rtl check failed as in run 030 (592 noise registers of u_stats without a partner in its second reading of the
RTL, and 928 registers and macro inputs behind them), with the [[retimed]] entry of ab96cf1 in place, which did not
reach them. It is listed in signoff/pending from commit 044831b on, as a fault of the command. Every other check of
the ECO configuration passed, equiv and frozen among them.

.. table:: Own checks on the ECO layout

   ======================= ====== ===================================================================
   check                   result figures
   ======================= ====== ===================================================================
   check-floorplan         pass   1.6000:1, 32,718.4 um2, 66.52% at floorplan, 16 chains of 782 to
                                  1035 flops
   sim-4state              pass   RESET CHECK PASS in both runs, on the patched RTL
   sim-scan                pass   SCAN FLUSH PASS on the ECO netlist, stats_cut in chain 3 (998)
   clock-report            pass   skew 55.5 ps at SS and 42.5 ps at FF, scan hops 58.2 ps, ck_in ports
                                  381.2 to 383.9 ps, divided ports 440.6 to 455.2 ps
   clock-estimate          fail   the bands, as on 1.1 (the 1.1 tree stage against the ECO's
                                  extraction; stats_cut left out as added by the ECO)
   vt-report               pass   SLVT 20,166 of 107,317 standard cells, 18.79%
   route-gate              pass   0 router faults, no failing endpoint
   equiv                   pass   ECO netlist EQUIVALENT to the patched RTL
   eco-bench-frozen        pass   reset_stats fails on the frozen RTL (cmd_out word 1: expected
                                  4b440210, got 4b440110)
   views, views-check      pass   every view written from the ECO layout; 6 of 6 loading sessions
   ======================= ====== ===================================================================

.. table:: Release 1.1 against release 1.2, sign-off figures

   ============================= ================ ================
   figure                        1.1 (run 031)    1.2 ECO (run 031)
   ============================= ================ ================
   setup slack, SS               +40.9 ps         +40.9 ps
   hold slack, FF                +9.7 ps          +9.7 ps
   synthesized cells             94,492           94,375 (patched)
   placed cells                  107,290          107,317
   cell area                     15,718 um2       15,721 um2
   wire length                   593,233 um       593,633 um
   power at TT                   157.58 mW        157.58 mW
   timed endpoints               80,551           80,556
   ============================= ================ ================

Not run in this build: the release sign-off (run 032), and CI, which passed on commit e9b9749 in 27.9 minutes on a
clean clone.
