Kelibia-DET integration notes
=============================

Kelibia-DET is delivered to the SoC as the hardened ASAP7 block kelibia_det. It is a 228.8 x 143.0 um rectangle
with one clock pin (ck_in), three reset pins, the signal ports of the interface specification and one supply pair
on M9. Its netlist links 106,223 instances, 22 of them SRAM macros, without fill, decap and tap cells. The
divided clocks ck_div2 and ck_div4 are made on the block from ck_in, and the controller keeps its own ck_div4 in
phase with them through div_sync.

Figures in these notes come from run 055, the layout that ``make signoff`` builds from commit cb7f975, unless another
run is named. Its RTL is that of commit 83df915, which differs from release 1.6 only in that the phase-move timer of
u_clocks is cleared by the synchronized ck_div4 reset alone, so a phase move reaches STATUS.phase_moved through a
ck_in or ck_div2 reset. Figures that rest on the SRAM macros' models are estimates, because those models are abstract
and have a typical view only.

Outline and pins
----------------

The figures below were read from the abstract and the floorplan check of run 055. Coordinates are in um from the
lower left corner of the die, and the block is placed upright (R0) as its LEF gives it.

.. table:: Outline, run 055

   ========== =============================================== ==============================
   item       value                                           area
   ========== =============================================== ==============================
   die        0 0 to 228.8 143.0 (1.6:1)                      32,718 um2
   core       2.052 2.16 to 226.692 140.94                    31,176 um2
   ========== =============================================== ==============================

.. table:: Pins, run 055

   ============================================ ====== ====== ===================================
   ports                                        edge   layer  span along the edge
   ============================================ ====== ====== ===================================
   ck_in                                        west   M4     y 71.47
   rdr1_sample                                  west   M4     y 68.69 to 70.44
   rdr0_sample, rdr_valid                       west   M4     y 93.46 to 95.40
   div_sync, rst_ck_in_n, rst_ck_div2_n,        east   M4     y 88.27 to 103.27
   rst_ck_div4_n, cmd_in_*, cmd_out_*, dec_*
   test_mode, scan_en, scan_in, scan_out        south  M5     x 59.47 to 111.72
   VDD, VSS                                     top    M9     eleven straps each (see Power)
   ============================================ ====== ====== ===================================

Each signal pin is a 0.084 x 0.024 um shape at the die edge. The LEF obstructs every layer from M1 to M9 over the
whole block, so the top routes nothing across it and reaches the signal pins at the edge only.

Power
-----

The supply pins are eleven M9 straps of each net, 1.6 um wide at a 21.6 um pitch, which run the height of the core
(y 2.151 to 140.949). The VDD straps are centred at x = 7.352 + 21.6k um (k = 0 to 10), and each VSS strap lies
2.6 um west of its VDD strap. M9 is the top routing layer and is obstructed over the block, so the chip feeds the
straps from above, at its bumps or pads, and not along M9 from outside.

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
turned.

Power and static IR drop were analysed with the SRAM power below added to each macro instance, on top of the power
that the macros' own timing views give at the bench workload's activity. Sign-off keys the added power by macro type,
so the two delay-line macros, which are of the statistics macros' type, count at 1.0 mW rather than the 0.5 mW that
the requirements give for macros other than the statistics ones. The figures are estimates, because the SRAM models
are abstract macros with a typical view only (0.7 V, 25 C).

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

The 20.0 mW above is only the part that the analysis adds. The macros' total in the power figure of 146.6 mW at TT
(sign-off power report of run 055) is 96.35 mW:

.. table:: Power at TT by part, bench workload (run 055)

   ================================= ============================ ============= ============ ==========
   part                              source                       from views    added        total
   ================================= ============================ ============= ============ ==========
   standard cells                    the kit's Liberty, activity  50.21 mW                   50.21 mW
                                     of the workload
   fakeregfile_128x64, 18 instances  the macro's view (internal   69.88 mW      18.0 mW      87.88 mW
                                     67.27, switching 0.29,
                                     leakage 2.32 mW) and the
                                     table above
   fakeregfile_64x64, 2 instances    as above                     4.23 mW       1.0 mW       5.23 mW
   fakeram7_128x64, 2 instances      as above                     2.24 mW       1.0 mW       3.24 mW
   all                                                            126.6 mW      20.0 mW      146.6 mW
   ================================= ============================ ============= ============ ==========

