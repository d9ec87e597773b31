Regional clock nodes
====================

Run 015 rebuilt the clock tree around the clock nodes of the revised clock structure (specification, Clocks), after
the RTL change that gives every region a kd_clock_node with registered gate enables (commit 0c6da14). Run 012 had
missed the skew limit with 83.0 ps at SS, because both divided-clock gates sat at the root and 5% OCV acted on 300
to 400 ps of clock path that a ck_in register and a divided register did not share. Seven trees were built and
judged at the clock-tree stage or after routing with the clock report, each from the cause found in the one
before. Figures are worst launch-capture skew with OCV and common-path credit, at SS in func mode.

.. table:: Trees of run 015

   ===== ========================================================= =========== ===================================
   tree  change                                                    skew (ps)   what the report showed
   ===== ========================================================= =========== ===================================
   1     the tree builder's own tree through the gates, each       not judged  divided trees 35 to 180 ps late
         node's gates then moved onto one net                                  once moved; repair at -123 ps
   2     gate trees first, then the trunk to the gates alone,      220.9       functional gates left beside their
         without the time behind them                                          enable logic, 80 um from their
                                                                               registers; stats bank trees at 580
   3     functional gates at the centre of their loads, their      78.9        trunk parts near the pin, so 160 ps
         trees built before the node gates                                     of fan-out is uncommon across regions
   4     trunk on cells of its own from the pin to the die         68.3        scan hops 72.7 ps: chains mixed the
         centre, fanned out to one cell per node                               regions by location
   5     chains region by region, bands drawn closer, SRAMs left   97.3        SRAM branches hung before the
         out of the probes                                                     region delays, u_hold's macros at 490
   6     SRAM branches hung after the region delays, routed and    61.3        34 of 190 ck_div4 port registers at
         extracted                                                             438 to 440 ps
   7     divided port targets 3 ps later, crossing band and        66.3        every port register in its window,
         SRAMs 2 to 6 ps later, routed and extracted                           skew worse on ports facing the front
   ===== ========================================================= =========== ===================================

Trees 1 to 5 were judged on the estimated clock wires of the clock-tree stage, trees 6 and 7 on the extracted
routed layout. Tree 6 is kept: its misses are the smaller (1.3 ps of skew and 2 ps of insertion against 4 to 6 ps
of skew), and the closing build (run 016) is its rebuild from an empty build folder.

Tree 6, routed and extracted (make clock-report on 6_final):

.. code-block:: text

   input      ck_in    SS        21   377.1   380.8   382.4  380 +/- 10
   counter    ck_in    SS         2   381.1   381.1   381.1  380 +/- 10
   command    divided  SS       190   438.0   444.3   447.5  450 +/- 10
   func   SS     ck_div2  ck_div4     578   -51.7    61.3  u_stats.u_even[0].u_ram.u_macro -> u_command.cmd_out_data[17]
   func   SS     ck_in    ck_div4     303   -42.6    60.7  u_input.sample_valid -> u_command.stats_request
   func   SS     ck_div4  ck_div4    7435   -60.7    58.6  u_command.payload[29] -> u_params.u_ram0.u_macro/clk
   func   FF     ck_div4  ck_div2    3602   -27.6    40.6  u_params.load_valid -> u_stats.halted
   SS      15176 hops, setup side   -47.4 ..., hold side    52.0 ...
   slow  worst setup     25.0 ps, worst hold     24.0 ps
   fast  worst setup    202.8 ps, worst hold      8.8 ps

.. table:: Before and after

   ====================================== ================= =================
   figure                                 run 012           run 015, tree 6
   ====================================== ================= =================
   worst skew at SS (func)                83.0 ps           61.3 ps
   worst skew at FF (func)                51.8 ps           40.6 ps
   worst scan hop at SS                   not reported      52.0 ps
   ck_in port registers                   379.1 to 382.1    377.1 to 382.4
   ck_div4 port registers                 436.3 to 451.9    438.0 to 447.5
   final setup at SS, hold at FF (flow)   +2.6, +8.8 ps     +25.0, +8.8 ps
   ====================================== ================= =================

What limits it: a pair across regions still carries 35 to 45 ps of OCV (the regional trees are 100 to 170 ps deep
below their node at SS, and the fan-out from the die centre adds about 40 ps a side), so the 70 ps between the
380 ps and 450 ps targets can cross a region boundary only in steps of 15 to 20 ps, and the worst pairs are the
ones that join the front or u_stats to the port registers of u_node_control. The synchronized resets and aborts
leave u_clocks from one band into every region (design review finding 25); the register in each region that would
take them is designed but not built. Tree 7 showed that moving the port registers into their window costs skew on
the same pairs, so the two misses trade against each other at this structure.
