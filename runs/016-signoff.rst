Closing build and sign-off
==========================

Run 016 is ``make signoff`` on a clean clone of commit 70eb29a with an empty build folder: the layout from the RTL
to GDS (11 minutes on 8 threads), the whole sign-off run with --record, and the own checks, in 38 minutes in all. It
rebuilt tree 6 of run 015 exactly (the same final slack and clock report), so its figures stand for that layout.

.. code-block:: text

   ck_in: WNS -17.0 ps, TNS -130.1 ps, 21 failing endpoints      (placement, ideal clocks)
   [INFO DRT-0199]   Number of violations = 0.
   slow  worst setup     25.0 ps, worst hold     24.0 ps
   fast  worst setup    202.8 ps, worst hold      8.8 ps
   SIGNOFF PASS kelibia_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the sign-off report: setup slack +31.6 ps at SS, hold slack +8.7 ps, static IR drop 2.66% on VDD and 2.75% on
VSS, power 155.5 mW at TT on the workload (all three estimates, since the SRAM models are abstract), mutants 28 of
30 and 19 of 20 control mutants caught, coverage 99.8% of lines and 98.95% of branches, 93,382 synthesized cells, die
32,718 um2 at an aspect of 1.6.

.. table:: Own checks on the same layout

   ==================== ====== ======================================================================
   check                result figures
   ==================== ====== ======================================================================
   check-floorplan      pass   die 1.6000:1 and 32,718.4 um2, 66.11% at floorplan, 22 macros, chains
   region-report        ran    placed 67.0% west and center, 67.1% east band; at global route 70.9%, 71.1%
   sim-4state           pass   no unknown control output after the reset sequence (0 of 256 cycles)
   sim-scan             pass   16 chains of 782 to 1035 flops, 256 bits each, 0 wrong, 0 unknown
   clock-report         fail   skew 61.3 ps at SS (40.6 at FF); 34 of 190 command-port registers at
                               438.0 to 440 ps; bands missed (listed in signoff/pending)
   route-gate           pass   no router fault, no negative slack
   equiv                pass   routed netlist equivalent to the RTL
   views, views-check   pass   every view written; 6 of 6 loading sessions passed
   ==================== ====== ======================================================================

The crossing table of the hand-off views was written again after commit b1af545, which corrected the clock report's
register slack search; the first table of this run gave the same slack for several clock pairs.

Not run in this build: the sign-off at 8 states, the TT corner in the own checks, and any check of the GDS beyond
the sign-off's DRC and LVS.
