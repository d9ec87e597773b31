Clock OCV trace
===============

Run 022 is a timing run on the extracted layout of run 021 (commit 41e5923, SS, func mode) that reports the launch
and capture clock paths of two register pairs cell by cell, early and late, and again with the derates taken out
(``unset_timing_derate``). It finds where the 30 to 40 ps of OCV on pairs across regions comes from. No layout was
built.

The pairs are the worst of the clock report, u_params.record[115] into u_command.response_here[22] (ck_div4 to
ck_div4, regions u_node_params and u_node_control, hold side), and a pair inside one region, u_command.reset_logic
into u_command.cmd_out_data[2] (both below the ck_div4 gate of u_node_control).

Common point
------------

The timer finds the same common point as the clock report. For the pair across regions it is the output of the
trunk leaf clkbuf_leaf_3_clock_trunk6915, which feeds the node cells of both regions, at 205.3 ps early and 235.2 ps
late. Its common-path credit is 29.9 ps, the late less the early arrival there, and the clock report takes the same
29.9 ps. The two ck_div4 clocks are generated on the outputs of different gates, and the timer still follows their
source paths back through the gates to the shared trunk, so the generated clocks cost no credit. For the pair inside
u_node_control the common point is the first buffer below the gate (clkbuf_0__016810_, 335.4 and 386.5 ps) and the
credit is 51.0 ps, again the same in both.

.. code-block:: text

   u_params.record[115] -> u_command.response_here[22], hold, SS
     launch clock early at the register       380.0
     capture clock late at the register       471.5
     clock reconvergence pessimism            -29.9
     skew (late capture - credit - early launch) 61.6

Below the common point
----------------------

Below the trunk leaf, the launch path runs 174.7 ps (early) and the capture path 236.3 ps (late). The specification
planned 100 to 150 ps a side. The stages below the common point, early for the launch and late for the capture:

.. table:: Clock paths below the common point, ps

   ============================================ ========================= =========================
   stage                                        launch (record, early)    capture (response, late)
   ============================================ ========================= =========================
   node cell (clock_node_24, clock_node_18)     16.2                      18.5
   delay cells behind the node cell             48.6 (2 cells)            85.3 (3 cells)
   ck_div4 gate of the node                     25.6                      22.2
   leaf levels below the gate                   84.3 (buffer, the         82.3 (3 levels)
                                                record's own gate,
                                                2 levels)
   delay cell of the register's group           none                      28.0
   total                                        174.7                     236.3
   ============================================ ========================= =========================

So 162 ps of the 411 ps below the common point is delay that the clock plan adds by region and by group, below the
trunk's first branch. The specification put all padding ahead of the first branch. The plan puts there only what
every node needs (two cells, 46 ps early), and each node gets the rest behind its own cell, because the leaf trees
below the gates differ in depth: the u_node_stats gates reach their sinks through 4 to 6 levels with no delay cell
behind the node, while u_clocks.u_node, with 30 sinks, needs four delay cells to reach the same band.

The arithmetic
--------------

With the derates taken out, the same pair reads 41.1 ps. The record sits at 400.0 ps early and 420.9 ps late, and the
response register at 429.6 and 449.0 ps, so early and late still differ by about 5% of the insertion without any
derate. The kit's libraries give each input pin a capacitance range (rise_capacitance_range and
fall_capacitance_range), and the timer loads every net with the low end of the range for early arrivals and the high
end for late ones. A register clock pin spans 0.32 to 0.45 fF and a clock gate's clock pin 1.39 to 2.07 fF, so the
delay of a clock cell that drives pins more than wire differs by 4 to 8% between early and late before any derate.

.. table:: The skew of the worst pair, taken apart (SS, ps)

   =============================================== ======= =====================================================
   part                                            ps      source
   =============================================== ======= =====================================================
   nominal difference of the two arrivals          28.85   the record at 411.0, the response register at 439.8
   pin capacitance ranges                          12.2    the run without derates less the nominal difference
   5% derate below the common point                20.55   5% of 174.7 + 236.3 ps
   skew                                            61.6
   =============================================== ======= =====================================================

The pair inside u_node_control, with 53 ps (launch, early) and 100 ps (capture, late) below its common point, reads
47.2 ps: 33.9 ps nominal, 5.7 ps from the capacitance ranges and 7.6 ps from the derates.

The 14% spread of early and late arrival at one register, measured in runs 015 to 021, is thus 10% from the derates
and 4 to 5% from the capacitance ranges. The OCV of a pair across regions, 33 ps here, is about 8% of the clock path
below the common point: 5% from the derates and 3% from the capacitance ranges.

Candidates ruled in or out
--------------------------

.. table:: Candidates

   ============================================== ========= =====================================================
   candidate                                      verdict   from
   ============================================== ========= =====================================================
   common point between ck_div4 gates of nodes    out       the timer's credit (29.9 ps) equals the clock report's
   common point between a gate and a ck_in branch out       the in-region pair's credit (51.0 ps) likewise
   the gate's own arc                             minor     25.6 and 22.2 ps, about 2 ps of OCV a side
   the ck_in port's driving cell                  out       shared by every path, above the common point
   delay cells behind each node cell              in        48.6 and 85.3 ps below the common point
   leaf levels below the gate                     in        82 to 84 ps a side, 3 to 6 levels by region
   delay cells of the register groups             in        28.0 ps on the capture side
   macro branches                                 not here  neither register of the worst pair is a macro
   clock wire lengths                             minor     wire delay 0 to 5 ps a stage below the common point
   pin capacitance ranges of the libraries        in        12.2 ps of the 61.6 ps
   ============================================== ========= =====================================================

The capacitance ranges are part of the kit's libraries and the timer applies them as the libraries intend, so the
clock report keeps them. They are not a fault of how a figure is computed, and the specification now budgets about
8% of the clock path below the common point, not 5%.

Not done in this run: the same breakdown at FF, where the pair reads 42.4 ps, and for a macro pair.
