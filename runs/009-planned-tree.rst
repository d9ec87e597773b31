Planned clock tree and clean routing
====================================

Run 009 took commit dc13120 from synthesis to GDS with the planned clock tree (flow/clock_plan.tcl) and the
statistics macro pairs started on a common M3 and M5 track point, then ran the whole sign-off.

The router finished without a fault, where runs 004 to 008 left 594 to 660 at the backs of two macro pairs, and
LVS found no short. Both pending rows fail now as empty and were removed. The flow's final report met setup and
hold at both corners (3.7 ps setup at SS, 8.3 ps hold at FF).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   slow  worst setup      3.7 ps, worst hold     22.3 ps
   fast  worst setup    188.7 ps, worst hold      8.3 ps
   FAIL  routing      fail pending/*: nothing fails under the pending row kelibia_det:routing:*: remove the row
   FAIL  lvs          fail pending/shorts: nothing fails under the pending row kelibia_det:lvs:shorts: remove the row
   FAIL  electrical   fail pending/slew/*: nothing fails under the pending row kelibia_det:electrical:slew/*

The run also showed four new faults:

* The clock plan named a macro branch cell and its net alike (clock_macro_0), which the netlist cannot hold, so
  every check that reads the routed netlist stopped (rtl, structure, crossings, equiv, gatesim, power, ir,
  parasitics). The nets now have names of their own (e124bfa).
* cmd_out_ready met a logic gate without a buffer, since port buffering passed it by. Every input that meets logic
  now gets a buffer after global placement (7c5acf0).
* Shift-mode hold failed on scan_in[1] into a parameter shadow's SI pin (-10.8 ps at SS, -17.1 ps at FF), since
  the flow never timed the scan inputs. The flow now times them against ck_in with a zero minimum delay (7c5acf0).
  The reset pins passed shift-mode hold with the new exception (dc13120).
* Sign-off's port-register window failed on ck_in: u_input.port0[8] at 367 ps against a ck_in mean of 405 ps,
  37.7 ps apart against 34.

The clock report met the insertion targets at SS for the first time, but broke the skew limit:

.. code-block:: text

   input      ck_in    SS        21   370.5   374.6   377.5  380 +/- 10
   counter    ck_in    SS         2   376.5   376.5   376.5  380 +/- 10
   command    divided  SS       190   440.3   444.6   449.8  450 +/- 10
   func   SS     ck_in    ck_in     22157   -70.5    67.3  u_bank.u_pattern[8].u_unit.product_ab[2] -> ...residual_a[5]
   func   SS     ck_div4  ck_in      6399   -83.5    67.3  u_bank.u_pattern[5].u_unit.shadow[32] -> ...noise_b[1][5]
   func   SS     ck_div2  ck_div4     580   -77.0    82.8  u_stats.u_even[7].u_ram.u_macro -> u_command.cmd_out_data[14]

The plan put crossing registers about 40 ps after the other ck_in registers, and a pattern unit holds both kinds
side by side, so the separation itself broke the limit inside ck_in. The uncommon clock path of a crossing pair
starts near the root, so 5% OCV adds 30 to 40 ps at SS on top of the nominal difference. The next tree holds every
register off the port groups in one band.

.. table:: Run 009 against run 008

   ====================== ================== ==================
   figure                 run 008            run 009
   ====================== ================== ==================
   router faults          594                0
   LVS shorts             2                  0
   insertion, ck_in ports 252 to 261 ps      370.5 to 377.5 ps
   insertion, div ports   252 to 261 ps      440.3 to 450.3 ps
   worst skew, SS         40.0 ps            83.5 ps
   setup at SS (final)    +11.3 ps           +3.7 ps
   shift hold at SS       -30.3 ps (reset)   -10.8 ps (scan_in)
   ====================== ================== ==================
