Port buffers, input hold and a tree in one band
===============================================

Run 010 took commit 58b2cf4 (the fixes of run 009) to GDS and ran sign-off's slack, electrical, clocks and
parasitics checks on it. Run 011 built the same commit with the clock plan's targets changed so that every
register off the port groups, crossing or not, aimed at one band near 410 ps.

Run 010
-------

Placement read -20.3 ps on ck_in and -16.0 ps on ck_div2 with ideal clocks before repair, within 5% of each period
(34 ps and 68 ps). The router finished without a fault and the final report met setup and hold at both corners. The
parasitics, clocks and electrical checks passed (electrical only failed on the pending row of the slew fault, which
no longer occurs). Shift-mode hold moved from the scan inputs to the command inputs:

.. code-block:: text

   PASS  clocks       13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   fail hold/shift/SS: -0.014893 ns (at least 0), cmd_in_data[6] to u_command.operand[6]$_SDFFE_PP0P_/D

In func mode each command input has one delay of 1350 ps, so the flow never saw the zero minimum delay that shift
mode gives every input. The flow's constraints now give each input that minimum as well (01e25f1).

The clock report measured the ck_in port registers at 368.6 to 370.6 ps and the divided port registers at 437.7 to
450.0 ps, and a worst launch-capture skew of 90.4 ps at SS (u_command.operand to u_stats.read_row, ck_div4 to
ck_div2). At FF every pair stayed within 56 ps.

Run 011
-------

With one band for all registers off the port groups the worst skew rose to 94.9 ps, the ck_in port registers
spread from 354.3 to 387.4 ps, and the ck_div4 port registers fell to 433.1 ps. The skew comes mostly from 5% OCV
on clock paths that part near the root (30 to 40 ps at SS for any pair), which one band does not remove. The change
was dropped, and the ck_in port registers of the run 010 tree were aimed 5 ps later instead (eca7f1a).

.. table:: Clock report at SS

   ================================= ================ ================ ================
   figure                            run 009          run 010          run 011
   ================================= ================ ================ ================
   ck_in port registers              370.5 to 377.5   368.6 to 370.6   354.3 to 387.4
   divided port registers            440.3 to 450.3   437.7 to 450.0   433.1 to 450.1
   worst launch-capture skew         83.5             90.4             94.9
   sign-off port-register window     failed (37.7)    passed           not run
   ================================= ================ ================ ================
