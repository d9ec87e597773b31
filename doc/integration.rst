Kelibia-DET integration notes
=============================

Kelibia-DET is delivered to the SoC as a hardened ASAP7 block, kelibia_det, of 228.168 x 144.105 um with about
100,000 standard cells and 22 SRAM macros. Its one clock port, ck_in, feeds two clock gates on the block that give
ck_div2 and ck_div4. It has one supply pair, on M9, and the signal ports of the interface specification, which also
gives the packets and registers.

Views
-----

``make views`` writes the hand-off views into build/views from the final stage of the layout
(build/kelibia_det/results/6_final.odb, 6_final.gds and 6_final.v). ``VIEWS_FROM`` names another stage by the
common stem of its three files. Each timing view and its SPEF are written in a session of their own, with only that
corner's libraries loaded, so that the fast view cannot take the slow corner's clock-to-output times. These sessions
read a copy of the functional constraints without set_driving_cell, so that no arc counts a port driver that the top
adds itself. Their logs (build/views_work/ss.log and ff.log) give each clock's mean arrival at the registers and
the block's worst slack at that corner. The arrivals there exclude the port driver and are a few ps below the
sign-off figures.

.. table:: Views in build/views

   ============================= ======================================================================
   file                          content
   ============================= ======================================================================
   kelibia_det.gds               layout of the final stage, copied unchanged
   kelibia_det.lef               abstract of the block: pins, supply straps, every layer blocked
   kelibia_det.v                 netlist of the final stage, without fill and tap cells
   kelibia_det_ss.lib            timing view at SS (0.63 V, 100 C), functional mode
   kelibia_det_ff.lib            timing view at FF (0.77 V, 0 C), functional mode
   kelibia_det_ss.spef           parasitics of the routed block for the SS session
   kelibia_det_ff.spef           parasitics of the routed block for the FF session
   constraints/func.sdc          functional constraints, as delivered
   constraints/shift.sdc         scan shift constraints, as delivered
   constraints/environment.sdc   port drive and load and on-chip variation, read by both modes
   ============================= ======================================================================

The kit has one set of extraction rules, so both SPEF files hold the same parasitics. Each is read with
``read_spef -corner`` for its corner, or with ``-path`` and the instance name for flat timing of the chip.

The SRAMs are the platform's abstract macros (fakeregfile_128x64, fakeregfile_64x64 and fakeram7_128x64). They have
no layout, so the GDS holds each as an empty cell of its type's name, to be replaced by the chip's memories. Their
Liberty is a typical view only, which both timing views use with 10% early and late derates on the macro arcs.

