Port window and repair margins
==============================

Run 020 is three trial builds on the placement of run 019 (commit ce933a6, the same netlist and placement), each
from the clock tree to GDS, judged with the clock report and ``signoff run --only clocks,slack`` on its own output
folder. It closed the sign-off's port window on ck_in and brought back the setup margin that run 019 had lost.

The port window. The sign-off holds each clock's port registers within 5% of the period (33.95 ps) of the clock's
mean arrival. In run 019 the ck_in mean was 411.0 ps and four reader port registers sat at 373.3 ps, on a port cell
whose feed net arrives at 333 ps. No single cell of the tuning list brings it to its target from there, so the cell
was left 6 ps short, while the other reader cell reached 379.9 ps. A port cell that ends short of its target now gets
delay cells ahead of it. The u_input cells also read about 20 ps later estimated than extracted, against 12 ps for
the cell of the counter, so they aim at 384 ps with their own bias.

The setup margin. The sign-off's worst setup path in run 019 (+10.1 ps) ran from a parameter shadow of
u_pattern[0] on ck_div4 into its noise registers on ck_in. A timing run on the extracted layouts of runs 016 and 019
shows that paths inside the pattern units and u_align0 lost 15 to 25 ps too, for example white_b to square_b of
u_pattern[7], whose data path grew from 590.9 to 607.3 ps with the new netlist and placement. The repair stopped at
zero slack, so whatever the routing left was the margin. Repairing to 30 ps of setup slack restores it.

.. table:: Trials on the placement of run 019 (SS unless marked)

   ===== ================================ ============ ========== ========= ============== ========== =======
   trial change                           setup flow   hold flow  port gap  setup sign-off hold       skew
                                                                  (ck_in)                  sign-off
   ===== ================================ ============ ========== ========= ============== ========== =======
   019   (run 019)                        +5.5         +9.8 FF    37.0 fail +10.1          +9.5 FF    60.4
   1     port cells reach their target,   +33.4        +7.0 FF    30.8 pass +38.4          +8.1 FF    60.3
         setup repaired to 30 ps
   2     trial 1, parameter shadows with  +33.8        +7.8 FF    not run   not run        not run    61.9
         the ck_in bulk
   3     trial 1, hold repaired to 12 ps  +34.7        +8.0 FF    31.3 pass +39.6          +11.3 FF   61.6
   ===== ================================ ============ ========== ========= ============== ========== =======

Trial 1 passed the port window but left hold at +8.1 ps (shift mode, FF, cmd_in_data[28] into
u_command.opcode[1]), below the +9.5 ps of run 019, since routing takes 2 to 3 ps from the hold that the repair leaves
on estimated wires. Trial 3 repairs hold to 12 ps and ends at +11.3 ps. Its clock report, in part:

.. code-block:: text

   input      ck_in    SS        21   378.3   380.2   385.2  380 +/- 10
   counter    ck_in    SS         2   386.2   386.2   386.2  380 +/- 10
   command    divided  SS       190   447.4   451.9   454.2  450 +/- 10
   SS      15385 hops, setup side   -50.1 (...), hold side    59.7 (u_bank.u_pair[5].u_node.div4.enable$_DFF_P_ -> ...)
   FAIL  skew 61.6 ps from ck_div4 to ck_div4 in func at SS (u_params.record[115]$_DFF_P_ -> u_command.response_here[22]$_DFF_P_)

Trial 2 tested whether the shadows, which take the parameter record on ck_div4 and launch into ck_in arithmetic,
should sit with the ck_in bulk. Setup gained only 0.4 ps over trial 1, the skew rose to 61.9 ps and band C lost 1,700
more registers, so it was dropped.

What limits the skew. The worst pair, u_params.record into u_command.response_here, was 60.3 ps in trial 1 and 61.6
ps in trial 3 with the same tree plan: the hold buffers change the routed clock wires by a few ps. In trial 1 the
response registers sit behind delay cells of the fastest size in the list (BUFx12f) and arrive at 435 to 440 ps,
between the parameter record at 412.6 ps and the statistics macros u_odd[3] and u_odd[4] at 445 ps. Without the cells they would
be at 413 to 417 ps, about 30 ps from the macros, which with the 30 ps of OCV of a pair across regions is over 60
ps (reasoned from these arrivals, not built). Trial 3 was taken for the margins. Its skew stays on the
pending list.

Not run in this trial: the whole sign-off, the own checks other than the clock report, and trial 2's sign-off. The
closing build of the change is run 021.
