Closing build of the boundary registers
=======================================

Run 019 is ``make signoff`` on a clean clone of commit ce933a6 with an empty build folder: the layout from the RTL
to GDS, the whole sign-off run with --record, and the own checks, in 33 minutes in all. It rebuilt tree 17 of run 018
exactly (the same final slack and clock report).

.. code-block:: text

   ck_in: WNS -11.5 ps, TNS -39.9 ps, 15 failing endpoints      (placement, ideal clocks)
   slow  worst setup      5.5 ps, worst hold     24.3 ps
   fast  worst setup    177.8 ps, worst hold      9.8 ps
   FAIL  clocks       12 of 13 items passed, 759 s
           fail port_skew/func/SS/ck_in: 0.037047 ns (at most 0.03395), u_input.port0[5]$_DFF_P_/CLK at 0.374,
           mean 0.411; 4 of 22 port registers over
   SIGNOFF FAIL kelibia_det (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt,
           levels, faults, record

The sign-off's clocks check holds each clock's port registers within 5% of the period of the clock's mean arrival.
Run 016 passed it with the ck_in port registers at 377 to 382 ps and a mean of 406.6 ps. Run 018 moved the registers
that take a reset, an abort or a hop between regions into band C, which raised the ck_in mean to 411.0 ps, while the
port registers stayed at 373 to 380 ps, inside the project's 380 +- 10 ps target, so four of them fall 0.5 to 3 ps
outside the sign-off's window. Tree 19 of run 018 asked for the port registers 4 ps later, but their cells did not
move them and the skew rose, so the item is listed in signoff/pending with its figure. A second whole sign-off run
on the same layout with that list (without --record, 23 minutes) ends as follows:

.. code-block:: text

   OPEN  clocks       12 of 13 items passed, 840 s
   SIGNOFF OPEN kelibia_det (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt,
           levels, faults

From the sign-off report: setup slack +10.1 ps at SS, hold slack +9.5 ps at FF, static IR drop 2.74%, power 157.0 mW
at TT on the workload (estimates, since the SRAM models are abstract), mutants 28 of 30 and 19 of 20 control mutants
caught (the three survivors of runs 013 and 016), coverage 99.8% of lines and 98.98% of branches, 94,492 synthesized
cells and 104,555 placed, die 32,718 um2 at an aspect of 1.6. SLVT is 16.8% of the placed cells.

.. table:: Own checks on the same layout

   ==================== ====== ======================================================================
   check                result figures
   ==================== ====== ======================================================================
   check-floorplan      pass   die 1.6000:1 and 32,718.4 um2, 66.52% at floorplan, 22 macros, chains
   region-report        ran    placed 67.7% west and center, 67.7% east band; at global route 70.8%, 70.3%
   sim-4state           pass   no unknown control output after the reset sequence
   sim-scan             pass   16 chains of 782 to 1035 flops, 0 wrong, 0 unknown
   clock-report         fail   skew 60.4 ps at SS, a scan hop at 60.0 ps; every port register in its
                               window; bands missed (listed in signoff/pending)
   route-gate           pass   no router fault, no negative slack
   equiv                pass   routed netlist equivalent to the RTL
   views, views-check   pass   every view written; 6 of 6 loading sessions passed
   ==================== ====== ======================================================================

.. table:: Crossings in func mode, run 019 (ps)

   ======== ======== ======== ======= ======= ======== ======= =======
   launch   capture  SS setup SS hold SS skew FF setup FF hold FF skew
   ======== ======== ======== ======= ======= ======== ======= =======
   ck_in    ck_in        9.72   33.94   -59.8   298.49    9.78    42.2
   ck_in    ck_div2     45.74   43.11    51.5   301.73   17.97    29.6
   ck_in    ck_div4    179.56   97.41    46.6   366.71   23.62    29.0
   ck_div2  ck_in      318.51  193.43   -30.9   496.63   94.87   -18.9
   ck_div2  ck_div2     31.82   41.69    59.6   498.70   12.27    34.3
   ck_div2  ck_div4    303.73   66.79    58.6   770.82   18.17    39.9
   ck_div4  ck_in        5.52   64.09   -47.0   287.54   21.30   -27.1
   ck_div4  ck_div2    355.19   92.79    53.8   840.20   32.82    34.2
   ck_div4  ck_div4   1287.26   31.79    60.4  1981.46   10.42    41.8
   ======== ======== ======== ======= ======= ======== ======= =======

Setup slack at SS in the flow fell from +25.0 ps (run 016) to +5.5 ps, mostly on ck_in paths whose capture registers
moved into band C. Not run in this build: the sign-off at 8 states, the TT corner in the own checks, and any check of
the GDS beyond the sign-off's DRC and LVS. The release of tag v1.0 (run 017) was not run again on this commit.
