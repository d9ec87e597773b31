Where the standard-cell power goes, and the data gates
======================================================

The power breakdown report (``make power-breakdown``, scripts/power_breakdown.py) reads the per-instance table of the
sign-off's power check and splits the standard-cell power by the check's groups, by unit, by clock domain and by Vt,
with the macros apart. Its group sums equal the check's figures on every run below. It was run on the release 1.3
layout (the release sign-off of run 037), on the baseline of run 038 and on the trial layout of the data gates.

Release 1.3 and the baseline
----------------------------

.. table:: Standard-cell power by group, mW (TT, bench workload of 25,742 ns)

   ============== ============== ============== ==============
   group          run 037 (1.3)  run 038 (fold) trial, 03f88f2
   ============== ============== ============== ==============
   clock          17.64          15.58          12.60
   sequential     23.64          23.75          19.44
   combinational  19.94          20.10          21.29
   total          61.22          59.42          53.33
   energy         1,576.0 nJ     1,529.5 nJ     1,372.7 nJ
   ============== ============== ============== ==============

The macros take 96.36 mW on both layouts (76.36 mW from their views and 20.00 mW added as the requirements assume)
and are left out of the target. Of the standard-cell power of release 1.3, the pattern bank takes 35.0 mW (57%), the
clock trunk and leaves shared by several units 6.9 mW, u_stats 4.5 mW, u_pairing 3.9 mW and u_trellis 2.6 mW. By
domain, ck_in takes 49.3 mW (80%). The register groups with the most power are all in the pattern units:

.. code-block:: text

   register group                             bits  domain   total mW  clock Mtr/s  Q/clock
   u_bank.u_pattern[].u_unit.product_wba[][]   544  ck_in       1.244        2,941    0.103
   u_bank.u_pattern[].u_unit.product_waa[][]   544  ck_in       1.235        2,941    0.099
   u_bank.u_pattern[].u_unit.square_a[][]      480  ck_in       1.124        2,941    0.107
   u_pairing.branch[]                          832  ck_div2     1.123        1,471    0.127
   u_bank.u_pattern[].u_unit.square_b[][]      480  ck_in       1.093        2,941    0.097

The 6,304 datapath registers of the sixteen pattern units take 15.1 mW, and their outputs change at about a tenth of
the clock's rate. A register whose data holds costs 1.67 uW at ck_in in this kit (u_align0.taps, whose outputs never
change), so most of that power is clock-pin power. The unit's input is valid 55.5% of the workload (the static
probability of u_joint.vector_valid), and between passes the datapath is clocked although nothing reads its results.
That, with the leaf cells of the tree that drive these registers, is the largest class that the design controls. The
second is the Vt mix: the baseline's repair took SLVT to 24.71% of the cells, and SLVT cells give 25% of the power.
u_pairing and u_trellis run their add-compare-select and branch registers on every ck_div2 edge too, but at 6.4 mW
together they are a third of the bank's share.

The data gates
--------------

Commit 03f88f2 gives every pattern unit a data clock gate (u_gate_data, a kd_clock_gate below its pair's ck_in
branch) that passes an edge only while a valid sample is at the unit's input or in a stage, and for the two edges after
the last valid metric, which bring in the metrics that the trellis reads after a pass (specification, Pattern units;
design review rows 48 and 49). Its layout (make final on a clean clone, then ``signoff run --only
power,slack,clocks``) gives 53.33 mW and 1,372.7 nJ, 87.1% of release 1.3's energy. The clock group falls by 5.0 mW
and the sequential group by 4.2 mW. The combinational group rises by 1.3 mW, because synthesis mapped the bank's
arithmetic anew (2,151 more cells). The same synthesis put the utilization at floorplan at 67.49%, past the 66% within
one point (design review row 48), so every data gate now takes the enable of unit 0 and units 1 to 15 keep no valid
pipeline. That netlist has 93,317 cells and 66.29% at floorplan. The bench, its clock check of the data gates, coverage
and mutants pass on both forms.

On the trial layout the clock report fails: the enable registers of the bank nodes hang on the pair's ck_in branch,
while the datapath now lies one gate below it, and the scan hops between them reach 70 to 77.5 ps.

.. code-block:: text

   FAIL  skew 77.5 ps from ck_in to ck_in in shift at SS (u_bank.u_pair[7].u_node.div4.enable$_DFF_P_ -> u_pairing.even[383]$_DFF_P_)
   FAIL  skew 70.0 ps from region u_bank.u_pair[4].u_node to u_bank.u_pair[4].u_node in shift at SS (u_bank.u_pair[4].u_node.div4.enable$_DFF_P_ -> u_bank.u_pattern[9].u_unit.noise_b[0][8]$_DFF_P_)

Its clock estimate also shows the biases moving, as design review row 47 expected: 14.1 ps on the registers and 10.8
ps on the port registers, against the plan's 19 and 15, so the extracted tree came out about 5 ps later than the plan
aimed.

Not tried in this revision: gates on u_pairing and u_joint, Vt recovery after repair, and sizing recovery.
