Layout of the abort and empty-pass mend
=======================================

Run 048 is ``make final`` and the own checks on commit 0960dc3, the first layout of the RTL that mends two faults of
release 1.5 at the decision output. The flow, its settings and the clock plan's biases are those of release 1.5.

Faults and fix
--------------

- A ck_div2 reset while the groups of a pass left could put dec_mark[1] on the last group sent. The reset clears the
  trellis valids, and the gap reached u_output's crossing register one ck_div4 edge later, while abort_div4 took the
  same reset through two ck_div4 registers (reset_div2_div4, then abort_div4). When the synchronizer rose on an edge
  that both divided clocks share, u_output read the gap as the natural end of the pass. abort_div4 now loads the
  synchronized ck_div2 reset directly, so it rises on or before the edge that brings the gap.
- A pass that ends by its J0 decides no bit and sends no group, so u_output never set its pass flags and STATUS never
  showed that the pass had ended. u_command now keeps a pass open from the rise of in_pass until pass_done, an abort
  or the end of its drain, and sets pass_done and sync_miss at the end of the drain of a pass still open.
- Pass flags that reach u_command in the first cycle of an abort come from a last group that left before it, since
  u_output sends nothing while abort_div4 is high. They were dropped, and now stand.

The bench cases that show both faults fail on release 1.5 and pass on this RTL:

.. code-block:: text

   BENCH FAIL reset_div2: pass 16 group 15 (groups.txt line 1402): expected bits a mark 0, got bits a mark 2
   BENCH FAIL sync_slots: cmd_out word 53: expected 000600a0 (stimulus line 445), got 00060000

On release 1.5 eight of the sixteen new reset_div2 passes fail, four in mid-pass and four after the last sample slot,
all with dec_mark = 2 on the last group sent. Every bench run, reset_stats_full included, passes on commit 0960dc3.

Layout
------

The flow took 13.1 minutes from synthesis to GDS on 8 threads, 9.5 of them in the clock-tree stage. Global routing
ends with 27 gcell edges over their adjusted capacity, all with free tracks, which the flow's gate counts as no
overflow, and detailed routing ends with no violation. The flow's final timing is +30.3 ps setup at SS and +8.5 ps
hold at FF.

The clock report finds no item past its limit:

.. code-block:: text

   func   SS     ck_in    ck_in     17041   -55.1    59.5  u_clocks.count[0]$_DFF_P_ -> u_node_front.div4.enable$_DFF_P_
   func   SS     ck_div4  ck_div4    7349   -53.9    59.5  u_clocks.abort_div4$_SDFF_PP1_ -> u_output.dec_mark[0]$_SDFF_PP0_
   SS      15387 hops, setup side   -51.9 (...), hold side    59.2 (u_bank.u_pattern[14].u_unit.square_b[1][15]$_DFF_P_ -> u_pairing.even[74]$_DFF_P_)
   PASS: 0 misses

The clock estimate's bias check holds: every class and node of the plan agrees with extraction within 4.2 ps, inside
the 5 ps allowance. None agrees within 1 ps, so the prediction is held to 53 ps and 7 ps inside the windows, and 459
predicted pairs (57.8 ps worst, the divider counter into u_node_front's enable register) and 35 predicted command port
registers (up to 453.7 ps) pass that aim, so the report fails. u_node_trellis read 10.9 ps against its 15.1 ps, and
u_bank.u_pair[4] 14.1 against 17.5.

The other own checks pass: check-floorplan on the placed and the routed database (66.34% at floorplan), the
four-state reset run, the scan flush through all 16 chains of the routed database, the route gate, the Vt report
(SLVT 24,461 of 105,629 standard cells, 23.16%) and equivalence of the routed netlist with the RTL.

.. table:: Release 1.5 against run 048, SS unless marked

   ============================= ==================== ====================
   item                          run 046 (1.5)        run 048
   ============================= ==================== ====================
   clock report misses           1                    0
   worst functional pair         59.9 ps              59.5 ps
   worst scan hop                61.1 ps              59.2 ps
   ck_in port registers          377.0 to 381.0 ps    377.6 to 380.4 ps
   divided port registers        442.7 to 451.5 ps    448.0 to 455.2 ps
   clock estimate bias check     5.3 ps off: fails    within 4.2 ps: holds
   clock estimate aim            470 items            494 items
   flow setup (SS), hold (FF)    n/a                  +30.3 ps, +8.5 ps
   SLVT, every standard cell     23.62%               23.16%
   standard cells, final         104,365              105,629
   ============================= ==================== ====================

The tree was not changed, so the clock report's pass rests on where this placement put the leaves: the worst pairs
are within 0.5 to 0.8 ps of the limit, and the biases still move by up to 4.2 ps between layouts. The clock report
row leaves the pending list, and the clock estimate's stays with these figures.