Of the standard cells' 50.21 mW, the clock cells take 11.37 mW, the registers 19.12 mW and the combinational cells
19.72 mW. The standard cells took 61.22 mW in release 1.3 (run 037), and the data gates of the pattern units, which
stop their datapath between passes, take most of the difference. The macros' power does not depend on the design's
own changes, since their clocks and accesses are those of release 1.3.

.. table:: Power and static IR drop, estimates

   ============================== ============ ============================= =====================
   figure                         limit        result                        run
   ============================== ============ ============================= =====================
   power at TT, bench workload    none         146.6 mW                      055
   static IR drop, worst rail     3%           2.72%                         055
   ============================== ============ ============================= =====================

The drop was computed with the grid fed over all of its M9 pins. The chip's own drop to those pins adds to the
block's, so the chip's limit is shared between the two levels, and the chip's part is its limit less the block's.

Clocks
------

.. table:: Clocks

   ========== ======= ===================================== ========= ==================== ==================
   clock      mode    source                                period    setup uncertainty    insertion target
   ========== ======= ===================================== ========= ==================== ==================
   ck_in      func    port ck_in                            679 ps    20.4 ps              380 ps
   ck_div2    func    every u_gate_div2 of the clock nodes  1358 ps   40.8 ps              450 ps
   ck_div4    func    every u_gate_div4 of the clock nodes  2716 ps   81.6 ps              450 ps
   ck_shift   shift   port ck_in                            10 ns     300 ps
   ========== ======= ===================================== ========= ==================== ==================

Hold uncertainty is 8 ps on every clock. The divided clocks are ck_in through clock gates, so their rising edges are
ck_in edges, and every path among the three clocks is timed as synchronous with no false path or clock group.

The insertion targets are those of the controller's tree, which reaches its ck_in registers at 380 ps and its
divided-clock registers at 450 ps. The block's tree aims its port registers at the same insertion, within 10 ps, so
that a controller register and the block's port register that face each other are clocked together. The port budgets
below hold only while the controller's tree keeps these figures.

.. table:: Clock arrival at the port registers, SS, run 055

   ======================================== ============ ===================== =============
   registers                                target       result                count
   ======================================== ============ ===================== =============
   ck_in port registers, divider counter    380 +- 10 ps 380.2 to 380.9 ps     24
   ck_div4 port registers                   450 +- 10 ps 443.2 to 454.6 ps     197
   ======================================== ============ ===================== =============

The figures come from the clock report on the layout and parasitics of run 055, whose crossing table ``make views``
delivers. Every port register is inside its window. The block's mean ck_in arrival is 408.8 ps at SS in the clock
report, so the ck_in port registers are at most 28.6 ps ahead of it, within the sign-off's 5% of the period (34.0 ps),
whose own clocks check passes. At FF the same registers arrive at 218.1 to 227.6 ps and 257.1 to 263.6 ps. Every
launch-capture pair in both modes, scan hops included, is within the 60 ps skew bound (Crossings and slack).

Divider alignment
~~~~~~~~~~~~~~~~~

Every east-edge port except div_sync and the resets is timed against ck_div4 at the boundary, so the controller's
ck_div4 must rise on the same ck_in edges as the block's. div_sync is an ordinary ck_in input with 340 ps of input
delay. Let E0 be the ck_in edge at which the block's div_sync port register first captures a one after a zero, which
is the ck_in edge after the one at which the controller launches the rise. The block's ck_div4 then rises at
E0+1+4k and its ck_div2 at E0+1+2k for k >= 1, and the controller's ck_div4 must rise at E0+1+4k as well. For
example, a rise launched at edge 10 is captured at E0 = 11, and both dividers' ck_div4 rise at edges 16, 20, 24 and
so on.

