Branches for the regions that exchange data
===========================================

Run 023 is five trial trees on the netlist and placement of run 021 (commit 41e5923; the placement was rebuilt
bit for bit), each built from the clock-tree stage to GDS and judged with the clock report on the extracted layout.
It follows the trace of run 022, which put the excess OCV on the clock paths below the common point of pairs across
regions.

The structure. The regions that trade data across the die, u_stats, u_hold, u_params, the control region and
u_clocks, now hang on a branch cell of their own below the trunk's fan-out, and u_params, the control region and
u_clocks on a second branch inside it. The delay that all the regions of a branch need goes behind its cell, so it is
shared, and their clock paths part below it. Before, every node hung on a leaf of the trunk's fan-out and carried its
delay behind its own cell. In tree 22 the second branch takes one delay cell, the node of u_params none of its own
(it had two), the control region one (three) and u_clocks two (four).

Fixes that the trials needed:

- The leaves of each clock are taken after the delays by region. A delay cell that overshoots is taken out again, and
  with the branches one such removal took a leaf net that the list still held, which stopped the first build.
- The group cells are placed a second time after the retune, and for every leaf at least 5 ps short of its target
  (it was 8 ps). Tree 20 left some pattern-unit leaves of u_bank.u_pair[0] 7 ps short at the plan, and the retune
  then moved them earlier, so u_pattern[0].metric0[8] sat at 395.6 ps against the 426 ps of the u_pairing register it
  faces.

.. table:: Trees on the placement of run 021 (extracted, SS unless marked)

   ===== ======================================= ========= ======================================= =============
   tree  change                                  worst     worst pair                              flow setup /
                                                 skew                                              hold FF
   ===== ======================================= ========= ======================================= =============
   17    the tree of run 021                     61.6      u_params.record into                    +34.7 / +8.0
                                                           u_command.response_here
   20    branches                                62.9      u_pattern[0].metric0[8] into            +33.3 / +4.9
                                                           u_pairing.even[8]
   21    tree 20, group cells again after the    65.8      the same pair                           +38.0 / +5.8
         retune
   22    tree 21, group cells for leaves 5 ps    55.5      u_pattern[0].metric1[1] into            +35.3 / +9.3
         short                                             u_pairing.even[13], and u_node_front
                                                           into u_node_control
   24    tree 22 with every group aimed at the   70.7      u_command.operand_local[4] into         +34.0 / +8.4
         centre of its band                                u_stats.read_row[11]
   ===== ======================================= ========= ======================================= =============

.. table:: Tree 17 against tree 22, region pairs at SS

   =============================================== ========== ==========
   pair                                            tree 17    tree 22
   =============================================== ========== ==========
   u_node_params into u_node_control               61.6       52.6
   u_node_hold into u_node_stats                   60.0       46.1
   u_node_stats into u_node_control                59.3       51.8
   u_clocks.u_node into u_node_control             58.7       51.1
   u_bank.u_pair[0].u_node into u_node_trellis     51.1       55.5
   u_node_front into u_node_control                56.3       55.5
   worst scan hop                                  59.7       58.2
   ck_in port registers and counter                378.3-386.3 381.2-383.9
   divided port registers                          447.4-454.2 440.6-454.9
   =============================================== ========== ==========

Each tree was judged first with the clock report at the clock-tree stage, on estimated wires, and then routed.
The estimate did not rank the trees reliably: it read the worst pair up to 9 ps off the extracted figure, in both
directions, so every tree within a few ps of the limit at the clock-tree stage was routed and judged on the
extracted layout.

.. table:: Worst skew at SS, clock-tree stage against extracted (ps)

   ===== ============================================== ==============================================
   tree  clock-tree stage                               extracted
   ===== ============================================== ==============================================
   17    65.3 (u_clocks.count[0] into                   61.6 (u_params.record into response_here;
         u_node_front.div4.enable)                      the u_clocks pair 56.7)
   20    65.4 (the same pair)                           62.9 (u_pattern[0] into u_pairing)
   21    57.2 (u_pattern[0] into u_pairing)             65.8 (the same pair)
   ===== ============================================== ==============================================

