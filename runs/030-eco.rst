The statistics reset change as an ECO on the 1.1 database
=========================================================

Release 1.2 adds STATUS.stats_cut and moves ID to version 2 (run 029 gives the reason). The frozen RTL and scripts
still build the 1.1 database. The change is made on a copy of the repository (eco/stats_cut.patch) and on the routed
1.1 database by a script (eco/stats_cut.tcl), and it is judged by its own sign-off configuration
(signoff/kelibia_det_eco.toml). This record covers the trials on commits 6f813c5 to ab96cf1, on a full rebuild of
the 1.1 database with the new band table (the clock plan's targets come from that table now).

Rebuild of 1.1
--------------

``make final`` in an empty build folder with the band table in place gave the CTS and final DEFs and the final
netlist of run 026 byte for byte (header lines aside), in 18.9 minutes, with the same final timing:

.. code-block:: text

   slow  worst setup     35.3 ps, worst hold     29.4 ps
   fast  worst setup    176.1 ps, worst hold      9.3 ps

The change
----------

The new next-state functions were derived from the RTL difference and built from the registers' QN outputs, since
every scan flop of the block has QN only:

.. table:: Changed registers

   ============================= ====================================================================
   register                      next state after the change
   ============================= ====================================================================
   stats_cut (new)               reset_logic, or stats_cut while no statistics request is up
   response_here[19],            as before, or stats_cut where the word is the register value (every
   response_ahead[19]            opcode but PARAM_READ and STATS_READ, index not 0) of address 0x01
   response_here[9],             as before, or the same selection of address 0x00
   response_ahead[9]
   response_here[8],             as before, and not the same selection of address 0x00
   response_ahead[8]
   ============================= ====================================================================

The next index of response_ahead wraps, so its selection is out_index below 31. The script places 26 gates and the
flag register at the mean position of the cells that each connects to, with every other cell locked while the
legalizer finds free sites, stitches the register into the chain behind the statistics request register, on that
register's clock leaf and scan enable, and routes again the 52 nets whose pins changed. The fill cells leave for the
legalizer and come back wherever no new cell stands (32 stay out, 44 new ones fill the gaps). The flow's last stage
then adds metal fill, extracts and writes the GDS. The script and the last stage take under a minute.

.. code-block:: text

   eco: 27 cells added, 32 fill cells removed
   eco: 52 nets routed again
       Completing 100% with 0 violations.
   slow  worst setup     35.3 ps, worst hold     29.4 ps
   fast  worst setup    176.0 ps, worst hold      9.3 ps

What failed on the way
----------------------

- The first frozen check stopped in the sign-off's netlist reader, since each new cell had the name of the net that
  it drives (``Cannot add cell `\eco_address_high' because a signal with the same name was already created``). The
  cells now stand under u_command.
- The frozen table first excepted the fill cells. The check counts no fill cell as removed, so that exception matched
  nothing and failed as a stale entry. It was dropped.
- The clock estimate report stopped on the flag register, which has no arrival in the 1.1 clock-tree database. It now
  leaves out the registers that an ECO names as added after that stage, and prints them.
- The check that the new bench run fails on the frozen RTL first relied on the simulator's exit code, which a BENCH
  FAIL line does not set. It now looks for the missing BENCH PASS line and for the failing run's name.

The first whole sign-off of the ECO configuration on this layout gave SIGNOFF FAIL with 28 checks passed: record
had no figures yet (the configuration had never run with --record), and rtl failed. The frozen table and the goals
passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 575 s
   figures: cells_added=27 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=128
   FAIL  rtl          4 of 6 items passed, 2174 s
        fail registers: 928 of 14814 registers' next states differ from the RTL: u_stats.bank[0].kept[100], ...
        note: 592 registers of the RTL have no partner: u_stats.add_noise[0][42], ...
        note: 592 registers of the final netlist have no partner: u_stats.add_noise[0][0][0], ...

The goals were set before that run from the change: 27 cells added (the 26 gates and the register), none removed,
and 156 nets rerouted (the script's 52 and up to two neighbours of each that the router may move). The router moved
76 neighbours.

The rtl check
-------------

Every failing register lies behind the noise registers of u_stats, which the check could not pair. Its first reading
of the RTL names them as the netlist does, and the same check on the 1.1 layout and RTL passes from that reading alone
(18.8 minutes). On the ECO it leaves the first reading after about 14 minutes and reports from a second, optimised
reading that names the two-dimensional array by a flattened index. The reason for leaving the first reading is not
printed, and it was not found: the first reading of the patched RTL holds the same register names as that of the 1.1
RTL, with stats_cut added; the equivalence check of the sign-off proves the ECO netlist equal to the synthesis of the
patched RTL register by register, and the equivalence checker proves it equal to the patched RTL (EQUIVALENT, and
NOT-EQUIVALENT against the 1.1 RTL). The same failure came with relative paths to the copy. A [[retimed]] entry for
u_stats.add_noise* was tried (commit ab96cf1): the check then notes that no register of [[retimed]] reaches the
failing points and fails as before (19.6 minutes). The entry was taken out again, and the check stands in
signoff/pending as a fault of the command, with the equivalence checker on the ECO netlist against the patched RTL
(make eco-checks) as the own check in its place. 592 registers of u_stats that release 1.1 proved with this check are
covered on the ECO only by the two equivalence proofs.
