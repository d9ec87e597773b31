Kelibia-DET design review
=========================

The plan was reviewed against the requirements by working concrete cases through it. Each fault below was shown
with a failing case, and the specification carries the fix. Bench runs are named by their +test plusarg. Runs
under runs/ are named by their record.

.. list-table:: Findings
   :header-rows: 1

   * - no
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - a div_sync clear at count 2 gives two ck_div2 edges 680 ps apart, and a held div_sync runs both divided clocks at ck_in rate
     - serious
     - div_sync is edge-detected; the enables are decoded so that a realignment only suppresses edges; a phase move during a pass aborts it
     - bench div_sync; assertion in u_clocks on the divided periods
   * - 2
     - rst_ck_div4_n alone mid-pass restarts the delay and hold pointers while samples keep coming, so wrong noise terms reach the statistics and dec_valid
     - serious
     - every synchronized reset is retimed into the other domains; any reset aborts the pass in every domain and disarms the block
     - bench reset_in, reset_div2, reset_div4
   * - 3
     - a ck_div4 reset inside a PARAM_WRITE makes the next payload word parse as a header
     - serious
     - bit 31 marks a header; the parser discards words up to the next header and counts the lost packet
     - bench reset_div4, commands
   * - 4
     - the divider counter as the div_sync port register sits early on the trunk and fails the port-register window
     - serious
     - div_sync has its own port register; the counter is clocked with the ck_in port registers
     - sign-off clocks check on run 012 passed; clock report on run 012: counter at 381.0 ps and div_sync port register at 380.3 ps, within 380 +/- 10 ps
   * - 5
     - a ck_in register at 390 ps facing a divided register at 450 ps has 77 ps of skew with OCV
     - serious
     - crossing registers in one arrival band in both domains; ck_in port registers off crossing paths
     - crossing table of run 012 (integration notes): setup and hold met on every pair, but skew with OCV up to 83.0 ps at SS against 60, open in the pending list
   * - 6
     - the west side is 75% full against 66% while the east band is 25%
     - serious
     - u_pairing and u_trellis move into the east band
     - region report and congestion at global route on run 012: west and center 71.1%, east band 70.8%, one M2 edge over by one track; the placer left u_pairing and u_trellis west of the band
   * - 7
     - the sync mark can end in any slot, so three of four alignments frame every byte wrongly
     - serious
     - groups restart after the sync mark
     - bench sync_slots; FIGURE pass_bits_per_cycle
   * - 8
     - per-offset aligner taps, delay and select had no storage
     - minor
     - registers in u_command, staged, active copies in the units
     - bench workload
   * - 9
     - a step loaded in the same sweep scores the old pass's last bits against new targets
     - minor
     - a step is accepted only after the pass has drained
     - bench collisions
   * - 10
     - ck_div4 at 4 x 680 ps is 367.6 MHz
     - minor
     - ck_in at 679 ps
     - sign-off sdc check
   * - 11
     - a chain link from a ck_in register at 380 ps to a divided one at 450 ps has 70 ps of skew
     - minor
     - chains cross domains only between crossing-band registers or through a lockup latch
     - scan shift simulation (make sim-scan, chains within one domain) and clock report (not yet met)
   * - 12
     - stacked delay-line macros cover the middle of the west edge
     - minor
     - one delay-line macro in each west corner
     - floorplan check
   * - 13
     - the divider counter starts unknown in four-state simulation
     - minor
     - the reset sequence holds one div_sync pulse during rst_ck_in_n
     - four-state simulation (make sim-4state)
   * - 14
     - with a delay of 1,000 the first 1,000 trailing samples of a pass pair with leading samples of an earlier pass and inflate the second moments
     - serious
     - a joint sample is valid only when both of its samples belong to the pass, from a group boundary on
     - bench delays, workload
   * - 15
     - settings for the next offset written during a pass change the pass that is running
     - serious
     - writes go to staged registers that become active when a step is accepted
     - bench collisions
   * - 16
     - after a reset during a shadow load, the next rdr_valid rise detects with partly loaded parameters
     - serious
     - every reset disarms; detection restarts only after a step accepted after release has finished its load
     - bench reset_div4
   * - 17
     - a reset asserted asynchronously reaches register inputs across the die at different times, so one request can be cleared while its row is not
     - serious
     - assertion is synchronized as well as release, by two plain registers, and the reset nets are timed paths
     - bench reset_all; reset paths in static timing
   * - 18
     - the controller's ck_div4 phase after div_sync was not defined, so its command words may arrive one ck_in cycle before capture
     - serious
     - ck_div4 rises at E0 + 4k after the edge that captures div_sync; the bench derives its own ck_div4 from it
     - every bench run (the bench derives its phase); bench div_sync
   * - 19
     - the first plan's arrival bands allow 70 to 85 ps of skew between a port register and a crossing register
     - serious
     - bands redrawn (crossing registers 415 to 430 ps); a second register stage after the reader port registers
     - clock report on run 012: insertion met at the ck_in port registers, skew with OCV up to 83.0 ps at SS; not met
   * - 20
     - a div_sync rise that moves the phase in the first cycles of a pass aborts it, but STATUS reads 0x20008 (phase_moved without aborted), since the pass's in_pass pulse ends before any ck_div4 edge sees it across the suppressed edges; the same run trips the framing assertions of u_input, u_delay and u_pairing on first marks of the aborted pass
     - minor
     - in_pass is held seven cycles past an abort, longer than the widest gap between ck_div4 edges; u_delay drops the pass's joint framing on an abort, and the phase-move abort lasts sixteen cycles, which covers the marks still in the bank
     - bench div_sync_early (rises in slots 0 to 19 of a pass; part of div_sync in the release 1.2 bench): failed before the fix, passes after it
   * - 21
     - the trunk is common only to its first branch, so two registers at 380 ps whose paths part at 125 to 175 ps carry 20 to 25 ps of OCV; with both divided-clock gates at the root every crossing pair carries 30 to 40 ps
     - serious
     - a clock node in each region (kd_clock_node: a ck_in branch gate with its enable tied high beside the divided gates that the region needs), padding ahead of the trunk's first branch, the trunk carried on cells of its own to the die centre and fanned out to the nodes from there
     - clock report, skew by region pair and by domain pair at SS and FF (run 015)
   * - 22
     - a region that registers its decoded enable while another decodes straight from the counter opens one ck_in edge later, so a ck_div4 path between them gets 679 ps where timing assumes 2716 ps; static timing sees neither
     - serious
     - every divided gate has its own enable register, loaded from one decode of the counter's next state with the div_sync clear included
     - bench check tb/kd_clock_check.sv on every make sim run, the div_sync and div_sync_early runs included (one run, div_sync, in the release 1.2 bench); shown to fail with one node's enable delayed by a cycle
   * - 23
     - u_clocks holds registers of all three domains, and without a node of its own its crossings part in the trunk's fan-out
     - minor
     - u_clocks has its own node with both divided gates; no reset stage was added in a region, so the reset minimum length is unchanged
     - clock report pairs inside u_clocks.u_node (run 015); bench reset_all at minimum length
   * - 24
     - a lockup latch mends shift-mode hold, not skew: a scan hop from a ck_div4 port register at 450 ps to the div_sync port register at 380 ps keeps 70 ps
     - minor
     - chains keep to one domain and are stitched by location; no lockup latch is used
     - clock report, scan hops in shift mode (run 015)
   * - 25
     - the synchronized resets and aborts leave u_clocks from one band and reach registers of every region, from the ck_in port registers to the divided port registers, so a pair such as u_sync_div4 to cmd_out_valid has 45 ps of band gap and 20 to 25 ps of OCV
     - serious
     - built and taken out again: a reset register for each region and domain, with the abort registers built in each region, passed all twelve bench runs and the four-state runs, but synthesis moved the readers of every copy onto one copy of its domain (pair 0's register drove all sixteen pattern units), because the copies load one value on branches that it takes for one clock, and neither keep nor dont_touch held them apart; a first build that delayed the aborts by a register also failed bench collisions and div_sync. Instead the reader port register has no reset and the divided gates of u_clocks aim at 430 ps; open as far as the clock report shows (run 018)
     - clock report (run 018)
   * - 26
     - a ck_in path from another region may land on a crossing register (the branch metrics from the bank into u_pairing, the joint vector into a pattern unit where it meets a shadow), a 40 ps band gap across regions
     - minor
     - both ends of the joint vector's hop (the last stage of u_joint and every pattern-unit register that takes the vector) are placed in band C, so no pair across the two regions spans two bands
     - clock report by region pair (run 018)
   * - 27
     - the divider counter faces the abort register of a phase move, which sits in the crossing band
     - minor
     - the counter is a port register of group A; the abort register is placed with the bulk of u_clocks
     - clock report pairs inside u_clocks.u_node (run 015)
   * - 28
     - stitching each region in rising band order joins the top band of one region to the bottom band of the next
     - minor
     - chains are stitched by location inside one domain; the hop skew is reported
     - clock report, scan hops (run 015)
   * - 29
     - the divided clocks are high for one ck_in high phase; a declaration by division alone would make the pulse-width checks on the SRAM clock pins optimistic
     - minor
     - ck_div2 and ck_div4 are declared with master edges 1, 2, 5 and 1, 2, 9
     - sign-off sdc and electrical checks
   * - 30
     - with all reset pins low for the minimum 16 cycles and div_sync captured at the fourteenth, the first known ck_div4 edge comes after the pins rise, so the ck_div4 domain leaves reset unknown in four-state simulation
     - minor
     - the integration notes ask that every reset stays low for 16 ck_in cycles after the edge that captures the div_sync pulse
     - four-state simulation (make sim-4state), which pulses div_sync at cycle 3 of a 16-cycle reset (12 cycles after capture, shorter than the notes ask) and passes; a late pulse is not simulated
   * - 31
     - the specification's list of crossings between regions left out statistics readback and its handshake
     - minor
     - the list names them; the clock report covers every region pair whatever the list says
     - clock report by region pair (run 015)
   * - 32
     - the port registers of u_node_control faced registers of other regions: the statistics macros into cmd_out_data (61.3 ps at SS in run 016), the payload port registers into the parameter macros (60.7 ps) and in_pass from u_input into the command state (60.7 ps), since pairs across regions carry 35 to 45 ps of OCV
     - serious
     - each of these paths ends first on a register of the control region (response_here and response_ahead, param_wdata and operand_local, in_pass_local on the region's ck_in branch, stats_ack_seen, and the parameter store's read valid, load busy and load done); u_input raises in_pass a cycle early, so a pass start is seen on the same ck_div4 edge as before
     - all twelve bench runs, with assertion start_seen_early in u_input (shown to fail in run workload when the lead register also asks for the second-stage valid); clock report by region pair (run 018)
   * - 33
     - the in_pass lead register took armed from the control region, a ck_div4 register of another region facing a register beside the reader port registers
     - serious
     - the lead register takes u_input's own copy of armed (armed_seen), which holds the new value from the cycle after a ck_div4 edge up to slot 0
     - bench, all twelve runs with assertion start_seen_early; clock report (run 018)
   * - 34
     - a STATS_CLEAR of every row taken at a ck_div4 edge while the block is armed, with a pass starting three cycles later, sweeps for 256 ck_in cycles while the pass's first updates come about 45 cycles after its start, and the statistics engine drops updates while an operation runs (present before this revision too)
     - serious
     - a statistics command while armed disarms the block, waits out the settle time and the drain of a pass that the old arming may have started, then runs; the interface's outcome table says so
     - bench collisions: a read and a clear while armed, each followed by a sector that must not be detected, and a read raced against a pass start in each ck_div4 slot (shown to fail with the disarm taken out); removing only the settle wait is not seen by the bench, whose commands cannot reach the port in the first cycles of a pass
   * - 35
     - in_pass_local falls a ck_in cycle after in_pass, so at the end of a pass u_command sees the fall a ck_div4 edge later and the drain, and with it the minimum gap, grows by four ck_in cycles
     - minor
     - the drain counts 47 ck_div4 cycles from the seen end, so a normal pass drains 48 cycles after its last slot as before; after an aborted pass the count may end a cycle earlier, while accumulation has already stopped
     - bench delays and collisions (steps at the minimum gap)
   * - 36
     - cmd_in_ready and cmd_out_valid take their reset from the ck_div4 synchronizer in u_clocks, so a u_clocks register faces two port registers of the control region
     - minor
     - kept, so that the link stops a cycle ahead of the parser as the bench requires; the divided gates of u_clocks aim at 430 ps, between the divided registers of the other regions and the port registers
     - clock report (run 018)
   * - 37
     - an abort that cancels a start already marked by the lead makes u_command count a pass that never started (STATUS.aborted set), and a phase move within a few cycles of a start can end in_pass before a ck_div4 edge sees it
     - minor
     - none; STATUS.aborted may then be set without a pass, which firmware treats like any aborted pass
     - reasoning only, no bench run
   * - 38
     - a ck_div2 reset during the statistics handshake drops the acknowledge, while stats_ack_seen and the command state keep their values for a cycle, so a clear can end on an acknowledge that the reset has dropped
     - minor
     - the specification gives the outcome of each reset alone and of all three together in every cycle of a statistics read or clear (release 1.2, made as an ECO): a ck_div2 reset makes u_stats repeat the read or the whole clear once it ends, since the request stays up, and a ck_div4 reset ends the command and sets the new STATUS.stats_cut; the case is not seen at the ports
     - bench reset_stats of the release 1.2 bench (run 029): on the 1.1 RTL it fails only on the new flag and version, and it passes on the patched RTL
   * - 39
     - a clear of every row cut by a ck_div4 reset: the specification did not say what u_stats does when the request falls before its acknowledge, and had it finished the clear, its acknowledge would have come during the next read, which would then send stale words
     - serious
     - the specification says that u_stats stops in the next ck_div2 cycle, writes no further row and raises no acknowledge, which the design already does
     - bench reset_stats: the ck_div4 and all-three cases in 40 of the 148 start cycles of a clear of every row (all 148 in the run reset_stats_full of make signoff, run 035), each followed by reads of the first and last filled rows of each bank with their data checked
   * - 40
     - after an abort in mid-pass, "no statistics row changes" left open which updates of the aborted pass stay in the rows, and what a statistics command waiting when rst_ck_in_n or rst_ck_div2_n falls does
     - serious
     - the specification says that no row changes once the abort reaches u_stats, that the rows of the pass's offset keep an unknown part of its updates, and that firmware clears them before it reads them or repeats the pass; a waiting command waits until the abort has ended
     - bench reset_in, reset_div2, reset_div4 and reset_all, whose cases clear the rows of an aborted pass before reading them (the reference model marks them unknown); for the waiting command, bench reset_in, reset_div2 and reset_all of the release 1.2 bench (run 035): a read, a one-row clear and a clear of every row wait behind a pass or behind a reset of another domain when the run's reset (all three in reset_all) falls at the minimum length, and each case is followed by a STATUS read in the first ck_div4 cycle after the reset and by reads with their data checked
   * - 41
     - STATUS.stats_cut is set by every ck_div4 reset, and the text told firmware to send again the command that the reset ended, so firmware could repeat a clear that had completed before an unrelated reset
     - minor
     - the specification says that the flag means a ck_div4 reset came after the last statistics command started, and that firmware sends a command again only if it was still outstanding
     - bench reset_stats reads STATUS after every case and after the next statistics command
   * - 42
     - the specification did not give the edge at which a ck_div4 reset stops the command link (a word can still move at the first two ck_div4 edges that see the pin low), and it said that every register of a domain enters reset on one edge, which the command logic of u_command does not
     - minor
     - the specification gives the edges, and the one cycle by which u_command's command logic follows its port registers
     - bench reset_stats checks cmd_in_ready and cmd_out_valid from the third ck_div4 edge after the pin falls; bench reset_div4
   * - 43
     - the synthesis netlist of the RTL with STATUS.stats_cut met the rtl check's prover time-out at a patience of 3 (run 034), and only the ECO configuration ran at 10, so a sign-off of the folded RTL at 3 fails rtl
     - serious
     - the configuration of the block runs at a patience of 10, with run 034's reason beside it
     - the rtl check of the baseline make signoff (run 038)
   * - 44
     - the whole statistics reset sweep ran only under the ECO's sweep target, and none of the twelve sign-off runs takes it; copying the locked bench in before the patch makes the patch reject its bench hunks, and writing the cases over the old folder leaves div_sync_early behind
     - serious
     - the fold applies the patch, removes tests/cases, writes the cases, then copies the locked bench and cases in and runs the lock check; make signoff runs reset_stats_full (stats-sweep)
     - the lock check on the fold and the stats-sweep target of make signoff (run 038)
   * - 45
     - a bounded power goal in the sign-off configuration that the revision misses turns make signoff into SIGNOFF OPEN and fails the release run, although every target of the requirements holds
     - serious
     - the configuration records the standard-cell energy as a goal without a bound, and the revision's target is judged against it in the run records and the README
     - the goals check of every sign-off from run 038 on
   * - 46
     - the power figure is an average over the workload, whose length the design sets through its handshake and drain, so a slower handshake or a shorter window lowers it with no energy saved
     - serious
     - the target is the standard-cell energy over the whole workload, (power less macro power) times the workload's length, at most 90% of release 1.3's figure by the same command, with the power settings of release 1.3
     - the power check on the release 1.3 layout (run 037), on the baseline (run 038), on the data gate trial (run 039) and on the closing build (run 041), compared by the power breakdown report
   * - 47
     - the clock-tree stage predicts the extracted arrivals within 3.5 ps (run 033) while the worst scan hop has 1.8 ps left, and a changed tree moves the biases that the prediction rests on
     - serious
     - every change below the clock nodes is judged on a routed, extracted layout with the clock report, and the clock estimate's bias check runs again on it
     - the clock report and clock estimate of the data gate trial (run 039) and of the closing build (run 041), and the clock estimate of the enable register trial (run 040); the biases moved by 5 ps on the trial and stayed within 1 ps of the plan on run 041
   * - 48
     - synthesis of the release 1.4 power change (a data clock gate in each pattern unit) by the project's script gives 96,548 cells with 15,538 registers, against 94,397 with 15,402 for its parent, because the valid pipelines of units 1 to 15, unread before, now drive their gates and the bank's arithmetic is mapped anew. The cell area at floorplan grows from 14,500 to 14,794 um2, so the utilization at floorplan with scan is 67.49% (66.55% before) against 66% within one point, and check-floorplan fails in make ci and make signoff. The frozen die cannot grow.
     - serious
     - every data gate takes the enable of unit 0, whose valid pipeline already stands for the bank, so the other units keep no valid pipeline. A trial synthesis of that form gave 93,317 cells and 66.29% at floorplan, and it passed all twelve bench runs in the simulator. The gates' own cells are only about 60 um2 of the growth, and the rest came from mapping, so a later RTL change can move the figure again and is checked at floorplan before it is taken.
     - check-floorplan on the floorplan of the synthesized netlist: 67.49% on the change, 66.55% on its parent and 66.29% with the fix, which the RTL now has; all twelve bench runs pass on it
   * - 49
     - test_mode is 1 in capture as well as in shift and opens every functional clock gate, so no scan pattern depends on a gate's enable. A stuck-at-0 on the enable of u_bank.u_pattern[5].u_unit.u_gate_data passes every scan pattern, while in function that unit's datapath never loads and bench workload ends in unknown decisions. The power change adds sixteen such enables, four cells of logic in each unit, to those of the other functional gates.
     - minor
     - none in release 1.4. Every functional gate has taken test_mode since release 1.0, and the fix that the review proposed (scan_en as the test enable of the functional gates, test_mode on the gates of the clock nodes only) changes the scan scheme of the whole block, which this power revision leaves as it is. The case is listed among the known weaknesses.
     - no test in the project, which generates no scan patterns. The defect was simulated (bench workload with that enable forced low, which fails), and the gate model passes every edge while its test enable is 1.

   * - 50
     - moving a node's enable register down to the datapath behind the data gates puts the counter decode (band A2, 384 ps) against a register at about 412 ps across regions, 28 ps of gap and 35 ps of OCV, 63 ps; clocking it through the data gate itself would stop it between passes, so its ck_div4 gate keeps a stale enable across an offset step
     - serious
     - every node's enable register stays beside its gates on the node's free-running ck_in branch and gets delay cells ahead of it up to band B1 (395 ps), 14 ps after the counter decode and inside band B; the items that joined it to the datapath were scan hops and are taken out by the scan order (row 51)
     - the counter decode and sync_prev pairs into every node's enable register in the clock report of runs 043 to 046; the divided-gate checks of make sim (tb/kd_clock_check.sv), in CI
   * - 51
     - chains are stitched after global placement, and the floorplan check and the flush simulation read the placed database, so a reorder after the tree ships unchecked chains; sorting by band can split a synchronizer's two stages or cross a domain
     - serious
     - the chains get their final order when they are stitched after global placement: one domain a chain, region by region, by band inside each region, the enable registers in a segment of their own and each synchronizer's second stage straight after its first; nothing reorders them later, and the flow times shift-mode hold on every hop. The floorplan check also runs on the routed database and fails a split synchronizer or an enable register next to a register behind a functional gate; the flush simulation reads the routed database
     - check-floorplan and sim-scan on the routed chains of runs 045 and 046, in make ci and make signoff; the new chain rules fail on run 041's routed chains (six chains with an enable register next to a gated register) and in check-floorplan-selftest on a split synchronizer and on an enable register moved next to a gated register; sim-scan-selftest fails on a cut chain
   * - 52
     - after three missed attempts the release would go on from the last signed-off layout, release 1.3 at 1,576.0 nJ, over the 1,418.4 nJ cap, and built by an ECO flow that has left main
     - serious
     - the release goes on from this release's best routed layout that keeps the standard-cell energy at or under 1,418.4 nJ and every other target, with its misses in the pending list and the README saying that the block is not signed off
     - the power check of the closing build, run 046
   * - 53
     - CI's list omitted make sim, whose clock checks catch an enable register one ck_in edge late, which static timing cannot see, and this change moves the enable registers
     - serious
     - CI keeps make sim and every self-test of the own checks while its run time is cut
     - make ci on a clean clone (runs/README.rst)
   * - 54
     - the estimate agreed with extraction within 3.5 ps on the unchanged tree of release 1.1, but changed trees moved the biases by 4.2 to 4.9 ps with about 2 ps of scatter at the port registers, so a port register predicted at 455 ps can extract at 461 ps
     - serious
     - the biases are measured again on routed layouts of the new structure and kept in a table (flow/clock_biases.tsv) by class and, where a node held its figure, by node; the estimate holds its prediction to 55 ps and 5 ps inside the windows once every figure agrees within 1 ps, and to 53 ps and 7 ps until then
     - the clock estimate's bias check on runs 043 to 046; the figures moved by 2 to 5 ps between layouts and never agreed within 1 ps, so the estimate misses its aim, which stands in the pending list
   * - 55
     - the plan only adds delay to a leaf that is early and never takes it back from one that is late; u_clocks.phase[1] into u_delay.current_select[2] read 60.5 ps in run 041 because that leaf sat 12.7 ps above band C
     - serious
     - no pass for late leaves: a cell of its own for every late leaf would add a cell to most leaves, about 3 mW at 1.47 GHz against 2.4 mW of energy margin. The leaves are brought closer by the measured biases and by taking out group cells that overshoot; the pair is below the 45 ps watch line in run 045
     - the clock report of runs 043 to 046
   * - 56
     - the estimate's port aim of 7 ps inside the window allows 377 to 383 ps, while bands A1 and A2 aimed at 383 and 384 ps, so a counter on its target fails the estimate
     - serious
     - bands A1 and A2 aim at 381 ps
     - the port registers in the clock estimate and the clock report of runs 045 and 046
   * - 57
     - a node's figure does not carry from one layout to the next: between runs 038 and 041 u_node_front moved from +2.3 to -0.5 ps and u_bank.u_pair[7] from -1.2 to +2.1 ps against the figure of every register, so a table taken from one layout puts a node 4.8 ps off on the next
     - serious
     - a node keeps its own figure only where its distance from the figure of every register moved by 1.5 ps or less between the layouts measured, and the class figures are the mean over them; the movement remains, up to 5.3 ps on run 045, and is the cause of the one clock miss left
     - the clock estimate's bias check on runs 044 and 045
   * - 58
     - the enable segment's entry hop runs from u_command.in_pass_local (about 418 ps) into the westernmost enable register across regions, about 58.4 ps on the arrivals of run 043
     - minor
     - the segment starts with u_node_control's own enable registers and ends with u_clocks'
     - the scan hops in the clock report of runs 044 to 046
   * - 59
     - the node offsets reach the divided port registers through their group cells, while the estimate and the bias table give port registers their class figure, so port registers on group cells and on cells of their own aim 2.6 ps apart
     - minor
     - port registers keep their class figure on every leaf
     - the port registers in the clock report of runs 044 to 046
   * - 60
     - CI ran the floorplan and scan checks after placement and before routing, so it never checked the routed chains of the commit under test
     - minor
     - CI runs them after the flow's last stage, on the routed database
     - make ci
   * - 61
     - rst_ck_div2_n whose synchronizer rises on an edge shared by both divided clocks, while the groups of a pass leave: u_output reads the gap in the valids as the end of the pass and sends dec_mark[1] on the last group before the abort
     - serious
     - abort_div4 takes the synchronized ck_div2 reset with no retiming stage, so it reaches u_output no later than the gap
     - reset_div2 (sixteen passes, eight starts in mid-pass and eight after the last sample slot), reset_all, div_sync
   * - 62
     - a pass that ends by its J0 decides no bit and sends no group, and STATUS never shows that it ended
     - serious
     - u_command keeps the pass open until pass_done, an abort or the end of the drain, and sets pass_done and sync_miss at the end of the drain of a pass still open
     - sync_slots (two passes that end by their J0)
   * - 63
     - pass flags that arrive in the first cycle of an abort, from a last group that has already left with dec_mark[1], were dropped, so STATUS read as if the pass had been cut
     - minor
     - only an abort recorded in an earlier cycle blocks the pass flags
     - the review's own simulation of aborts at every ck_in offset around the last group; no bench run reaches that cycle
   * - 64
     - a ck_div4 reset after the last group has left returns STATUS to its reset value, so the pass keeps none of its flags, which the interface text did not allow for
     - minor
     - the interface specification (Registers) states it
     - none; the behaviour is unchanged
   * - 65
     - in the ck_div4 cycle in which a ck_div4 reset clears dec_valid, dec_mark can hold 2 from the group that the reset cut off
     - minor
     - the interface specification (Decision output) states that dec_bits and dec_mark are read only while dec_valid is high, and this exception
     - none; the behaviour is unchanged
   * - 66
     - a phase-moving div_sync rise captured while rst_ck_in_n is low, or up to 2 ck_in cycles before the pin is first sampled low, loses STATUS.phase_moved, because the synchronized ck_in reset clears the move's timer before a ck_div4 edge has seen it; at slot 0 a pass can then start and be aborted with STATUS reading no flag at all
     - serious
     - only the ck_div4 reset, which also returns STATUS to its reset value, clears the move's timer
     - div_sync run: each phase-moving kind with rst_ck_in_n first sampled low from 16 ck_in cycles before its capture to 3 after it, each followed by a STATUS read, at 16 states and, in make sim, at 8 states
   * - 67
     - with row 66 mended, a phase-moving rise captured up to 3 ck_in cycles after rst_ck_div4_n is first sampled high (up to 5 in some phases) leaves STATUS.phase_moved clear, because the synchronized ck_div4 reset still holds the move's timer clear and the move itself suppresses the ck_div4 edge that would release it; the parent reported such a move
     - minor
     - none in the RTL, because only the synchronizer's first stage follows the pin sooner and no other logic may take it; the interface specification (Divider alignment) states the window, and STATUS.aborted is set by the reset in any case
     - div_sync run: rst_ck_div4_n alone and all three resets, with the rise captured 8 cycles before and 0, 3, 6 and 9 cycles after the pin is first sampled high, each followed by a STATUS read, at both sizes
   * - 68
     - the specification (Resets) said that each synchronized reset clears registers of its own domain only, while the move's timer, a ck_in register, now takes the ck_div4 reset
     - minor
     - the specification names that register and the reason
     - none; documents

Rows 39 to 42 come from the review of the release 1.2 change. The reviewer had only the specification and the change
(the RTL difference and the ECO script), worked each reset through every phase of a statistics read and clear, and
checked the ECO's gates against the changed next-state functions over every opcode, operand byte and response index.

Rows 43 to 47 come from the review of the plan for release 1.4, which folds the release 1.2 change into the RTL, lays
the block out again and recovers standard-cell power. The review had the requirements, the specification, the plan
and the sign-off's rules, and worked the fold's order, the sign-off configuration and the power measure through.

Rows 48 and 49 come from the review of the release 1.4 power change, which gives each pattern unit a data clock gate.
The review was given the requirements, the plan, the specification, the interface specification and the change (the
RTL difference of the pattern unit, the specification's new text and the gate check in tb/kd_clock_check.sv). It
worked the first and last samples of a pass and the nine trellis steps after it through the gate cycle by cycle. It
ran the changed RTL beside its parent in the simulator on every bench run, reset_stats_full included, and on a sweep
of its own with a reset of each domain alone, all three together or a div_sync pulse in every ck_in cycle from 20
before to 52 after the fall of rdr_valid, at delays on both delay-line paths (0, 9, 10, 600 and 1023). The ports
agreed in every cycle. The metrics that the trellis reads differed only after a ck_in reset, whose abort reaches
dec_bits and the statistics first, and a shadow load comes only after the drain, long after the last trellis step that
reads a held metric. The review also synthesized the change and its parent and checked both floorplans, which found
row 48. On the routed layout of the parent, vector_valid reaches the first valid register of a pattern unit with 454
ps of setup slack at SS, which leaves about 250 ps for the gate's enable once its earlier clock and the enable logic
are allowed for.


Rows 50 to 54 name the findings of the review of the plan for release 1.5, which closes the clock items of release
1.4 at their causes. Rows 55 to 60 come from the review of the change to the clock structure that followed it. That
review had the requirements, the specification's clock sections, the band table, the design review table and the
change (the flow and check scripts), and worked its cases on the routed database and the clock sessions of runs 038
and 041 and of release 1.3. It found that the change left one miss of run 041 untouched (row 55) and that the
estimate's port aim and the node figures could not hold (rows 56 and 57). It found the delayed enable registers
sound: the gate's latch takes the enable while its clock is low, the register now clocks 70 to 80 ps after the gate
at SS, and test_mode opens every gate in shift and capture.

Rows 61 to 66 come from the review of the change that mends the abort path into u_output and the report of a pass
with no decided bit. Rows 61 and 62 are the two faults that the change mends. The review had the requirements, the
specification, the interface specification and the change (the RTL difference and its commit messages). It worked
each reset alone and together and a phase-moving div_sync rise through the abort path in every ck_in phase, and ran
them in the simulator with a bench of its own on six kinds of pass (natural, with data, short, one group, and two
that end by their J0) at offsets from 24 cycles before slot 0 to 300 after it, beside the parent RTL, which gave 64
cases of a spurious dec_mark[1]. It also ran eleven of the project's bench runs, but not reset_stats_full, a random
start state or a netlist. Row 63 was found by reasoning while the documents were brought to the change, and the
review saw its fix hold in simulation. The review found rows 64 and 65 in the documents, and row 66, which the parent
RTL shows in the same way.

Rows 67 and 68 come from the review of the change that mends row 66. The review had the requirements, the
specification, the interface specification, the integration notes and the change (the RTL difference and its commit
message). It worked a phase-moving rise of each kind against each reset alone and all three together, at every ck_in
offset from 24 cycles before to 40 after the reset's fall and at reset lengths of 16, 20 and 23 cycles, the power-up
sequence in four states with the pulse in each cycle of the reset, and STEPs, passes and statistics reads right after
a reset that covered a move, in the simulator beside the parent RTL. The abort levels after a move under a ck_in reset
lasted no longer than after a move right at its release, which the parent already allowed. It also ran the twelve
bench runs on both RTLs and the new div_sync cases at both sizes. It did not run synthesis, the layout flow, timing,
equivalence, reset_stats_full, a random start state or a netlist.