The timing views have ck_in as their only clock pin and relate every arc to it. A port on ck_div4 therefore needs
a multicycle path at the top when it is timed through the view, of four ck_in cycles for setup and three for hold
(``-end`` into the block's inputs, ``-start`` from its outputs). The controller's ck_div4 must then be in phase
with the block's (see Clocks). The views carry no on-chip-variation derate, so the top applies its own to them.
The reset pins appear with a setup arc to ck_in that stands for the block's own bound of one ck_in period. The scan
ports have no arcs, because test_mode, scan_en and scan_in are held at 0 in functional mode. Scan shift at the chip
is timed flat, from the netlist and SPEF with constraints/shift.sdc.

The delivered SDC files are read with build/views as the working folder, because func.sdc and shift.sdc source
constraints/environment.sdc. They also source the SDC procedures of the sign-off command (sdc.tcl), at the path
that they name.

Clocks
------

.. table:: Clocks

   ========== ======= ===================================== ========= ==================== ==================
   clock      mode    source                                period    setup uncertainty    insertion target
   ========== ======= ===================================== ========= ==================== ==================
   ck_in      func    port ck_in                            679 ps    20.4 ps              380 ps
   ck_div2    func    clock gate u_clocks.u_gate_div2       1358 ps   40.8 ps              450 ps
   ck_div4    func    clock gate u_clocks.u_gate_div4       2716 ps   81.6 ps              450 ps
   ck_shift   shift   port ck_in                            10 ns     300 ps
   ========== ======= ===================================== ========= ==================== ==================

Hold uncertainty is 8 ps on every clock. The insertion targets are those of the controller's tree at its ck_in
and divided-clock registers, and they apply to the block's port registers of each clock. The divided clocks are ck_in
through clock gates, so their rising edges are ck_in edges, and every path among the three clocks is timed as
synchronous. There is no false path or clock group among them.

The controller runs its own ck_div4, which must rise on the same ck_in edges as the block's, since every east-edge
port except div_sync and the resets is timed against ck_div4 at the boundary. The controller sets the phase with
div_sync. With E0 the ck_in edge at which the block's div_sync port register first captures a one after a zero,
the block's ck_div4 rises at E0+4k and its ck_div2 at E0+2k for k >= 1, and the controller's ck_div4 must also rise
at E0+4k. div_sync is timed as an ordinary ck_in input (340 ps input delay), so E0 is the ck_in edge after the one
at which the controller launches the rise. A rise that finds the phases already aligned changes nothing. One that
moves the phase suppresses the divided edges of the old phase from E0+1 to E0+3, so a divided period is only ever
lengthened, and it aborts a pass in flight and sets STATUS.phase_moved.

In scan shift, test_mode is 1. It opens both divided-clock gates and every functional clock gate, so every register
runs on ck_shift from the ck_in port and the dividers are bypassed. In functional mode test_mode and scan_en are 0.

Resets
------

Each domain has its own active-low reset pin (rst_ck_in_n, rst_ck_div2_n, rst_ck_div4_n), asynchronous at the pin
and synchronized on the block. Every reset pin must be held low for at least 16 ck_in cycles, alone or together with
the others (specification, Resets). The clocks must run through every reset, because the divider counter has no
reset. After power-up the controller:

#. starts ck_in and drives all three reset pins low,
#. gives one div_sync pulse while rst_ck_in_n is low, since the divider counter starts unknown, and starts its own
   ck_div4 from E0 as above,
#. releases the resets after at least 16 ck_in cycles, together or in any order,
#. sends a STEP. The block stays disarmed until a STEP accepted after the last release has loaded its shadows,
   STATES + 3 ck_div4 cycles after acceptance.

A reset of one domain alone aborts a pass in flight and disarms the block, and memories keep their contents through
every reset. cmd_in_ready and cmd_out_valid are low while the ck_div4 domain is in reset, so the command link needs no
other guard. Inside the block each pin meets only the first register of its synchronizer, within one ck_in period and
without a hold check. The top bounds the wire from its reset source in the same way (set_max_delay
-ignore_clock_latency with set_false_path -hold).

Port budgets
------------

Every input is driven by a BUFx2_ASAP7_75t_R and every output carries 10 fF, in both modes. Pins are on M4 on the
west and east edges and on M5 on the south edge, at the places that the LEF gives.

.. table:: Port budgets in functional mode

   ============================================ ====== ========= ===============================================
   ports                                        edge   clock     budget
   ============================================ ====== ========= ===============================================
   rdr0_sample, rdr1_sample, rdr_valid          west   ck_in     input delay 290 ps
   div_sync                                     east   ck_in     input delay 340 ps
   cmd_in_data, cmd_in_valid, cmd_out_ready     east   ck_div4   input delay 1350 ps
   cmd_in_ready, cmd_out_data, cmd_out_valid    east   ck_div4   output delay 1350 ps, at least 0 ps
   dec_bits, dec_mark, dec_valid                east   ck_div4   output delay 1200 ps, at least 0 ps
   rst_ck_in_n, rst_ck_div2_n, rst_ck_div4_n    east   none      at most 679 ps from the pin, no hold check
   test_mode, scan_en, scan_in                  south            held at 0
   scan_out                                     south            not timed
   ============================================ ====== ========= ===============================================

In scan shift every port has 2 ns at most and 0 ns at least, input and output, against ck_shift.

The port budgets count from the mean clock arrival at the block's registers of the port's clock, not from the ck_in
pin. Once the tree is built, each delay is given with ``-reference_pin`` at the register of that clock whose arrival
lies closest to the mean at every corner, so the block's insertion delay is not part of the budget. With the
controller's registers clocked at the same insertion delay, an input delay is the time that the controller may take
from its clock edge to the block's pin, and an output delay the time that it needs from the pin to its own next
edge. A session that reads the SDC sets ``::clock_tree_built`` to 1 first. Without it the delays count from
the ideal clock.

Power
-----

The block has one supply pair, VDD and VSS, whose only pins are eleven M9 straps of each net. They are 1.6 um wide at
a 21.6 um pitch, with each VSS strap 2.6 um west of its VDD strap, and run the height of the core. The LEF blocks
every layer from M1 to M9 over the whole block, so the top routes no wire across it and joins the supply at these
straps.

.. table:: Power grid

   ======= ============ ========= ========= ==================================================================
   layer   direction    width     pitch     role
   ======= ============ ========= ========= ==================================================================
   M1, M2  horizontal   0.018 um  0.54 um   rails on the cell rows
   M5      vertical     0.12 um   5.4 um    straps across the core and the macros
   M6      horizontal   0.288 um  5.4 um    straps across the core and the macros
   M7      vertical     0.544 um  21.6 um   one pair under each M9 pair, joining M6 to M8
   M8      horizontal   1.6 um    21.6 um   mesh
   M9      vertical     1.6 um    21.6 um   mesh and block supply pins
   ======= ============ ========= ========= ==================================================================

The macros' M4 supply pins are joined to the M5 straps that cross them, or to the M6 straps where a macro is
turned. The block's static IR drop limit is 3% per rail. The chip's own drop to the M9 pins adds to the block's, so
the chip's limit is divided between the two levels.

The SRAM power below is assumed for the grid analysis. The figures are estimates, because the SRAM models are
abstract macros with a typical view only (0.7 V, 25 C). The delay-line macros are of the statistics macros' type and
count at the same figure.

.. table:: SRAM power assumed for analysis

   ============================================== =================== ======= ============= ==========
   instances                                      type                count   each          total
   ============================================== =================== ======= ============= ==========
   u_stats.u_even[0..7].u_ram.u_macro,            fakeregfile_128x64  16      1.0 mW        16.0 mW
   u_stats.u_odd[0..7].u_ram.u_macro
   u_delay.u_ram0.u_macro, u_delay.u_ram1.u_macro fakeregfile_128x64  2       1.0 mW        2.0 mW
   u_hold.u_ram0.u_macro, u_hold.u_ram1.u_macro   fakeregfile_64x64   2       0.5 mW        1.0 mW
   u_params.u_ram0.u_macro,                       fakeram7_128x64     2       0.5 mW        1.0 mW
   u_params.u_ram1.u_macro
   all                                                                22                    20.0 mW
   ============================================== =================== ======= ============= ==========

Crossing table
--------------

The table gives, for each ordered pair of clocks, the worst setup slack, the worst hold slack and the largest
launch-to-capture clock skew over the register-to-register paths between them, in func mode. It was measured on
run 012 (commit eca7f1a) with extracted parasitics and 5% OCV derates, by the clock report (make clock-report),
which writes the same table into the hand-off views. Skew is the late launch arrival less the early capture
arrival, less common-path pessimism, and its sign shows which end is later. Figures are in ps.

.. table:: Crossings in func mode, run 012

   ======== ======== ======== ======== ======== ======== ======== ========
   launch   capture  SS setup SS hold  SS skew  FF setup FF hold  FF skew
   ======== ======== ======== ======== ======== ======== ======== ========
   ck_in    ck_in    7.0      30.4     67.7     295.2    9.4      38.8
   ck_in    ck_div2  6.2      61.4     70.8     295.2    19.7     45.2
   ck_in    ck_div4  75.2     68.0     83.0     340.9    28.2     42.6
   ck_div2  ck_in    181.6    231.5    -44.8    420.0    121.4    -31.4
   ck_div2  ck_div2  22.9     38.7     -41.8    484.7    10.9     -26.4
   ck_div2  ck_div4  256.1    45.7     80.8     694.7    18.5     36.7
   ck_div4  ck_in    2.6      29.9     -79.7    281.6    18.6     -51.8
   ck_div4  ck_div2  448.0    97.4     -79.3    860.8    29.7     39.8
   ck_div4  ck_div4  1373.7   24.5     -72.2    2031.9   8.8      -35.5
   ======== ======== ======== ======== ======== ======== ======== ========

Every crossing meets setup and hold at both corners. At SS the skew exceeds the 60 ps limit on seven of the nine
pairs, because 5% OCV on clock paths that part at the divided-clock gates adds 30 to 40 ps to the nominal
difference. At FF every pair is within 52 ps. The clock arrivals at the chip's side are those of the port
registers: ck_in port registers at 379.1 to 382.1 ps and ck_div4 port registers at 436.3 to 451.9 ps at SS.

Not measured
------------

The following has not been measured on the delivered block:

* the SRAM power, which stays an estimate until the chip's memories and their power views replace the abstract
  macros, and with it the static IR drop, which rests on those figures,
* the arcs of the timing views against a chip-level timing run.