A rise that finds the phases already aligned changes nothing. One that moves the phase suppresses the block's divided
edges of the old phase from E0+2 to E0+4, so a divided period is only ever lengthened, and it disarms the block,
aborts a pass in flight and sets STATUS.phase_moved.

In scan shift, test_mode is 1. It opens both divided-clock gates and every functional clock gate, so every register
runs on ck_shift from the ck_in pin and the dividers are bypassed.

Resets
------

Each domain has its own active-low reset pin, asynchronous at the pin and synchronized on the block by two
registers without asynchronous clear. The clocks must run through every reset, because the divider counter has no
reset. After power-up the controller:

#. starts ck_in and drives all three reset pins low,
#. gives one div_sync pulse while the resets are low, since the divider counter starts unknown, and starts its own
   ck_div4 at E0+1 as above,
#. holds every reset pin low for at least 16 ck_in cycles after E0 of that pulse, and releases the pins together or
   in any order. It takes no word on cmd_out before it has released rst_ck_div4_n, because cmd_out_valid keeps its
   power-up value up to the third ck_div4 edge of the reset,
#. sends a STEP. The block stays disarmed until a STEP accepted after the last release has loaded its shadows,
   STATES + 3 ck_div4 cycles after acceptance.

The div_sync pulse must therefore come early enough in the reset. Until E0 the divided clocks are unknown, and the
ck_div2 and ck_div4 synchronizers and the logic that they clear need the same 16 ck_in cycles of known clock edges as
any other reset. A pulse captured in the fourteenth cycle of a 16-cycle reset leaves the ck_div4 domain unknown after
release.

.. table:: Minimum reset lengths

   =================== ======================================= ===========================================
   reset pin           low for at least                        clears
   =================== ======================================= ===========================================
   rst_ck_in_n         16 ck_in cycles                         pass framing, aligner, joint, pattern and
                                                               pairing valids
   rst_ck_div2_n       16 ck_in cycles (8 ck_div2 cycles)      trellis, statistics pipeline and handshake
   rst_ck_div4_n       16 ck_in cycles (4 ck_div4 cycles)      command parser, registers, configuration,
                                                               load sequencer, output stage, pointers
   all, at power-up    16 ck_in cycles after E0 of the         as above, with the dividers aligned
                       aligning div_sync pulse
   =================== ======================================= ===========================================

Any reset alone aborts a pass in flight and disarms the block, and the memories keep their contents through every
reset. cmd_in_ready and cmd_out_valid fall at the third ck_div4 edge of a ck_div4 reset and stay low until its
release. Inside the block each reset pin meets only the first register of its synchronizer, within one ck_in
period and without a hold check. The top bounds the wire from its reset source in the same way (set_max_delay 679
-ignore_clock_latency with set_false_path -hold).

A statistics command survives a reset of ck_in or ck_div2 alone: the block repeats the read or the whole clear once
the reset ends, and the response only waits. A ck_div4 reset, alone or with the others, ends the command. A read's
response then stops after its leading words, and a clear leaves each of its rows cleared or unchanged. Release 1.2 (ID
version 2) reports this in STATUS.stats_cut (bit 19), which every ck_div4 reset sets and the next STATS_READ or
STATS_CLEAR clears. Firmware that had a statistics command outstanding when a ck_div4 reset came, that is a read whose
last word it has not taken or a clear after which cmd_in_ready has not risen again, reads STATUS after the reset and
sends the command again if stats_cut is set. Release 1.1 (ID version 1) has no such bit, so firmware that drives
rst_ck_div4_n must repeat any statistics command that was outstanding. After an aborted pass the rows of its offset
hold part of its updates, so firmware clears them before it reads them or repeats the pass.

Port timing
-----------

Every input is driven by a BUFx2_ASAP7_75t_R and every output carries 10 fF, in both modes.

.. table:: Port budgets in func mode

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
   scan_out                                     south            not timed (low while scan_en is 0)
   ============================================ ====== ========= ===============================================

