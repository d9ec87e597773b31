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
     - a div_sync rise that moves the phase in the first four cycles of a pass aborts it, but STATUS reads 0x20008 (phase_moved without aborted), since the pass's in_pass pulse is too short for u_command to see on ck_div4
     - minor
     - none yet: found after RTL freeze by a scratch bench case; a fix stretches in_pass to a whole ck_div4 period
     - bench div_sync_early (rises in slots 0 to 19 of a pass); it fails until the fix
