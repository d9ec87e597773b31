Closing build with the branched clock tree
==========================================

Run 024 is ``make signoff`` on a clean clone of commit 927ce7e with an empty build folder: the layout from the RTL
to GDS, the whole sign-off run with --record, and the own checks, in 38.4 minutes in all. It rebuilt tree 22 of run
023 exactly (the clock-tree database is the same byte for byte), and the placement is that of runs 019 and 021.

.. code-block:: text

   slow  worst setup     35.3 ps, worst hold     29.4 ps
   fast  worst setup    176.1 ps, worst hold      9.3 ps
   PASS  clocks       13 of 13 items passed, 896 s
           port_skew/func/SS/ck_in 0.029081 ns (at most 0.03395), u_input.port1[2]$_DFF_P_/CLK at 0.3814, mean 0.4104
   PASS  slack        36 of 36 items passed, 355 s
           setup/func/SS 0.040932 ns (at least 0), u_align0.low_product[1][3]$_DFF_P_/QN to u_align0.low_sum[14]$_DFF_P_/D
           hold/func/FF 0.009746 ns (at least 0), u_hold.write_pointer[4]$_SDFFE_PP0P_/QN to u_hold.u_ram1.u_macro/waddr_in[4]
   PASS  ir           2 of 2 items passed, 1066 s
   SIGNOFF PASS kelibia_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the sign-off's report: setup slack +40.9 ps at SS, hold slack +9.7 ps at FF in both modes (into an address pin
of a u_hold macro, which the repair does not pad), static IR drop 2.74% (VSS; 2.66% on VDD), power 157.6 mW at TT on
the workload (estimates, since the SRAM models are abstract), mutants 28 of 30 and 19 of 20 control mutants caught
(the three survivors of runs 013 and 016), coverage 99.8% of lines and 98.98% of branches, 94,492 synthesized cells,
107,290 placed cells, cell area 15,718 um2, die 32,718 um2 at an aspect of 1.6. The ck_in port registers are 29.1
ps from the clock's mean arrival, against 33.95 ps allowed (run 021: 31.3 ps).

.. table:: Own checks on the same layout

   ======================= ====== ===================================================================
   check                   result figures
   ======================= ====== ===================================================================
   check-floorplan         pass   die 1.6000:1 and 32,718.4 um2, 66.52% at floorplan, 22 macros,
                                  16 chains
   region-report           ran    placed 67.7% west and center, 67.7% east band; at global route
                                  72.1% and 71.1%
   sim-4state              pass   no unknown control output after the reset sequence
   sim-scan                pass   16 chains of 782 to 1035 flops, 0 wrong, 0 unknown
   clock-report            fail   bands missed (B 961, C 617, D 1012 and G 2 registers outside);
                                  skew within 60 ps everywhere (55.5 ps at SS, 42.5 ps at FF), scan
                                  hops within 58.2 ps, every port register in its window
   clock-estimate          pass   estimated less extracted 22.5, 16.7, 22.7 and 19.8 ps against the
                                  plan's 21, 15, 21 and 19 ps (and its self-test)
   vt-report               pass   SLVT 20,166 of 107,290 standard cells, 18.80%
   route-gate              pass   no router fault, no negative slack
   equiv                   pass   routed netlist equivalent to the RTL
   views, views-check      pass   every view written; 6 of 6 loading sessions passed
   ======================= ====== ===================================================================

.. table:: Crossings in func mode, run 024 (ps)

   ======== ======== ======== ======= ======= ======== ======= =======
   launch   capture  SS setup SS hold SS skew FF setup FF hold FF skew
   ======== ======== ======== ======= ======= ======== ======= =======
   ck_in    ck_in       35.31   36.57    55.5   311.13   11.72    42.5
   ck_in    ck_div2     65.48   43.28    47.1   319.96   16.77    26.4
   ck_in    ck_div4    167.58   90.40    44.5   372.99   21.73    28.7
   ck_div2  ck_in      336.55  179.47   -32.8   507.76   85.78   -17.2
   ck_div2  ck_div2     72.32   46.24   -51.0   513.34   12.92   -28.4
   ck_div2  ck_div4    297.17   66.14    51.8   783.43   16.67    34.0
   ck_div4  ck_in       35.93   69.72   -43.5   305.06   24.90    32.5
   ck_div4  ck_div2    381.37   91.97    46.6   865.67   31.56    30.5
   ck_div4  ck_div4   1247.80   38.85   -52.8  1965.52    9.27    34.2
   ======== ======== ======== ======= ======= ======== ======= =======

In shift mode ck_shift to ck_shift has 8313.40 ps of setup and 36.57 ps of hold at SS, and its worst scan hop is
58.2 ps.

.. table:: Before and after

   =========================================== ======================== ========================
   figure                                      run 021                  run 024
   =========================================== ======================== ========================
   worst skew, SS (clock report)               61.6 ps                  55.5 ps
   worst skew, FF                              42.9 ps                  42.5 ps
   worst scan hop, SS                          59.7 ps                  58.2 ps
   ck_in port registers and counter            378.3 to 386.3 ps        381.2 to 383.9 ps
   divided port registers                      447.4 to 454.2 ps        440.6 to 454.9 ps
   ck_in port registers to the clock's mean    31.3 ps                  29.1 ps
   registers outside their band                2,311 (D 187)            2,592 (D 1,012)
   setup slack at SS, sign-off                 +39.6 ps                 +40.9 ps
   hold slack at FF, sign-off                  +11.3 ps                 +9.7 ps
   SLVT share of the final standard cells      23.2%                    18.8%
   power at TT                                 157.8 mW                 157.6 mW
   cell area                                   15,796 um2               15,718 um2
   =========================================== ======================== ========================

The clock report passes on every skew, hop and port window and fails on the arrival bands alone, for the reasons
that run 023 gives. More registers lie outside their band than in run 021: the other divided registers of
u_stats, u_trellis and u_params now sit 1 to 6 ps under band D, where they sat at its edge, while bands A and C
gained. Hold at FF is 1.6 ps lower than in run 021 with the same repair margin of 12 ps; its worst path
ends on a macro pin. Not run in this build: the sign-off at 8 states, the TT corner in the own checks, and any check
of the GDS beyond the sign-off's DRC and LVS.