.. table:: Port budgets in shift mode

   ============================================ ========= ===============================================
   ports                                        clock     budget
   ============================================ ========= ===============================================
   every input but the resets                   ck_shift  input delay at most 2 ns, at least 0 ns
   every output                                 ck_shift  output delay at most 2 ns, at least 0 ns
   rst_ck_in_n, rst_ck_div2_n, rst_ck_div4_n    none      at most 679 ps from the pin, no hold check
   ============================================ ========= ===============================================

The budgets count from the mean clock arrival at the block's registers of the port's clock, not from the ck_in pin.
Once the tree is built, each delay is given with ``-reference_pin`` at the register of that clock whose arrival lies
closest to the mean at every corner, so the block's insertion is not part of the budget. With the controller's
registers clocked at the insertion targets, an input delay is the time that the controller may take from its clock
edge to the block's pin, and an output delay the time that it needs from the pin to its own next edge. A session
that reads the constraints sets ``::clock_tree_built`` to 1 first, or the delays count from the ideal clock.

Scan
----

The block has 16 scan chains, from scan_in[i] to scan_out[i]. Each keeps to one clock domain and is stitched by
location region by region. No chain has a lockup latch, so hold on every hop rests on the tree and on hold repair,
and sign-off judges it in shift mode. Shift runs at 100 MHz (ck_shift, 10 ns) on the ck_in pin with test_mode and
scan_en at 1. scan_out[i] is the last flop's output gated by scan_en, so it is low in func mode. The scan flops
shift through their inverting output (QN), and repair has put inverters into some chains, so the polarity of each
chain must be taken from the delivered netlist.

.. table:: Scan chains, run 055

   ========= ========= ============= =======================
   chains    domain    flops each    shift at 100 MHz
   ========= ========= ============= =======================
   0 to 3    ck_div4   998           9.98 us
   4 to 10   ck_in     1035          10.35 us
   11        ck_in     1032          10.32 us
   12 to 14  ck_div2   784           7.84 us
   15        ck_div2   782           7.82 us
   ========= ========= ============= =======================

A full load takes 1035 shift cycles (10.35 us), set by the longest chains. The chains hold 15,403 scan flops in all.

Views
-----

``make views`` writes the hand-off views into build/views from the final stage of the layout
(build/kelibia_det/results/6_final.odb, .gds, .v and .spef). ``VIEWS_FROM`` names another layout by the common stem
of these files. Each timing view and its SPEF are written in a session of their own with only that corner's libraries
loaded, so that the fast view cannot take the slow corner's clock-to-output times. These sessions read a copy of the
functional constraints without set_driving_cell, so that no arc counts a port driver that the top adds itself. The
crossing table is taken from the clock report of the same layout and its extracted parasitics.

.. table:: Views in build/views

   ============================= ======================================================================
   file                          content
   ============================= ======================================================================
   kelibia_det.gds               layout of the final stage, copied unchanged
   kelibia_det.lef               abstract of the block: pins, supply straps, every layer obstructed
   kelibia_det.v                 netlist of the final stage, without fill, decap and tap cells
   kelibia_det_ss.lib            timing view at SS (0.63 V, 100 C), func mode
   kelibia_det_ff.lib            timing view at FF (0.77 V, 0 C), func mode
   kelibia_det_ss.spef           parasitics of the routed block for the SS session
   kelibia_det_ff.spef           parasitics of the routed block for the FF session
   constraints/func.sdc          func mode constraints, as delivered
   constraints/shift.sdc         shift mode constraints, as delivered
   constraints/environment.sdc   port drive and load and on-chip variation, read by both modes
   kelibia_det_crossings.txt     crossing table at SS and FF, func mode
   ============================= ======================================================================

The kit has one set of extraction rules, so both SPEF files hold the same parasitics. Each is read with
``read_spef -corner`` for its corner, or with ``-path`` and the instance name for flat timing of the chip.