Tree 22 is the fourth structure. Every launch-capture pair is within 60 ps in both modes at SS (55.5 ps worst) and FF
(42.5 ps worst), every scan hop too (58.2 ps), and every port register is in its window. Its clock report, in part:

.. code-block:: text

   func   SS     ck_in    ck_in     21390   -49.9    55.5  u_bank.u_pattern[0].u_unit.metric1[1]$_DFF_P_ -> u_pairing.even[13]$_DFF_P_
   func   SS     ck_div2  ck_div4    1094   -42.6    51.8  u_stats.read_bank$_SDFFE_PP0P_ -> u_command.response_ahead[23]$_DFF_P_
   func   SS     ck_div4  ck_div4    7539   -52.8    52.6  u_command.align1_high[8]$_SDFFE_PP0P_ -> u_align1.active_taps[32]$_SDFFE_PP0P_
   SS      15385 hops, setup side   -47.5, hold side    58.2 (u_bank.u_pair[5].u_node.div4.enable$_DFF_P_ -> u_bank.u_pattern[13].u_unit.metric0[3]$_DFF_P_)
   FAIL  961 of 3573 B other ck_in registers off crossing paths outside 385 to 405 ps at SS
   FAIL  617 of 9009 C registers and macros on any path between domains outside 410 to 425 ps at SS
   FAIL  1012 of 2640 D other divided-clock registers outside 415 to 440 ps at SS
   FAIL  2 of 194 G other divided-clock port registers outside 445 to 455 ps at SS

The bands. The bands are still missed, in three ways. The plan places the last stage of u_joint and the registers
that take it (u_joint.vector at 411 ps, the pattern units' sample registers, u_hold.staged) with the crossing
registers on purpose, and the response registers beside the divided port registers. The band table counts the first
kind with the other ck_in registers (band B) and the response registers in band C, where they sit at 430 to 436 ps.
Then the plan's own targets for the other divided registers (414 ps), the registers beside the divided port
registers (422 ps) and the crossing ck_in registers of u_clocks (404 ps) lie outside their bands, so u_stats.bank[].kept,
u_trellis.metric and survivor and u_params.record sit at 409 to 415 ps against band D's 415 ps. And a group of
crossing registers in three pairs sits 1 to 2 ps under 410 ps. Tree 24 aimed every group at the centre of its band,
with the biases measured below. That moved the crossing registers 5.5 ps and the other divided registers 13.5 ps
later against the ck_in bulk, and the skew rose to 70.7 ps, so it was dropped.

The estimate. The plan works on placement estimates of the clock wires and aims each group at its routed target plus
a bias. Against the extracted tree, the clock-tree stage's estimate read later by these means:

.. table:: Estimated at the clock-tree stage less extracted after routing, SS (ps)

   ==================================== ========== ========== ============
   registers                            tree 17    tree 20    plan's bias
   ==================================== ========== ========== ============
   reader port registers                20.6       21.0       21
   other port registers, counter        14.2-15.1  14.2-15.0  15
   macros                               22.0-22.5  20.9-21.2  21
   other registers                      18.8-19.5  17.7-19.5  19
   ==================================== ========== ========== ============

The branches changed the tree's shape and moved these by at most 1.2 ps, so the plan now names each bias by its
measured figure (it had 13 ps for every register, with 8 ps more for the macros and 20 ps for the reader ports), and
the targets are written as routed arrivals. The estimated targets are unchanged by this. The new clock estimate
report checks the means again in every build.

Failed or not judged. A first build barred inverters from the tree builder while it built the trees, to keep them
out of the clock trees. The tree builder then built another trunk (35 buffers with 14 leaves, against 7 with 6), the
nodes arrived 40 to 87 ps later, and the build stopped on the destroyed net above, so inverters are instead refused
at the end of the plan: a tree with a clock inverter stops the flow. That check was run once on the clock-tree
database of tree 22 with an inverter put between a leaf and u_command.reset_logic, and it stopped with "inverter
bad_clock_inverter on clock net clock_group7902". Tree 23 (band centres with the old biases) was not judged, because a
stopped build had left its tree builder running into the same build folder. The FF corner of the bands and the TT
corner were not looked at.
