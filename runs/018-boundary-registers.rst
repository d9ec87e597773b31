Boundary registers and trees 8 to 19
====================================

Run 016 left three classes of launch-capture pairs over the 60 ps skew bound, each a register of another region
facing a port register of u_node_control, and 34 of the 190 command port registers below their window: raising
the port registers into the window would have widened all three classes. Run 018 put a register of the control
region on each of those paths (commits 3a5560f and 65b5f51, RTL changes after freeze), tried the per-region reset
registers of design review finding 25, and built twelve trees on the new netlist. Figures are the worst
launch-capture skew with 5% OCV and common-path credit at SS, in func mode unless marked, from the clock report.
Trees 8 to 10 were judged at global route on estimated wires, the others routed and extracted.

.. code-block:: text

   run 016: skew 61.3 ps  u_stats.u_even[0].u_ram.u_macro -> u_command.cmd_out_data[17]  (hold side)
            60.7 ps       u_command.payload[27] -> u_params.u_ram0.u_macro/clk           (setup side)
            60.7 ps       u_input.sample_valid -> u_command.stats_request                (hold side)
            command port registers 438.0 to 447.5 ps (34 below 440)

.. list-table:: Trees of run 018
   :header-rows: 1

   * - tree
     - change
     - skew (ps)
     - what the report showed
   * - 8
     - response, write-data and in_pass registers in the control region; a reset and abort register for each region
     - 74.1 (grt)
     - the bank's pair reset registers were left unread by an edit slip, so reset reached the bank from u_clocks
   * - 9
     - regional reset registers with the crossing registers; divided gates of u_clocks at 430 ps
     - 68.1 (grt)
     - the divider counter into the front's abort register; a port register (the statistics request) into u_stats
   * - 10
     - moved registered in u_clocks; the statistics request ends after the last word; both ends of the joint vector's hop in band C
     - 81.6 (grt)
     - the statistics region 24 ps late: its reset registers sat at the die centre, and the gate tree reached out to them
   * - none
     - regional registers placed beside their gates, with keep and then dont_touch
     - stopped
     - synthesis moved the readers of all eight pair registers onto pair 0's register, and did so in every domain; the registers were taken out of the RTL
   * - 11
     - reader port register without reset; regional registers gone
     - 64.5
     - the hop from u_joint into u_hold, the operand port registers into u_params (62.6), the parameter read valid into the command state (60.8); 3 port registers at 434 to 438 ps
   * - 12
     - both ends of the hop into u_hold in band C; crossing registers of u_clocks at 410 ps; enable registers lifted; port targets 4 and 7 ps later, with a cell for any port register short of its window; operand and the parameter store's status through registers (commit 65b5f51)
     - 95.6
     - the enable registers, each moved behind a cell of its own, got a sharper slew and came out up to 50 ps earlier
   * - 13
     - enable registers left beside their gates
     - 67.8
     - two statistics macros 20 ps later than the others into the response registers; pair 0's framing early
   * - 14
     - response registers with the registers beside the ports; early leaves of the bulk levelled (none qualified)
     - 65.5
     - pair 0's framing into u_pairing; the synchronized reset into pair 0
   * - 15
     - every register that takes a reset or an abort in band C
     - 61.9
     - the parameter record into the response registers; the div_sync stages into the enable registers (61.3); every port in its window
   * - 16
     - the div_sync stages with the ck_in port registers; the registers beside the ports at 424 ps
     - 66.8
     - the response registers got no cell and sat at 418 ps, under the two late macros
   * - 17
     - the registers beside the ports back at 428 ps
     - 60.4
     - the parameter record into the response registers; a scan hop from a pair's enable register at 60.0 in shift mode
   * - 18
     - the enable registers lead their region in the scan chains; the response registers 2 ps earlier
     - not judged
     - the tree builder put a clock inverter (CKINVDCx5p33) into a gate tree, which the clock report does not follow, so the report stopped with an error; both changes were dropped
   * - 19
     - the ck_in port registers 4 ps later, after the sign-off's port window failed on tree 17 (run 019)
     - 64.7
     - the input port registers stayed at 372.5 to 378.5 ps (their cells did not move later), only the counter and the div_sync stages moved, and the div_sync phase into u_delay rose to 64.7 ps; dropped

Tree 17 is the closing tree, rebuilt exactly by run 019 from a clean clone. Its report, after routing and
extraction:

.. code-block:: text

   input      ck_in    SS        21   373.3   378.2   379.9  380 +/- 10
   counter    ck_in    SS         2   387.8   387.8   387.8  380 +/- 10
   command    divided  SS       190   448.2   453.0   455.6  450 +/- 10
   output     divided  SS         7   451.5   452.0   452.8  450 +/- 10
   func SS ck_div4 ck_div4 -54.0 60.4 u_params.record[10]$_DFF_P_ -> u_command.response_here[10]$_DFF_P_
   func SS ck_div2 ck_div2 -58.7 59.6 u_hold.pair_b[11]$_DFF_P_ -> u_stats.read_noise[0][1][8]$_DFF_P_
   SS 15385 hops, hold side 60.0 (u_bank.u_pair[5].u_node.div4.enable$_DFF_P_ -> u_bank.u_pattern[13].u_unit.metric0[3]$_DFF_P_)
   slow  worst setup      5.5 ps, worst hold     24.3 ps
   fast  worst setup    177.8 ps, worst hold      9.8 ps

.. table:: Run 016 against tree 17

   =========================================== ======================== ========================
   figure                                      run 016                  tree 17
   =========================================== ======================== ========================
   worst launch-capture skew, SS               61.3 ps                  60.4 ps
   pairs over 60 ps, SS (func)                 3 classes                1 pair class
   worst scan hop, SS                          52.0 ps                  60.0 ps
   ck_in port registers and counter            377.1 to 382.4 ps        373.3 to 387.8 ps
   command and output port registers           438.0 to 447.5 ps        448.2 to 456.3 ps
   flow's final setup slack, SS                +25.0 ps                 +5.5 ps
   flow's final hold slack, FF                 +8.8 ps                  +9.8 ps
   =========================================== ======================== ========================

What limits it. The response registers face the parameter record (410 ps) and the statistics macros (418 to 446
ps), which span 36 ps, and a pair across regions carries 30 to 40 ps of OCV, so no band for them meets both sides by
more than a few ps; the leaf cells move a group in steps of 8 to 15 ps, which is as coarse as the margin (tree 16 put
them at 418 ps, tree 15 at 433 to 439 ps). The enable registers sit beside their gates and arrive 20 to 30 ps ahead
of their region's bulk, which a scan hop out of a region can expose. The estimated clock wires read 5 to 28 ps later
than the extracted ones, by region, so each change of the netlist moves single pairs by several ps.

Failed or unchecked. The per-region reset registers of design review finding 25 could not be held apart through
synthesis and were taken out (design review, row 25). The clock report and the clock plan follow buffer-only trees;
tree 18 showed that the tree builder may insert a clock inverter, which stops the report (a check that cannot run
fails), and nothing in the flow forbids it. Setup slack at SS fell from +25.0 to +5.5 ps in the flow's final report;
the sign-off figures are in run 019, where the sign-off's own port window on ck_in failed (the port registers 37.0
ps ahead of the clock's mean arrival, against 33.95 ps), since the registers moved into band C raised the mean.
