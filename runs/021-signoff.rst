Closing build with the port window and repair margins
=====================================================

Run 021 is ``make signoff`` on a clean clone of commit 41e5923 with an empty build folder: the layout from the RTL
to GDS, the whole sign-off run with --record, and the own checks, in 32.5 minutes in all. It rebuilt trial 3 of run
020 exactly (the same final database, byte for byte), and the placement is that of run 019.

.. code-block:: text

   ck_in: WNS -11.5 ps, TNS -39.9 ps, 15 failing endpoints      (placement, ideal clocks)
   slow  worst setup     34.7 ps, worst hold     28.2 ps
   fast  worst setup    183.1 ps, worst hold      8.0 ps
   PASS  clocks       13 of 13 items passed, 913 s
           port_skew/func/SS/ck_in: 0.031303 ns (at most 0.03395), u_input.port1[2]$_DFF_P_/CLK at 0.3793, mean 0.4106
   PASS  slack        36 of 36 items passed, 352 s
   SIGNOFF PASS kelibia_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the port_skew row gone from signoff/pending, nothing is open in the sign-off command's run. From its report:
setup slack +39.6 ps at SS (u_pattern[0] shadow into product_wba), hold slack +11.3 ps at FF in both modes, static
IR drop 2.74% (VSS; 2.66% on VDD), power 157.8 mW at TT on the workload (estimates, since the SRAM models are
abstract), mutants 28 of 30 and 19 of 20 control mutants caught (the three survivors of runs 013 and 016), coverage
99.8% of lines and 98.98% of branches, 94,492 synthesized cells, cell area 15,796 um2, die 32,718 um2 at an aspect
of 1.6. SLVT is 16.8% of the placed cells and 23.2% of the 107,396 standard cells of the final netlist, against the
requirements' 25% (run 019's final netlist had 24.9%).

.. table:: Own checks on the same layout

   ==================== ====== ======================================================================
   check                result figures
   ==================== ====== ======================================================================
   check-floorplan      pass   die 1.6000:1 and 32,718.4 um2, 66.52% at floorplan, 22 macros, chains
   region-report        ran    placed 67.7% west and center, 67.7% east band; at global route 72.5%, 71.4%
   sim-4state           pass   no unknown control output after the reset sequence
   sim-scan             pass   16 chains of 782 to 1035 flops, 0 wrong, 0 unknown
   clock-report         fail   skew 61.6 ps at SS (one pair); scan hops within 59.7 ps; every port
                               register in its window; bands missed (listed in signoff/pending)
   route-gate           pass   no router fault, no negative slack
   equiv                pass   routed netlist equivalent to the RTL
   views, views-check   pass   every view written; 6 of 6 loading sessions passed
   ==================== ====== ======================================================================

.. table:: Crossings in func mode, run 021 (ps)

   ======== ======== ======== ======= ======= ======== ======= =======
   launch   capture  SS setup SS hold SS skew FF setup FF hold FF skew
   ======== ======== ======== ======= ======= ======== ======= =======
   ck_in    ck_in       40.12   35.21   -58.3   305.83   11.72    42.9
   ck_in    ck_div2     51.25   35.76    52.4   314.60   15.58    30.0
   ck_in    ck_div4    172.37   83.06    47.0   364.18   24.06    29.2
   ck_div2  ck_in      335.49  183.51   -31.1   501.39   91.64   -19.0
   ck_div2  ck_div2     52.16   40.97    60.0   515.68   11.84    35.0
   ck_div2  ck_div4    358.43   66.69    59.3   794.32   18.33    39.8
   ck_div4  ck_in       34.67   69.69   -48.6   304.92   22.94   -26.5
   ck_div4  ck_div2    417.89  100.42    53.8   876.93   35.32    34.1
   ck_div4  ck_div4   1289.98   33.70    61.6  1982.62   10.99    42.4
   ======== ======== ======== ======= ======= ======== ======= =======

.. table:: Before and after

   =========================================== ======================== ========================
   figure                                      run 019                  run 021
   =========================================== ======================== ========================
   sign-off verdict (current pending list)     OPEN (clocks)            PASS
   ck_in port registers to the clock's mean    37.0 ps (33.95 allowed)  31.3 ps
   ck_in port registers and counter            373.3 to 387.8 ps        378.3 to 386.3 ps
   setup slack at SS, sign-off                 +10.1 ps                 +39.6 ps
   hold slack at FF, sign-off                  +9.5 ps                  +11.3 ps
   worst skew, SS (clock report)               60.4 ps                  61.6 ps
   worst scan hop, SS                          60.0 ps                  59.7 ps
   power at TT                                 157.0 mW                 157.8 mW
   cell area                                   15,478 um2               15,796 um2
   =========================================== ======================== ========================

The repair to 30 ps of setup and 12 ps of hold added 318 um2 of cells (2.1%) and 0.8 mW. The skew of the one pair
over 60 ps, u_params.record into u_command.response_here, moved from 60.4 to 61.6 ps (run 020 explains why the
response registers cannot move in steps finer than their delay cells). Not run in this build: the sign-off at 8
states, the TT corner in the own checks, and any check of the GDS beyond the sign-off's DRC and LVS. The release
sign-off (``--release``) was not run on this commit.
