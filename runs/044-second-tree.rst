Second layout of the revised clock structure
============================================

Run 044 is the flow from placement to GDS with the fixes that run 043 and a review of the change called for, judged
with the clock report and the clock estimate on the routed, extracted layout.

- The plan aims with the class biases of run 043 (14.8 ps on the registers, 12.2 on the port registers, 11.9 on the
  reader port registers, 17.6 on the macros), and with a node's own figure only for the four nodes that moved by
  1.5 ps or less between runs 041 and 043.
- The ck_in port registers and the divider counter aim at 380 ps (band A1 and A2), the middle of their window, so that
  the estimate can hold them 7 ps inside it. The enable registers get a band of their own, B1 at 395 ps, 15 ps after
  the counter decode and inside band B's range.
- The delay ahead of a node's gates, on the trunk, its branch and its node cell, brings the gate's output no later
  than the ck_in port registers' target less 25 ps, the room that their own cell needs.
- A group cell whose shortest delay overshoots by more than its leaf fell short is taken out again, as behind a net.
- The enable segment of the scan chains starts with u_node_control's enable registers and ends with u_clocks', so
  that each end hops within one region (the review found the entry hop at 59.9 ps in run 043).
- Port registers keep their class bias on leaves of every node.

Result
------

Every port register is inside its window (reader ports 371.1 to 378.1 ps, div_sync and counter 382.8 ps, command
ports 445.9 to 456.2 ps), and the bank hops of run 043 fell to one at 64.5 ps. But the report found 97 items past
60 ps, 86 of them from u_bank.u_pair[3] into u_node_trellis:

.. code-block:: text

   FAIL  pair skew 61.0 ps in func at SS (u_bank.u_pattern[7].u_unit.metric1[5]$_DFF_P_ ->
         u_pairing.branch[205]$_DFF_P_), hold side, functional link, domains ck_in to ck_div2,
         regions u_bank.u_pair[3].u_node to u_node_trellis
   FAIL  pair skew 64.5 ps in shift at SS (u_bank.u_pattern[9].u_unit.residual_b[3]$_DFF_P_ ->
         u_bank.u_pattern[10].u_unit.metric1[10]$_DFF_P_), hold side, scan hop, ...

Causes:

- The biases moved again. Measured on this layout, the registers read 16.9 ps against the 14.8 ps taken from run 043,
  the reader port registers 16.1 against 11.9, and u_bank.u_pair[3], one of the four nodes kept with their own
  figure, 20.0 against 17.3. Its metric registers landed 2.7 ps early against u_pairing, which faces them across
  regions with 49 ps of planned gap and OCV.
- Capping the trunk's delay for the ports of u_clocks left one delay cell on the trunk where run 043 had three, so
  the delay moved below the first branch into the nodes, where it is uncommon path. The estimate predicted pairs of
  up to 64.0 ps between u_clocks and u_node_front and inside u_node_control from that alone.
- Group cells still land up to 15 ps past their target where a leaf is 10 to 16 ps short, since the shortest cell
  that can drive 20 to 30 registers adds 12 to 20 ps.

.. table:: Estimate less extraction by class, SS, ps

   =============================== ======= ======= =======
   registers                       run 041 run 043 run 044
   =============================== ======= ======= =======
   reader port registers           19.0    11.9    16.1
   other port registers, counter   16.3    12.2    12.9
   macros                          18.2    17.6    18.9
   other registers                 18.3    14.8    16.9
   =============================== ======= ======= =======

The fixes that followed are in run 045: the trunk keeps its delay and only the branch and the node of the ck_in port
registers are capped; the class biases are the mean of runs 043 and 044, and a node keeps its own figure where it
moved by 1.5 ps or less between them; the chains are ordered by band inside each region.
