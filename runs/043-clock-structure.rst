First layout of the revised clock structure
===========================================

Run 043 is the flow from placement to GDS on the release 1.4 RTL with the first form of the revised clock structure,
judged with the clock report and the clock estimate on the routed, extracted layout. It changed five things against
the tree of run 041:

- the enable register of every node's divided gate gets delay cells ahead of it, on its node's free-running ck_in
  branch, up to band B;
- the enable registers form one segment of their own in the ck_in scan chains, between u_node_control and u_clocks,
  so that no hop joins an enable register to a register behind a data gate;
- a divided crossing register that faces a divided port register (u_command.step, u_output.cross_valid and 30 more)
  goes from band C to band E;
- a divided port cell that falls short of its window gets delay cells ahead of it;
- the flow's SLVT bound counts the clock tree's SLVT cells (895 on this layout), as the Vt report does.

The clock plan kept the biases of runs 021 and 023 (15, 21, 21 and 19 ps).

A first attempt stopped in the clock-tree stage: on the new placement the tree builder built the trees below the
div4 gates of pairs 1 and 4 from inverter pairs (clkbuf_1_0__f__016889_ became CKINVDCx6p67, and with those barred,
INVx13 and INVx5), which neither the plan nor the clock report follows. Inverters are now barred while the gates'
trees are built and released before the trunk; barring them for the trunk too made it 17 levels deep instead of 8.

Result
------

The estimate at the clock-tree stage predicted 4 items past their limits. Extraction found 29:

.. code-block:: text

   FAIL  port register u_input.port0[7]$_DFF_P_ (input) at 390.7 ps at SS, outside 380 +/- 10 ps
   ... 20 more reader port registers up to 394.2 ps
   FAIL  port register u_clocks.sync_q$_DFF_P_ (sync) at 399.4 ps at SS, outside 380 +/- 10 ps
   FAIL  port register u_clocks.count[0]$_DFF_P_ (counter) at 399.3 ps at SS, outside 380 +/- 10 ps
   FAIL  pair skew 60.4 ps in func at SS (u_trellis.valid_pipe[10]$_SDFF_PP0_ -> u_output.cross_valid[1]$_SDFF_PP0_),
         hold side, functional link, domains ck_div2 to ck_div4, regions u_node_trellis to u_node_control
   FAIL  pair skew 66.1 ps in shift at SS (u_bank.u_pattern[3].u_unit.white_a[0][6]$_DFF_P_ ->
         u_bank.u_pattern[5].u_unit.product_aa[2]$_DFF_P_), hold side, scan hop, ...
   FAIL  pair skew 62.9 ps in shift at SS (u_bank.u_pattern[9].u_unit.residual_b[3]$_DFF_P_ -> ...metric1[10]), ...
   FAIL  pair skew 61.5 ps in shift at SS (u_bank.u_pattern[7].u_unit.product_waa[1][14]$_DFF_P_ -> ...), ...

Every miss of run 041 inside the bank and u_command is gone. The enable registers of the pairs read 392 to 407 ps,
the hops into them are within 59.9 ps, and opcode[3] into step is below the 45 ps watch line. The misses that are
left have four causes.

- The whole tree landed 3 to 9 ps later than the plan aimed. The estimate less extraction fell from run 041's
  figures to 14.8 ps on the registers (19 assumed), 12.2 ps on the port registers (15), 11.9 ps on the reader port
  registers (21) and 17.6 ps on the macros (21). Band C read 420.9 ps on average against 412, band E 441.3 against
  422.
- The divider counter and the div_sync registers (399.4 ps) hang on the u_clocks node, which sits on the second
  branch of the control regions. That branch took a delay cell for the other nodes' registers, and the port
  registers' own cell, which can feed no higher than their gate's output, could no longer reach 380 ps.
- Band E in u_node_control overshot by 11 ps more than the rest: its group cells, one for about 20 registers, were
  tuned from a leaf 5 to 10 ps short of the target, and the shortest of them adds 12 to 17 ps.
- The three bank hops join a register of band B at the end of one pair's stretch of the chain to one of band C at
  the start of the next, across regions.

Node biases
-----------

Measured by node, the estimate less extraction ranged from 10.5 ps (u_bank.u_pair[5]) to 20.2 ps (u_bank.u_pair[0]).
Against run 041, eleven of the fifteen nodes moved by more than 1.5 ps relative to the figure of every register,
u_bank.u_pair[5] by 6.3 ps, so a node's own figure holds for the next layout only where it stayed put. The clock
plan's bias table (flow/clock_biases.tsv, written by scripts/clock_biases.py from runs 041 and 043) keeps a node's own
figure only for the four nodes that moved by 1.5 ps or less, and the class figures of run 043 for the rest.

A test of the estimate's wire model found that the placed clock nets take the signal wire figures, and that cutting
their resistance to a third moved the divider counter's arrival by 1.7 ps only, so the wire resistance does not
account for the biases.

.. table:: Before and after, SS

   ================================= =================== ===================
   item                              run 041             run 043
   ================================= =================== ===================
   clock report misses               15                  29
   worst func pair                   62.0 ps             60.4 ps
   worst scan hop                    85.7 ps             66.1 ps
   enable registers of the pairs     359 to 379 ps       392 to 407 ps
   reader port registers             382.9 to 386.5 ps   390.7 to 394.2 ps
   divider counter                   387.7 ps            399.3 ps
   command port registers            434.2 to 454.0 ps   449.6 to 456.9 ps
   SLVT, every standard cell         24.01%              24.0% at the flow's bound
   ================================= =================== ===================

The fixes that followed are in run 044.
