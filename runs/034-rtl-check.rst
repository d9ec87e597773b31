The ECO's rtl check, read from its own files
============================================

Run 031 left the ECO configuration's rtl check failing on 592 registers of u_stats that its second reading names by
a flattened index. The check was run alone (``signoff run signoff/kelibia_det_eco.toml --only rtl -v``, each run on
its own --out) three times at the configuration's patience of 3: on the ECO layout of run 031, on the layout of
release 1.1 with its own configuration, and on a scratch configuration that put a DEF of the patched RTL's synthesis netlist (build/eco/synth/1_synth.v,
unplaced) in place of the ECO's final DEF. A fourth run on the ECO layout used a patience of 10. A copy was taken of each file in the check's folder whenever it changed,
since each step overwrites the files of the one before.

What the files show:

* read_verilog-written stops at once on both designs (``kd_clocks.sv:159: ERROR: syntax error, unexpected '@'``),
  and read_slang-written completes in 40 s on both. The two readings of read_slang-written differ by one flip-flop
  (u_command.stats_cut) and three multiplexers. They name the u_stats arrays alike, as the vectors
  ``u_stats.add_noise[0]`` and ``[1]`` of 44 bits each, and the same holds for add_product, add_square and
  read_noise, which make up the 592 registers. The netlist names them ``add_noise[0][0][0]`` in both designs.
* On release 1.1, the reading of read_slang-written goes through three calls of the check's prover and is kept:

  .. code-block:: text

     abc.aig  aig 85892 1879 0 593 84013        &fraig -x -C 100
     abc.aig  aig 891265 16715 0 16367 874550   &fraig -x -C 100
     abc.aig  aig 407759 16715 0 16367 391044   &fraig -x -C 3000
     PASS  rtl  7 of 7 items passed, 1081 s
     note: not a full proof: 3300 of 49339 compare points rest on 20000 random cycles

* On the ECO layout, the same reading takes a path that 1.1 does not. After the first call (595 outputs) come a
  call on 282 outputs and a call on 597 outputs at 5,000 conflicts. That call ends after 9.5 minutes with an empty
  log, no abc.rest.aig and no abc.cases, which is a time-out. The check then proves a smaller miter than on 1.1
  (13,919 outputs from 15,221 inputs, against 16,367 from 16,715) and one of 1,856 outputs, and then leaves the
  reading without a message and starts read_slang-optimised. That reading flattens the arrays
  (``u_stats.add_noise[0]`` of 88 bits), so its names ``add_noise[0][42]`` pair with nothing:

  .. code-block:: text

     abc.aig  aig 85894 1877 0 595 84017        &fraig -x -C 100
     abc.aig  aig 40536 1453 0 282 39083        &fraig -x -C 100
     abc.aig  aig 85896 1875 0 597 84021        &fraig -x -C 5000   (04:21:09 to 04:30:40, no log)
     abc.aig  aig 761528 15221 0 13919 746307   &fraig -x -C 100
     abc.aig  aig 134128 2894 0 1856 131234     &fraig -x -C 100
     read_slang-optimised/read.ys               written at 04:31:36
     FAIL  registers: 928 of 14814 registers' next states differ from the RTL
     note: 592 registers of the RTL have no partner: u_stats.add_noise[0][42], ...
     note: 592 registers of the final netlist have no partner: u_stats.add_noise[0][0][0], ...

* With the synthesis netlist of the patched RTL in place of the ECO netlist, the check takes the same path: a call
  on 488 outputs, one on 174, one on 488 at 5,000 conflicts that ends after 9.5 minutes without a log, then
  read_slang-optimised and the same failure on the same 592 registers, in 1,094 s.

Diagnosis. The ECO script is not the cause: the plain synthesis of the patched RTL, with none of the ECO's gates,
its hand-placed flag register or its rewired response registers, fails in the same way and at the same step. The
flag register, the six response registers and the ID constant pair by name in every reading, and the clocks and
resets items pass on all 14,810 registers. The cause is the time-out of one prover call in the first reading. On the
patched RTL the call on 597 outputs at 5,000 conflicts needs more than the 9.5 minutes that a patience of 3 gives it,
the check leaves that reading without saying so, and its second reading names the two-dimensional arrays of u_stats
in a way that cannot pair with any netlist of this RTL. The step cannot be named from the files, since the prover's
inputs carry no signal names.

Fix. The ECO configuration's patience, which multiplies every tool's time-out of the sign-off command, went from 3 to
10. Run alone on the ECO layout of run 031, the call then ended after 12.7 minutes, two more calls followed (417
outputs, then the full miter of 16,367 outputs from 16,717 inputs, the shape of release 1.1), and the first reading
was kept:

.. code-block:: text

   abc.aig  aig 85896 1875 0 597 84021        &fraig -x -C 5000   (05:00:53 to 05:13:35)
   abc.aig  aig 65686 1658 0 417 64028        &fraig -x -C 5000
   abc.aig  aig 891312 16717 0 16367 874595   &fraig -x -C 100
   abc.aig  aig 407529 16717 0 16367 390812   &fraig -x -C 3000
   PASS  rtl          7 of 7 items passed, 2877 s
           pass registers: 12114 of 15414 registers' next states proved equal to the RTL
           pass macros: 3064 of 3064 macro inputs proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 3300 of 49339 compare points rest on 20000 random cycles

The 3,300 points that rest on random runs are the same multiplier registers as on release 1.1. Nothing in
eco/stats_cut.tcl or the RTL patch changed, and the row kelibia_det-eco:rtl left the pending list. The whole ECO
sign-off is longer by the check's 48 minutes run alone.

.. table:: rtl check, run alone

   ========================== ======== ============= ========= ======================================
   design                     patience first reading time      verdict
   ========================== ======== ============= ========= ======================================
   release 1.1 layout         3        kept          1,081 s   PASS, 7 of 7 items
   ECO layout of run 031      3        left          1,144 s   4 of 6 items, registers and macros fail
   patched RTL's synthesis    3        left          1,094 s   4 of 6 items, registers and macros fail
   ECO layout of run 031      10       kept          2,877 s   PASS, 7 of 7 items
   ========================== ======== ============= ========= ======================================
