Layout of the phase-move mend
=============================

Runs 051 to 053 are the first layouts of the RTL that keeps a phase move in STATUS through a ck_in or ck_div2
reset (commit 83df915). The synchronized ck_in reset had cleared the move's timer in u_clocks, so a phase-moving
div_sync rise captured while rst_ck_in_n was low, or up to 2 ck_in cycles before the pin was first sampled low,
never set STATUS.phase_moved. The timer is now cleared by the synchronized ck_div4 reset, which also clears STATUS.
The change moves four register resets, and synthesis gives a new netlist, so the placement is new.

The bench's div_sync run fails on release 1.6 at both sizes, in 54 of the 60 cases of a ck_in reset around a phase
move (every offset from 15 cycles before the capture to 2 after it) and in 15 of the 30 cases of a ck_div4 reset, and
passes on this RTL:

.. code-block:: text

   BENCH FAIL div_sync: cmd_out word 575: expected 00020008 (stimulus line 2090), got 00020000

Run 051: the tree of release 1.6
--------------------------------

``make final`` on commit 83df915 took 13 minutes from synthesis to GDS on 8 threads, with the clock plan's biases of
release 1.6 (measured on runs 043 and 044). Detailed routing ends with no violation, and the flow's final timing is
+34.3 ps setup at SS and +3.9 ps hold at FF. Every own check passes but the two clock reports. The clock report
lists 1,125 items past the limit:

.. code-block:: text

   FAIL  pair skew -63.9 ps in func at SS (u_params.record[112]$_DFF_P_ -> u_bank.u_pattern[10].u_unit.shadow[112]$_DFF_P_), setup side, functional link, domains ck_div4 to ck_div4, regions u_node_params to u_bank.u_pair[5].u_node
   SS      15387 hops, setup side   -67.6 (u_hold.word_valid$_SDFFE_PP0P_ -> u_bank.u_pattern[0].u_unit.residual_a[13]$_DFF_P_)
   FAIL: 1125 misses

The clock estimate had predicted these items 5.5 and 8.8 ps better than extraction, and its bias check failed on three
items up to 7.2 ps off the plan (u_bank.u_pair[5] measured 19.0 ps against 11.8, u_bank.u_pair[3] 11.8 against 18.8,
the reader port registers 20.7 against 14.0). The biases follow the placement, and this one is new, so the tree aimed
every band with figures of other layouts.

Runs 052 and 053: biases of the same placement
----------------------------------------------

``make clock-biases`` measured the biases on the routed layout of run 051, and the flow built the tree again from the
same placement (run 052). Every bias then agreed with extraction within 2.3 ps, and 47 items were left: 15 command
port registers behind one group cell (clock_group7904) at 460.2 to 460.7 ps, the pairs from u_command.reset_logic
into them at 60.4 to 60.9 ps, and one ck_div2 pair at 60.1 ps (u_trellis.decision[1] into
u_stats.request_decision[1]). The biases of run 052 then built run 053 from the same placement. Its clock report has
no miss, with 3.8 ps left on the worst pair and 5.5 ps on the worst scan hop:

.. code-block:: text

   func   SS     ck_in    ck_div4     306   -30.6    56.2  u_command.in_pass_local$_DFF_P_ -> u_command.cmd_in_ready$_SDFF_PP0_
   func   SS     ck_div2  ck_div2   26093   -48.1    55.5  u_trellis.valid_pipe[10]$_SDFF_PP0_ -> u_stats.request_valid$_SDFF_PP0_
   SS      15387 hops, setup side   -51.2 (...), hold side    54.5 (u_pairing.branch[410]$_DFF_P_ -> u_stats.request_valid$_SDFF_PP0_)
   PASS: 0 misses

The clock estimate's bias check holds with every bias within 2.3 ps of extraction, but not within 1 ps, so its
prediction is held to 53 ps and 7 ps inside the windows. 23 predicted pairs (57.6 ps worst, u_trellis.decision[1] into
u_stats.request_decision[1]) and 69 predicted port registers (the reader port registers at 383.0 ps against 380 +/- 3)
pass that aim, and the estimate fails as in release 1.6. The biases of run 052 are committed as the clock plan's
(commit f6d85ae).

Run 054: group cells that drive nothing
---------------------------------------

Five clock-tree buffers of run 053 drove nothing (clock_group7855 and four more, BUFx4 cells on clock leaves of
u_node_control). Each was the group cell of divided port registers that the clock plan later found short of their
window and moved to a cell of their own (clock_port_fix_0 to clock_port_fix_4), which left the group cell without a
sink. Release 1.6 had one such buffer. The plan now takes out every tree buffer that such a move empties (commit
cb7f975), and run 054 built the tree again on the same placement with the same biases. The tree holds 1,489 cells
instead of 1,494, no buffer drives nothing, and the clock report still has no miss:

.. code-block:: text

   func   SS     ck_div2  ck_div2   26093   -48.9    56.5  u_trellis.decision[1]$_DFF_P_ -> u_stats.request_decision[1]$_DFF_P_
   SS      15387 hops, setup side   -51.5 (...), hold side    55.7 (u_pairing.branch[410]$_DFF_P_ -> u_stats.request_valid$_SDFF_PP0_)
   PASS: 0 misses

Its clock estimate holds every bias within 2.6 ps and, as in run 053, fails its aim (23 pairs and 74 port registers).
Its first run was started beside the clock report, read that report's files half-written and refused them (2079 pair
lines where the watch line gives 2401), so it was run again once the clock report had finished.

A ``make signoff`` on a clean clone of commit f6d85ae, started on the tree of run 053, was stopped in its sign-off
run when this tree replaced it. ``make signoff`` on a clean clone of commit cb7f975 is run 055.

.. table:: Release 1.6 against runs 051 to 054, SS unless marked

   ============================= ============ ============ ============ ============ ============
   item                          run 049      run 051      run 052      run 053      run 054
   ============================= ============ ============ ============ ============ ============
   biases from                   043, 044     043, 044     051          052          052
   clock report misses           0            1,125        47           0            0
   worst functional pair         59.5 ps      63.9 ps      60.9 ps      56.2 ps      56.5 ps
   worst scan hop                59.2 ps      67.6 ps      59.6 ps      54.5 ps      55.7 ps
   ck_in port registers          377.6-380.4  376.3-382.4  383.1-383.6  380.5-381.8  380.2-380.9
   divided port registers        448.0-455.2  446.6-455.7  448.3-460.7  443.6-454.9  443.2-454.6
   worst bias error              4.2 ps       7.2 ps       2.3 ps       2.3 ps       2.6 ps
   buffers that drive nothing    1            n/a          n/a          5            0
   ============================= ============ ============ ============ ============ ============

The flow's final timing was +34.3 ps setup at SS and +3.9 ps hold at FF in run 051, +30.1 and +4.8 ps in run 052 and
+36.9 and +5.7 ps in run 053. Not run on runs 051 to 054: the sign-off command, the statistics reset sweep and the power
breakdown, which run 055 gives for the layout of run 054. The other own checks ran on run 051 only, and runs 051 and
052 were not checked for buffers that drive nothing.