The SRAMs are the platform's abstract macros (fakeregfile_128x64, fakeregfile_64x64 and fakeram7_128x64). They have
no layout, so the GDS holds each as an empty cell of its type's name, to be replaced by the chip's memories. Their
Liberty is a typical view only, which both timing views use with 10% early and late derates on the macro arcs, so
every slack on a path that starts or ends at a macro is an estimate.

The timing views have ck_in as their only clock pin and relate every arc to it. Each arc includes the block's own
clock insertion, and ck_in carries the insertion as minimum and maximum clock tree paths, so the top times the views
with propagated clocks. A port on ck_div4 needs a multicycle path at the top when it is timed through a view, of four
ck_in cycles for setup and three for hold (``-end`` into the block's inputs, ``-start`` from its outputs). The views
carry no on-chip-variation derate, so the top applies its own. The reset pins have a setup arc to ck_in that stands
for the block's bound of one ck_in period, and no hold arc. The scan ports have no arcs, because test_mode, scan_en
and scan_in are held at 0 in func mode. Scan shift at the chip is timed flat, from the netlist and SPEF with
constraints/shift.sdc.

The delivered SDC files are read with build/views as the working folder, because func.sdc and shift.sdc source
constraints/environment.sdc. They also source the SDC procedures of the sign-off command (sdc.tcl), at the path that
they name.

Views check
~~~~~~~~~~~

``make views-check`` loads the views in build/views as the chip would, each group in a layout session of its own,
and fails on a missing file, a read or link that fails, or a SPEF that leaves a driver with a load unannotated.
``CHECK_VIEWS`` names another folder of views. The sessions are:

* lef: the kit's technology and cell LEFs, the macro LEFs and the block's LEF, whose pins are compared with the
  netlist's ports,
* liberty_ss and liberty_ff: the block's timing view beside the kit's Liberty of the same corner, with ck_in as its
  only clock pin,
* netlist_ss and netlist_ff: the block's netlist linked against the kit's and the macros' Liberty of the corner, with
  that corner's SPEF and constraints/func.sdc, reporting worst setup and hold slack and the slack of cmd_in_valid
  and dec_valid,
* top_ss: a wrapper module with one instance of kelibia_det, linked against the SS timing view alone, reporting its
  clock pin and the arcs of cmd_in_valid and dec_valid, and timing those two ports with the controller's 450 ps
  folded into their delays and the multicycle paths above.

.. table:: Views check on the views of run 055

   ============ ========================================================================================
   session      result
   ============ ========================================================================================
   lef          loaded: 228.8 x 143.0 um, 135 signal pins equal to the netlist's ports, VDD and VSS on M9
   liberty_ss   loaded: ck_in the only clock pin, 59 setup, 56 hold and 82 clock-to-output arc sets
   liberty_ff   loaded: as at SS
   netlist_ss   loaded: 106,223 instances linked, every driver with a load annotated, worst setup
                +36.0 ps, worst hold +28.6 ps
   netlist_ff   loaded: as at SS, worst setup +182.2 ps, worst hold +10.6 ps
   top_ss       loaded: u_block bound to kelibia_det_ss, clock pin ck_in, cmd_in_valid setup +894.2 ps
                and hold +1531.5 ps, dec_valid setup +1319.1 ps and hold +152.9 ps
   ============ ========================================================================================

The SPEF leaves 528 drivers unannotated, every one of them an output that meets no load (345 adder carries, 23 adder
sums and 160 SRAM read bits), so they are not counted against it. No clock-tree cell is among them. Through the SS
view, the two ports of the wrapper top are timed against the controller's 450 ps rather than against the block's mean
arrival, so their slacks differ from the netlist's (cmd_in_valid setup +837.0 ps and hold +1433.8 ps, dec_valid
setup +1111.5 ps and hold +197.2 ps).

The same check on a copy of the views of an earlier layout (tree 7 of run 015) with the LEF cut to its first half,
the SS SPEF cut after 1,000 of its 116,025 nets and the FF Liberty removed loaded two of six sessions and failed. It
reported the LEF's read error in the lef and top_ss sessions, the missing file in liberty_ff, and 115,025 drivers
with a load unannotated in netlist_ss.

