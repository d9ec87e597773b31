Enable registers of the bank nodes (trial)
==========================================

With the data gates, the datapath of each pattern unit lies one gate below its pair's ck_in branch, and the delays
that the clock plan puts behind the branch gate bring that datapath to its band. The enable register of the pair's
ck_div4 gate hangs on the branch itself, beside the gates, so it arrives 40 to 60 ps ahead of the datapath. On the
layout of commit 29fc4dc (run 041, the shared enable) the clock report gives, among its misses:

.. code-block:: text

   FAIL  skew -62.0 ps from ck_in to ck_in in func at SS (u_clocks.sync_prev$_DFF_P_ -> u_bank.u_pair[5].u_node.div4.enable$_DFF_P_)
   FAIL  skew 70.0 ps from region u_bank.u_pair[5].u_node to u_bank.u_pair[5].u_node in shift at SS (u_bank.u_pair[5].u_node.div4.enable$_DFF_P_ -> u_bank.u_pattern[10].u_unit.product_ab[4]$_DFF_P_)
   FAIL  scan hop -85.7 ps in shift at SS (u_bank.u_pattern[4].u_unit.sample_b[5]$_DFF_P_ -> u_bank.u_pair[3].u_node.div4.enable$_DFF_P_)

The enable registers of pairs 1 to 7 read 385.4 to 405.2 ps (late arrival at SS), against 437 to 452 ps for the
datapath registers of the same pairs.

The trial gave each node enable register that the plan leaves more than 5 ps short of the band of the other ck_in
registers a chain of delay cells ahead of it, its last cell tuned to the band, after the plan's last group delays.
The clock-tree stage was run again on the placement of run 041, and the clock estimate judged the result. The plan
brought 8 enable registers to their band, and the estimate's misses went from 15 to 13:

.. table:: Clock estimate at the clock-tree stage, SS

   ============================================== ============= =============
   item                                           run 041 tree  trial
   ============================================== ============= =============
   sync_q into the enable register of pair 5      -63.1 ps      within 60 ps
   enable register of pair 5 into its datapath    71.2 ps       within 60 ps
   scan hop into the enable register of pair 3    -82.5 ps      -67.2 ps
   phase[1] of u_clocks into u_delay              64.4 ps       64.4 ps
   opcode[3] into step, u_command                 -64.3 ps      -64.3 ps
   scan hop from the enable register of u_hold    61.5 ps       61.5 ps
   command port registers                         436.1 ps      436.1 ps
   ============================================== ============= =============

The trial mends the pairs of the bank's enable registers in function but leaves the scan hop into pair 3 and every
miss outside the bank, which are those of the fold's own placement (run 038). It was not routed, and it is not in
the flow. The closing build stays on the tree of run 041, and the misses stand in the pending list.
