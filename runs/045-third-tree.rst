Third layout of the revised clock structure
===========================================

Run 045 is the flow from placement to GDS of commit 7a0eb81, with the fixes that run 044 called for:

- The cap for the ck_in port registers applies to the delay of their branch and node cell only. The trunk keeps the
  delay that the other registers need, three cells as in run 043, so that it stays common path.
- The ck_in port registers and the divider counter aim at 381 ps.
- The class biases are the mean of runs 043 and 044 (14.0, 12.5, 18.3 and 15.8 ps). Ten nodes that moved by 1.5 ps
  or less between the two keep their own figure.
- Inside each region the chains run by band: band B, then the crossing registers of band C, then band E, and the
  reverse in every other region along the data flow. A hop between regions then joins registers of one band. The
  sink groups are worked out at placement for this, from the same script as at the clock-tree stage.

Result
------

The clock report finds one item past its limit:

.. code-block:: text

   FAIL  pair skew -61.1 ps in shift at SS (u_bank.u_pattern[9].u_unit.sample_b[5]$_DFF_P_ ->
         u_bank.u_pattern[10].u_unit.metric1[10]$_DFF_P_), setup side, scan hop, domains ck_in to ck_in,
         regions u_bank.u_pair[4].u_node to u_bank.u_pair[5].u_node
   FAIL: 1 misses

Every port register is inside its window. The reader port registers are at 377.0 to 381.0 ps, div_sync and the
counter at 379.0 ps, the command port registers at 442.7 to 451.5 ps and the decision port registers at 447.8 to
451.5 ps. Every functional pair is within 60 ps at SS and FF. The one hop joins two crossing registers of band C
across the bank's pairs 4 and 5. The plan aimed pair 5 with its own figure of 11.8 ps from runs 043 and 044, and the
node read 15.6 ps on this layout, so its registers landed about 4 ps early.

The clock estimate fails two ways:

- Its bias check: the node figures moved again. u_node_params read 21.3 ps against 16.0 ps (5.3 off, past the 5 ps
  allowance), u_bank.u_pair[7] 20.5 against 15.9 and u_clocks 15.8 against 10.9. The classes read 15.9, 16.4, 20.8
  and 17.2 ps against 14.0, 12.5, 18.3 and 15.8.
- Its aim: since no figure agrees within 1 ps, the prediction is held to 53 ps and 7 ps, and 470 predicted items pass
  that aim. Most are crossing pairs from u_node_front into the pattern pairs 1, 5 and 6.

The other own checks pass on this layout:

- check-floorplan, on the placed and the routed database, with the new chain rules;
- the scan flush, on the routed database;
- the Vt report: SLVT 24,651 of 104,365 standard cells, 23.62%;
- the route gate: no router fault and no failing endpoint;
- both clock self-tests.

The clock-tree stage took 22.2 minutes, against 14.9 in run 041.

.. table:: The three layouts of the revised structure, SS

   ============================= ============== ============== ==============
   item                          run 043        run 044        run 045
   ============================= ============== ============== ==============
   clock report misses           29             97             1
   worst functional pair         60.4 ps        61.0 ps        within 60 ps
   worst scan hop                66.1 ps        64.5 ps        61.1 ps
   ck_in port registers          390.7 to 399.4 371.1 to 382.8 377.0 to 381.0
   divided port registers        449.6 to 456.9 445.9 to 456.2 442.7 to 451.5
   estimate less extraction,     14.8 ps        16.9 ps        17.2 ps
   other registers
   ============================= ============== ============== ==============

Cause of the miss that is left
------------------------------

The plan places every band by the estimate less a bias. The bias moves by 2 to 5 ps from one layout to the next, in
the classes and in the nodes, because the placed estimate of a clock net's wires and the router's wires differ by
layout. A node figure taken from earlier layouts then misleads the next one by as much. A pair across regions is
planned with 35 ps of OCV and up to 14 ps of gap, so this error and the group cells' few ps of tuning reach 60 ps on
the closest pairs. Three attempts (runs 043, 044 and 045) closed every miss of run 041 but this one. The release
goes on from this structure, and the miss stands in the pending list with its figure and cause.
