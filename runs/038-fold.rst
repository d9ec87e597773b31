Baseline of release 1.4: the fold
=================================

Run 038 is ``make signoff`` on a clean clone of commit 0ebb40c with an empty build folder, in 124 minutes. The
commit folds the release 1.2 change (STATUS.stats_cut and ID version 2) into the RTL, the reference model and the
bench, writes the cases again, copies the locked bench and cases in, runs the rtl check at a patience of 10 and adds
the statistics reset sweep and the standard-cell energy goal. Nothing of the power work is in it. The layout is new
from synthesis on, at the outline fixed at freeze.

Before the run, ``signoff run signoff/kelibia_det.toml --only lock,design,bench`` on the fold passed (lock 3 of 3,
bench 15 of 15), so the bench and cases equal the locked ones.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 5602 s
   SIGNOFF PASS kelibia_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw 155.774, macro_power_mw 96.357, workload_ns 25742.08, cell_energy_nj 1529.53
   PASS  SLVT 26,069 of 105,487 standard cells (24.71%), limit 26,371 (25%)
   FAIL  1 of 1 sync port registers outside 380 +/- 10 ps at SS (392.4 to 392.4)
   FAIL  1 of 190 command port registers outside 450 +/- 10 ps at SS (439.3 to 454.1)
   FAIL  skew 61.7 ps from ck_in to ck_in in func at SS (u_input.start_next$_SDFF_PP0_ -> u_command.in_pass_local$_DFF_P_)
   FAIL  skew -68.9 ps from ck_div4 to ck_div4 in func at SS (u_command.delay[4]$_SDFFE_PP0P_ -> u_delay.active_delay[4]$_SDFFE_PP0P_)
   FAIL  skew -64.1 ps from ck_in to ck_in in shift at SS (u_pairing.even_valid$_SDFF_PP0_ -> u_node_stats.div4.enable$_DFF_P_)

The sign-off passes, and the rtl check, now at a patience of 10, keeps its first reading and proves the folded RTL
(design review row 43). It took 93 minutes, which sets the length of a sign-off of this level. The standard-cell power
is 59.42 mW against 61.22 mW on the release 1.3 layout, with the same workload of 25,742 ns, since the new placement
and repair differ.

The fold alone does not keep the requirements' clock items. The clock report lists 16 misses, which come down to
these: the div_sync port register and the counter arrive at 392.3 to 392.4 ps, past the window of 380 +- 10 ps, one
of 190 command port registers at 439.3 ps, and the pairs reach up to 68.9 ps against 60 ps (a delay setting of
u_command into u_delay's active copy, 68.9 ps, a start register of u_input into the command region's in_pass copy,
61.7 ps, and scan hops from u_pairing into the enable register of the statistics node, 64.1 ps, and from the enable
registers of two bank pairs into the next pair, 61.4 and 60.6 ps). The clock estimate predicts the same items at the
clock-tree stage within 5 ps, and its biases agree with the plan's (16.4 ps at the port registers and 20.3 ps
elsewhere, against 15 and 19). The misses therefore come from the tree that the plan builds on the new placement,
not from the estimate. The release 1.3 tree met these items by 1.8 to 4.5 ps, and the new placement moves the node
cells and the leaves that the plan tunes by about as much. The self-tests of both reports fail as well, since each
first runs the report on the layout as it is.

The other own checks pass: the floorplan (66.55% at floorplan), four-state reset, scan flush, Vt mix (24.71% SLVT, up
from 18.79%, because repair on this placement took more SLVT cells), route gate, equivalence and the whole statistics
reset sweep (148 start cycles of each reset kind).

.. table:: Release 1.3 against the fold

   ========================== =================== ===================
   item                       run 037 (1.3)       run 038 (fold)
   ========================== =================== ===================
   sign-off verdict           PASS, 30 checks     PASS, 28 checks
   setup at SS                +40.9 ps            +37.6 ps
   hold at FF                 +9.7 ps             +11.1 ps
   standard-cell power        61.22 mW            59.42 mW
   standard-cell energy       1,576.0 nJ          1,529.5 nJ
   SLVT                       18.79%              24.71%
   clock report               pass                16 misses
   ========================== =================== ===================