The check loads no GDS and no shift.sdc, binds the wrapper top at SS only, and does not time a chip.

Crossings and slack
-------------------

The table gives, for each ordered pair of clocks, the worst setup slack, the worst hold slack and the largest
launch-to-capture clock skew over the register-to-register paths between them, in func mode, with extracted
parasitics and 5% OCV derates. Skew is the late launch arrival less the early capture arrival, less common-path
pessimism, and its sign shows which end is later. Figures are in ps.

.. table:: Crossings in func mode, run 055

   ======== ======== ======== ======== ======== ======== ======== ========
   launch   capture  SS setup SS hold  SS skew  FF setup FF hold  FF skew
   ======== ======== ======== ======== ======== ======== ======== ========
   ck_in    ck_in    39.75    28.64    51.7     315.88   10.59    42.2
   ck_in    ck_div2  58.82    38.89    -51.2    317.82   14.66    -29.5
   ck_in    ck_div4  191.65   87.78    54.9     379.32   24.28    36.6
   ck_div2  ck_in    188.71   307.60   -29.7    441.40   136.92   -15.4
   ck_div2  ck_div2  62.32    43.05    56.5     527.20   10.94    35.5
   ck_div2  ck_div4  245.83   66.17    52.5     753.27   22.73    -33.1
   ck_div4  ck_in    36.04    62.06    -53.4    304.72   30.87    27.5
   ck_div4  ck_div2  403.96   93.82    48.8     875.94   29.90    34.6
   ck_div4  ck_div4  1310.65  37.40    -49.7    1994.02  11.41    32.5
   ======== ======== ======== ======== ======== ======== ======== ========

Every path among ck_in, ck_div2 and ck_div4 is timed as synchronous: the block's constraints hold no false path,
clock group or multicycle path among the three clocks. The only multicycle paths are the ones the top adds when it
times the ck_div4 ports through a view (Views). Every crossing meets setup and hold at both corners. Every pair is
within the 60 ps skew limit. The worst at SS is 56.5 ps (ck_div2 to ck_div2, u_trellis.decision[1] to
u_stats.request_decision[1]), and the worst at FF is 42.2 ps (ck_in to ck_in, u_clocks.phase[1] to
u_input.sample0[8]). In shift mode, where every register runs on ck_shift, the worst register-to-register setup slack
is +8,376 ps at SS, the worst hold slack +28.6 ps at SS and +10.6 ps at FF, and the largest skew 56.5 ps at SS and
42.2 ps at FF. The worst scan hop is 55.7 ps at SS (u_pairing to u_stats) and 37.7 ps at FF. The clock report has no
item past its limit.

.. table:: Block timing, run 055

   ====================================== ============ ============ ============ ============
   source                                 SS setup     SS hold      FF setup     FF hold
   ====================================== ============ ============ ============ ============
   final report of the layout flow        +36.0 ps     +10.2 ps     +181.4 ps    +8.0 ps
   views check, delivered constraints     +36.0 ps     +28.6 ps     +182.2 ps    +10.6 ps
   ====================================== ============ ============ ============ ============

The layout flow times its own constraints, which also hold every input to a zero minimum delay, so its hold
figures differ from the views check's.

.. table:: Timing at sign-off

   ============================== ============================= =====================
   figure                         result                        run
   ============================== ============================= =====================
   worst setup slack, SS          +39.6 ps                      055
   worst hold slack, all corners  +6.0 ps                       055
   ============================== ============================= =====================

Not measured
------------

The following has not been measured on the delivered block:

* the SRAM timing and power, which stay estimates until the chip's memories and their views replace the abstract
  macros, and with the power the static IR drop, which rests on it,
* the arcs of the timing views against flat timing of a chip (the views check times the wrapper top and the block's
  netlist side by side at SS, but not inside a chip),
* the FF timing view through a wrapper top, and the GDS and shift constraints, which the views check does not load,
* the polarity of each scan chain, which the scan shift simulation takes from the netlist but which is not tabled
  here.
