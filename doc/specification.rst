Kelibia-DET specification
=========================

Kelibia-DET detects one sector pass of the off-track retry path of a two-reader TDMR read channel. When a sector
fails on the normal read path, firmware steps the head through up to eight radial offsets and re-reads the sector,
and the block detects each pass. Two 10-bit reader sample streams arrive at one sample per ck_in cycle. Each is
interpolated by a fractional aligner, and the leading reader's samples are delayed by an integer number of sample
periods so that both readers see the same bit. A bank of pattern units, one per trellis state, whitens the
two-reader residual with a 2x2 noise predictor and forms two branch metrics per sample as a quadratic form in the
Cholesky factor of the cross-reader inverse covariance. A 16-state joint trellis decides two bits per ck_div2 cycle
with radix-4 add-compare-select and register-exchange survivors. A statistics engine accumulates noise sums and
cross-reader second moments per offset and pattern context from the delayed samples and the decisions. Decisions
leave four bits per ck_div4 cycle. Configuration, parameter writes and statistics readback use in-band packets on
the command link, which is described with every port and register in the interface specification.

The sizing parameter STATES is 16 (8 is allowed). Pattern contexts equal states, so there are STATES pattern units
and STATES parameter and statistics rows per offset. SB denotes log2(STATES).

Data flow
---------

.. table:: Units

   ============================ ===================== ===================================================
   instance                     clock                 function
   ============================ ===================== ===================================================
   u_clocks                     ck_in                 divider counter, its own clock node, reset synchronizers
   u_input                      ck_in                 two register stages on the reader pins, pass framing
   u_align0, u_align1           ck_in, ck_div4        6-tap interpolator per reader, active coefficients
   u_delay                      ck_in, ck_div4        integer delay of the leading reader, active delay and select
   u_joint                      ck_in                 joint vector and its register tree 1 to 4 to STATES
   u_bank.u_pattern[p]          ck_in, ck_div4        whitening and branch metrics of pattern p, its shadow
   u_pairing                    ck_in to ck_div2      radix-4 branch metrics
   u_trellis                    ck_div2               add-compare-select, survivors, decisions
   u_hold                       ck_in, ck_div4        joint samples waiting for their decisions
   u_stats                      ck_div2               statistics read-modify-write in two banks
   u_params                     ck_div4               parameter memory and shadow load sequencer
   u_command                    ck_div4               command link, registers, pass control, status
   u_output                     ck_div2 to ck_div4    sync-mark search, realignment, groups of four
   ============================ ===================== ===================================================

Numbers are two's complement unless called unsigned. ``x >>> k`` is an arithmetic shift right (rounding towards
minus infinity), ``sat_w(x)`` clamps x to the range of a w-bit signed number, and products are exact.

Passes and sample numbering
---------------------------

A group is four consecutive ck_in sample slots. Slot 0 of a group is the sample that the reader port registers
capture at the first ck_in edge after a ck_div4 edge. A pass starts at slot 0 of the first group in which rdr_valid
is high in slot 0 while the block is armed (a step has completed its shadow load and no abort has happened since).
Samples outside a pass are replaced by zero. The pass takes every slot until it ends with the last slot of the group
in which rdr_valid is first seen low; slots of that group after the fall carry zero samples. The pass therefore
holds S samples, numbered n = 0 to S-1, with S a multiple of four and at most 65,536.

Aligner
-------

Each reader r has six active coefficients c[0] to c[5] (8 bits, value c/64). Its aligned sample is

.. code-block:: text

   y[n] = sat_10((c[0]*x[n] + c[1]*x[n-1] + ... + c[5]*x[n-5] + 32) >>> 6)

where x[n] is the reader's sample n and x[n] = 0 for n < 0. Tap 3 is the reference tap: the decision made from
joint sample n belongs to the trailing reader's sample n-3.

Integer delay and the joint vector
----------------------------------

The active delay D (0 to 1023) and the leading-reader select L (0 for reader 0) pair the trailing reader's aligned
sample n with the leading reader's aligned sample n-D. The joint sample is (a[n], b[n]), with a from reader 0 and
b from reader 1. A joint sample is valid only when both of its samples belong to the current pass, and the first
valid one is rounded up to a group boundary, so joint samples are valid for

.. code-block:: text

   J0 = 4*ceil(D/4) <= n <= S-1

The joint index is j = n - J0, running from 0 to NJ-1 with NJ = S - J0. Before and after its valid span the joint
sample is (0, 0). The joint vector of index j is (a[j], b[j], a[j-1], b[j-1]) and holds zeros for an index before
0, so the previous components of index 0 are zero and those of index NJ are the last valid sample.

Delays below the macro path's own latency go through a register path, and longer ones through the two delay-line
macros, which form a ring of 256 words of four 16-bit slots (1,024 samples, each 10-bit sample sign-extended).

Pattern units and branch metrics
--------------------------------

The state before joint index j is s = {d[j-SB], ..., d[j-1]}, oldest bit in the most significant place. Pattern unit p
computes, for every joint index, the metrics of state p for both hypotheses u of the new bit d[j]. Its 128-bit shadow
holds the fields of the parameter record (interface specification, Parameter record).

.. code-block:: text

   ea' = pa - tpa                       eb' = pb - tpb                     (11 bits)
   qa  = paa*ea' + pab*eb'              qb  = pba*ea' + pbb*eb'            (20 bits)
   sa  = a - ((qa + 32) >>> 6)          sb  = b - ((qb + 32) >>> 6)        (15 bits)
   wa  = sat_9(sa - ta_u)               wb  = sat_9(sb - tb_u)
   ya  = laa*wa + lba*wb                yb  = lbb*wb                       (18 bits; laa, lbb unsigned)
   ra  = sat_9((ya + 8) >>> 4)          rb  = sat_9((yb + 8) >>> 4)
   m_u = ((ra*ra + rb*rb) >> 6) + bias_u                                   (12 bits unsigned, at most 2,111)

Here (a, b, pa, pb) is the joint vector, ta_u and tb_u are the targets of the hypothesis, (tpa, tpb) the pattern's
target for the previous sample, P = (paa, pab; pba, pbb) the noise predictor (value/64), and (laa, 0; lba, lbb) the
transposed Cholesky factor of the inverse noise covariance (value/16). The predicted noise term is shared by both
hypotheses, so each unit has four predictor products and five products per hypothesis.

The valid and first pipeline of a unit (valid_stage, first_stage, metric_valid, metric_first) runs on the ck_in
branch of its pair and is cleared by the ck_in reset. The datapath registers, from error_pa and error_pb to metric0
and metric1, run on the unit's data gate (u_gate_data). Every unit has the same latency, so the data gates of all
units take the enable of unit 0, and units 1 to 15 keep no valid pipeline of their own:

.. code-block:: text

   data_enable = vector_valid | (|valid_stage) | metric_valid | settle    (unit 0)
   settle     <= metric_valid

The gate therefore passes every edge at which a valid sample is at the unit's input or in one of its stages, and the
two edges after the last valid metric. A stopped gate holds the datapath registers and the metric outputs. The
metrics are read while metric_valid is high, and also by the nine trellis steps that follow the last valid one,
which take the metrics of joint indices NJ to NJ+17 with branch_valid low. The two extra edges bring the metrics of
index NJ, whose previous sample is the last valid one, and of index NJ+1 into the metric registers. From index NJ+1
on the joint vector is zero, and the shadow does not change before the pass has drained, so the held metrics equal
those that the datapath would compute if it ran on. A ck_in reset clears the valid pipeline and closes the gate at
once. The metrics that it leaves reach only trellis steps whose decisions the abort keeps from dec_bits and from the
statistics.

Radix-4 trellis
---------------

Step k of the trellis takes joint indices 2k and 2k+1. From state s with new bits u1 = d[2k] and u2 = d[2k+1]:

.. code-block:: text

   s1        = {s[SB-2:0], u1}
   s'        = {s[SB-3:0], u1, u2}
   BM4(s,u1u2) = m_2k(s, u1) + m_2k+1(s1, u2)                             (13 bits unsigned)

The predecessors of s' are pred_i = {i, s'[SB-1:2]} for i = 0 to 3, and the branch bits are s'[1:0]. Path metrics are
16 bits, kept modulo 2^16. ``x < y`` means that bit 15 of (x - y) mod 2^16 is set. With c_i = PM(pred_i) +
BM4(pred_i, s'[1:0]):

.. code-block:: text

   w01 = (c1 < c0) ? 1 : 0
   w23 = (c3 < c2) ? 3 : 2
   win = (c_w23 < c_w01) ? w23 : w01
   PM'(s') = c_win
   SV'(s') = {SV(pred_win)[17:0], u1, u2}

so ties go to the lower index. The spread of the path metrics stays below 2 x 2 x 4,222, well inside the 2^15 that
the modulo comparison needs. Before step 0 of a pass every PM and SV is zero. The survivors are 20 bits (ten steps).
After step m the best state is found by a binary tree of the same comparison over states 0 to STATES-1 in index
order (pairs (0,1), (2,3) and so on, ties to the lower index), and its SV[19:18] are the decisions of step m-9
(d[2(m-9)] in bit 19). The trellis runs on after the last valid step with the metrics of the zero joint samples, so
the last nine steps are decided too. A pass gives NJ decided bits d[0] to d[NJ-1].

The add-compare-select recursion closes in one ck_div2 cycle.

Statistics
----------

For each decided bit j the statistics engine forms the context p = {d[j-SB], ..., d[j-1]} (zero before index 0),
takes u = d[j], the targets of pattern p from its own copy of the active parameters, and the joint samples
(a[j], b[j]) and (a[j-1], b[j-1]):

.. code-block:: text

   ea  = a[j] - ta_u(p)       eb  = b[j] - tb_u(p)
   ea' = a[j-1] - tpa(p)      eb' = b[j-1] - tpb(p)                         (11 bits)

Even j goes to the even bank and odd j to the odd bank. Row {offset, p} of the bank (with a zero bit between offset
and p at 8 states) is updated by adding 1 to the count and each term below to its field. Its fields are laid out in
the interface specification (Statistics record).

.. table:: Statistics terms

   ========== ============ ========== ============ ========== ============
   field      term         field      term         field      term
   ========== ============ ========== ============ ========== ============
   sum_a      ea           m_aa       ea\*ea        c_ab       ea\*eb'
   sum_b      eb           m_ab       ea\*eb        c_ba       eb\*ea'
   sum_pa     ea'          m_bb       eb\*eb        c_bb       eb\*eb'
   sum_pb     eb'          c_aa       ea\*ea'       p_aa       ea'\*ea'
   count      1            p_ab       ea'\*eb'      p_bb       eb'\*eb'
   ========== ============ ========== ============ ========== ============

A bank takes one sample per ck_div2 cycle, so each of its rows can receive at most 32,768 updates in a pass. The
noise terms are at most 1,023 in size, so the sums need 26 bits, the moments 36 bits and the count 16 bits. Every
field of a row therefore holds one pass of the longest sector without overflow. Accumulation over several passes
without a clear is allowed while the counts stay below that bound.

Each bank reads, adds and writes one row per ck_div2 cycle. An update of the row that the previous one or two cycles
updated is forwarded inside the pipeline, so the result always equals the updates applied one at a time in order.
The engine never reads a row in the cycle in which it writes it.

Decision output
---------------

Decided bits leave in groups of four, bit 0 of dec_bits the oldest. Natural group g holds d[4g] to d[4g+3]. The sync
mark search compares the last 16 decided bits {d[i-15], ..., d[i]} with the SYNC_MARK register (bit 15 against
d[i-15]) for every i from 15 on, and stops at the first match, i_s. The natural group that holds d[i_s] carries
dec_mark[0]. After it, the groups restart: data group k holds d[i_s+1+4k] to d[i_s+4+4k], so data bit 0 is dec_bits[0]
of the group after the one that dec_mark[0] flags. With DATA_LEN = N, the data group that holds data bit N-1 is the
last group of the pass and carries dec_mark[1]. Its slots after data bit N-1 are zero, as are slots beyond d[NJ-1].
If the decided bits end before data bit N-1, the group that holds d[NJ-1] is the last and the pass is reported short.
If no sync mark is found, the natural groups run to the one that holds d[NJ-1], which carries dec_mark[1], and the
pass is reported as a sync miss. dec_valid is high for every group of the pass, one group per ck_div4 cycle without
a gap, so the pass delivers one bit per ck_in cycle from the group that holds data bit 0 to its last group. A pass
with no decided bit (J0 >= S) sends no group and sets pass_done and sync_miss by the end of its drain.

Latency
-------

Latency runs from the ck_in edge that puts the trailing reader's sample on its pin, one edge before the port register
captures it, to the ck_div4 edge that drives its decision on dec_bits, with the decision of joint sample n belonging
to the trailing sample n-3. The bound is 60 ck_in cycles. The testbench measures it.

.. table:: Latency budget

   ======================================================= ==============
   stage                                                   ck_in cycles
   ======================================================= ==============
   two input register stages                               2
   aligner (3 samples to the reference tap, 3 stages)      6
   integer delay output, joint vector and distribution     3
   pattern unit                                            8
   pairing and crossing into ck_div2                       3
   add-compare-select                                      2
   survivors, 20 bits                                      20
   group of four, crossing into ck_div4, output register   8
   realignment after the sync mark                         3
   total                                                   55
   ======================================================= ==============

Clocks
------

.. table:: Clocks

   ========== ======= ================================================ ========= ===================
   clock      mode    source                                           period    setup uncertainty
   ========== ======= ================================================ ========= ===================
   ck_in      func    port ck_in                                       679 ps    20.4 ps
   ck_div2    func    every u_gate_div2 of the clock nodes             1358 ps   40.8 ps
   ck_div4    func    every u_gate_div4 of the clock nodes             2716 ps   81.6 ps
   ck_shift   shift   port ck_in                                       10 ns     300 ps
   ========== ======= ================================================ ========= ===================

ck_in runs at 679 ps, so that ck_div2 (736.4 MHz) and ck_div4 (368.2 MHz) are no slower than 735 MHz and 368 MHz.
Hold uncertainty is 8 ps on every clock. The divided clocks are ck_in through clock gates, so their rising edges are
ck_in edges and every path among the three clocks is a timed synchronous path, at SS and FF, with no false path or
clock group. ck_div2 and ck_div4 are each declared once, on the outputs of every gate of their kind, with the master
edges 1, 2, 5 and 1, 2, 9, so that each is high for one ck_in high phase (339.5 ps).

Divider
~~~~~~~

The gate enables come from a 2-bit counter on ck_in, which has no reset. div_sync is captured by a port register
(sync_q) and passes two more registers (sync_prev, sync_late). Every divided-clock gate has its own enable register,
and every enable register of one kind is loaded from the same decode of the counter's next state, with the clear
included:

.. code-block:: text

   rise_next   = sync_q & ~sync_prev
   rise        = sync_prev & ~sync_late
   count_next  = rise ? 1 : count + 1
   enable_div2 <= count_next[0] & ~rise_next
   enable_div4 <= (count_next == 3) & ~rise_next

So each enable register holds, in every cycle, the decode of the counter and rise of that same cycle, and every gate
of one kind opens on the same ck_in edge, also across a realignment. With E0 the ck_in edge at which sync_q first
captures a one, ck_div4 rises at E0+1+4k and ck_div2 at E0+1+2k for k >= 1, and the controller's divider must rise
at E0+1+4k as well. Any edge that the old phase would have given at E0+2 to E0+4 is suppressed, so a realignment
only ever lengthens a divided period. A div_sync rise that finds the counter at 0 when rise is set (the phases
already agree) changes nothing. A rise at another count moves the phase, disarms the block and aborts a pass in
flight. The counter starts unknown, so the reset sequence holds one div_sync pulse while rst_ck_in_n is low.

In shift mode test_mode is 1, which opens every divided-clock gate and every functional clock gate through their test
enables, so every register is clocked by ck_shift and the dividers are bypassed. In func mode test_mode and scan_en
are 0.

Clock structure
~~~~~~~~~~~~~~~

The controller's tree reaches its ck_in registers at 380 ps and its divided-clock registers at 450 ps, and these are
the insertion targets at the port registers of each clock (380 +- 10 ps for the ck_in port registers and the divider
counter, 450 +- 10 ps for the divided port registers). Between any launch and capture register, within a domain and
across domains and in both modes, the skew is at most 60 ps including 5% OCV below the common point of the two clock
paths, after common-path pessimism removal.

OCV acts only on the part of two clock paths that they do not share, so the tree is built to share as much as the
data flow allows. The delay that every region needs sits on the ck_in trunk ahead of its first branch at the die
centre. The regions that trade data across the die (u_stats, u_hold, u_params, the control region and u_clocks) hang
on a branch of their own below it, and u_params, the control region and u_clocks on a second branch inside that one.
Each branch carries the delay that all of its regions need, so their clock paths part below it. The other regions
hang on the trunk's fan-out. Each region has one clock node (kd_clock_node), fed by a cell of its own that carries the
rest of the region's delay. A node holds a ck_in branch gate, whose enable is tied high, and the divided-clock gates
that its region needs, all clocked from one net, so the ck_in branch and the divided branches of a region have the
same cell delay at every corner. Each divided gate has its enable register beside it, on the node's free-running ck_in
branch. The enable register does not hang behind a data gate, since a closed data gate would leave its ck_div4 gate
with a stale enable across an offset step. Below each gate come the leaf levels of its region.

The trees below the gates are built without inverters, because the tree builder may otherwise build a gate's tree of
inverter pairs, which the clock plan cannot follow. The trunk is built with inverters allowed, since without them it
came 17 levels deep instead of 8 (run 043).

.. table:: Clock nodes

   ============================= ================================================= ==============
   node                          units clocked from it                             gates
   ============================= ================================================= ==============
   u_clocks.u_node               u_clocks                                          in, div2, div4
   u_node_front                  u_input, u_align0, u_align1, u_delay, u_joint     in, div4
   u_bank.u_pair[q].u_node       u_bank.u_pattern[2q] and u_bank.u_pattern[2q+1]   in, div4
   u_node_hold                   u_hold                                            in, div2, div4
   u_node_trellis                u_pairing, u_trellis                              in, div2
   u_node_stats                  u_stats                                           in, div2, div4
   u_node_params                 u_params                                          in, div4
   u_node_control                u_command, u_output                               in, div2, div4
   ============================= ================================================= ==============

Below the branches, functional clock gates (kd_clock_gate) stop registers in the cycles in which they would load
data that nobody uses. Each is clocked from its region's branch and opened by test_mode in shift mode. Its latch
takes the enable while the clock is low, so an enable that is high in a cycle opens the gate for the edge that ends
that cycle.

.. table:: Functional clock gates

   ======================================= ======= ===================================== ==========================
   gate                                    clock   enable                                registers
   ======================================= ======= ===================================== ==========================
   u_delay.u_gate_read                     ck_in   macro path in use, one ck_in edge     delay-line read words
                                                   after each ck_div4 edge
   u_bank.u_pattern[p].u_unit.u_gate       ck_div4 shadow load of unit p                 shadow
   u_bank.u_pattern[p].u_unit.u_gate_data  ck_in   a valid sample in the unit, and the   datapath registers,
                                                   two edges after its last valid metric metric0 and metric1
   u_params.u_gate_record                  ck_div4 parameter memory read in flight       parameter record
   u_stats.pattern[p].u_gate               ck_div4 shadow load of pattern p              target copy
   u_stats.bank[b].u_gate                  ck_div2 row write of bank b                   last sums, for forwarding
   ======================================= ======= ===================================== ==========================

OCV on a pair is about 8% of its two clock paths below their common point, of which 5% is the derates and 3% the
pin capacitance ranges of the kit's libraries (the timer loads a net with the low end of each range for early
arrivals and the high end for late ones). Inside one region the uncommon part is the leaf levels and any delay cell
below the gate, 50 to 100 ps a side, so OCV costs 8 to 15 ps there. A pair across regions adds the node cells, the
delay behind them, the gates and the fan-out below the branch that the two regions share, 150 to 240 ps a side, so
OCV costs 25 to 35 ps. The bands below are drawn around the clock plan's targets. On every pair of bands that face
each other, the gap between their targets plus the upper end of the traced OCV must be at most 55 ps, which leaves
5 ps of the limit for the difference between estimated and extracted clock wires.

Each band holds the routed arrival that the clock plan aims its registers at, as its target, and runs 5 ps either
side of it, because the plan adds a group cell only to a leaf that is at least 5 ps short of its target. A group cell
whose shortest delay overshoots the target by more than its leaf fell short is taken out again. The bands follow the
plan's groups. The last stage of u_joint with its takers and the takers of the resets and aborts of u_clocks are in
band C with the crossing registers. Band E holds the registers beside the divided port registers, the response
registers of u_command and the divided crossing registers that face a divided port register (u_command.step,
u_output.cross_valid and about 30 more). In band C, the pair of such a register with a command port register at
452 ps inside u_node_control reached 61.9 ps (u_command.opcode[3] into u_command.step, run 041). The crossing ck_in
registers of u_clocks have a band of their own (C1), and so do the enable registers of the nodes (B1). The earlier
bands were drawn for 15 to 25 ps of OCV, and aiming every group at their centres raised the skew to 70.7 ps (run
023), so the targets were kept and the bands redrawn around them with the OCV of run 022. Bands A1 and A2 aim at
381 ps, so that the ck_in port registers and the divider counter sit near the middle of their window. The flow
scripts keep this table as data (flow/clock_bands.tsv), from which the clock plan takes its targets, and the clock
reports their bands.

The datapath of a pattern unit lies one data gate below its pair's ck_in branch, and the delay that the plan puts
behind the node's gates brings that datapath to its band. An enable register, which hangs on the branch itself, is
then left ahead of the datapath and of the counter decode, by 40 to 60 ps in release 1.4 (run 041). Each enable
register therefore gets delay cells ahead of it, still on the free-running branch, up to band B1 (395 ps). That is
14 ps after the counter decode in band A2 (381 ps) and inside the range of band B (393 to 403 ps), so the counter
decode and sync_prev reach the enable registers of every node within the budget, with 14 ps of gap and 35 ps of OCV
across regions (49 ps).

The ck_in port registers and the divider counter take a cell of their own, fed from the first net up the tree from
their leaf that is early enough, at the highest from their gate's output. The delay on the branch and the node cell
of a region that holds ck_in port registers is capped, so that their gate's output arrives no later than their
target less 25 ps, the room that their own cell needs. The trunk's delay is not capped, because its common path is
worth more than the cells that a cap would save. Where a feed is still too early for one cell, up to two delay cells
go ahead of the port cell. A divided port register that is short of its window after the group cells gets a cell of
its own and up to three delay cells ahead of it.

.. table:: Clock arrival bands (SS, func mode, routed arrivals)

   ===== ===================================================================== ======== =============
   band  registers                                                             target   arrival
   ===== ===================================================================== ======== =============
   A1    reader port registers                                                 381 ps   376 to 386 ps
   A2    div_sync port register and its two stages, the divider counter        381 ps   376 to 386 ps
   B1    enable registers of the clock nodes                                   395 ps   390 to 400 ps
   B     other ck_in registers                                                 398 ps   393 to 403 ps
   C1    crossing ck_in registers of u_clocks                                  404 ps   399 to 409 ps
   C     other crossing registers of ck_in and ck_div4, the last stage of      412 ps   407 to 417 ps
         u_joint and its takers, the takers of resets and aborts
   D     other divided-clock registers, crossing registers of ck_div2          414 ps   409 to 419 ps
   E     registers beside the divided port registers, response registers of    422 ps   417 to 427 ps
         u_command
   M     macros, 10 ps after the crossing registers of their domain (ck_div2   422 ps   417 to 427 ps
         macros at 424 ps)
   E1    divided-clock registers of u_clocks                                   424 ps   419 to 429 ps
   F     divided-clock port registers on a path between domains                450 ps   445 to 455 ps
   G     other divided-clock port registers                                    452 ps   447 to 457 ps
   ===== ===================================================================== ======== =============

.. table:: Facing bands

   ======== ================================================================ ===== ======== ===================
   bands    registers                                                        gap   OCV      total
   ======== ================================================================ ===== ======== ===================
   A1, B    reader port registers into the second register stage of u_input  17    15       32
   A2, B1   counter decode into the enable registers of every node           14    35       49
   B1, C1   enable registers into the registers of u_clocks, by scan         9     35       44
   B1, C    crossing ck_in registers of u_node_control into its enable       17    15       32
            registers, by scan
   B, C     ck_in registers into crossing registers                          14    35       49
   C1, C    synchronized ck_in resets and aborts into their takers           8     35       43
   C1, E1   ck_in and divided-clock registers of u_clocks                    20    15       35
   E1, C    synchronized ck_div4 resets into their takers                    12    35       47
   E1, G    ck_div4 synchronizer output into the command port registers      28    35       63, over the budget
   C, D     crossing registers into other divided-clock registers            2     35       37
   C, F     crossing registers into divided port registers, inside           38    15       53
            u_node_control only
   D, E     divided-clock registers into the registers beside the divided    8     35       43
            port registers
   E, F     registers beside the divided port registers into those on        28    15       43
            crossing paths
   E, G     registers beside the divided port registers into them            30    15       45
   M, C     macros and the crossing registers of their domain                10    15       25
   M, E     statistics macros into the response registers                    0     35       35
   ======== ================================================================ ===== ======== ===================

One pair of the plan's targets is over the budget. The divided-clock registers of u_clocks aim at 424 ps so that they
sit between the divided registers of the other regions and the command port registers, and the latter are 28 ps
later across regions. On the extracted layout of run 026 every pair from u_clocks into u_node_control is within
51.1 ps at SS. u_clocks and the control region hang on the same second branch, so less of their clock paths lies
below the common point than on the pair that run 022 traced before the branches. The pair is judged as every other
pair is, by its own OCV below its common point.

A ck_in port register never faces a crossing register. A crossing register that faces one stays in band B, and the
second register stage on the reader pins lets the reader port registers sit at 381 ps without facing the pass
framing. A divided port register faces a crossing register of ck_in only inside u_node_control's region, where the
pair is held to 38 ps nominal, and the divided crossing registers that face one are in band E. In func mode the
enable registers face only the counter's decode (band A2) and their gate, and the enable path has more than 400 ps of
setup margin at SS. In shift mode they also face the registers at the two ends of their scan segment, the crossing
ck_in registers of u_node_control (band C) and the registers of u_clocks (band C1).

The bands are the clock plan's targets and a guide for reading the tree, not limits of their own. The plan works on
clock wires estimated from the placement, which read later than the extracted routed tree, so it moves every target
by a bias, the estimated less the extracted arrival at SS. The biases stand in a table (flow/clock_biases.tsv) that a
script writes from the clock estimate and the clock report of routed layouts of this structure. Each class of
register (reader port registers, other port registers and the divider counter, macros, other registers) has a figure,
the mean over the layouts given. A node has a figure of its own for its other registers only where its distance from
the figure of every register moved by 1.5 ps or less between those layouts. The port registers take the figure of
their class in every node. The biases are not steady. Measured by node, they ranged from 10.5 to 20.2 ps on the
layout of run 043. From one layout to the next a node moved by up to 6.3 ps against the figure of every register
(runs 041 and 043) and by up to 5.3 ps from the figure it was aimed with (run 045), and a class by up to 7 ps (the
reader port registers, runs 041 and 043).

The items of the requirements are judged twice, with the same pair analysis. Both reports take every launch and
capture pair within and across domains, each with its OCV below its own common point and the common-path credit, in
func and shift mode at SS and FF, with every scan hop, and the port registers and the divider counter at SS. On the
extracted layout, the clock report judges the final arrivals against 60 ps and against 380 +/- 10 ps and
450 +/- 10 ps, and names every pair and port register past its limit. Its verdict is final. At the clock-tree
stage, the clock estimate report judges the predicted routed arrivals, which are the estimated arrivals less each
register's bias. At FF each bias is scaled by the register's own arrival at FF against SS, since the biases were
measured at SS. The estimate report compares the measured difference of each class, and of each node with a figure
of its own, with its bias, and fails where one is more than 5 ps off. Because the biases move between layouts, it
holds the predicted pairs and hops to 55 ps and the port registers 5 ps inside their windows once every figure
agrees with the extraction within 1 ps, and to 53 ps and 7 ps until then. It prints the predicted worst pair, hop and
port register beside the extracted ones. Both reports list each band's spread and the registers outside it, without
a verdict.

Crossing paths are kept inside a region where the data flow allows. Those that must cross regions are the pass
framing into u_command, u_command's configuration into the aligners and u_delay, the shadow load bus into the pattern
units and u_stats, the decisions into u_output, the samples of u_hold into u_stats, statistics readback and its
handshake between u_stats and u_command, and the synchronized resets and aborts of u_clocks. The clock report lists
every region pair, crossing or not.

The OCV figures above come from a trace of the worst pair of run 021 (u_params.record[115] into
u_command.response_here[22], 61.6 ps at SS) and of a pair inside u_node_control (47.2 ps), cell by cell, with and
without the derates (run 022). The timer finds the same common point and common-path credit as the clock report, also
between the gates of different nodes. Early and late arrivals of one register differ by about 14% of its insertion at
SS, 10% from the derates and 4 to 5% from the pin capacitance ranges, which the specification had not budgeted. The
worst pair's clock paths ran 175 and 236 ps below their common point, not 100 to 150 ps, because 49 to 85 ps of delay
sat behind each node cell and a 28 ps group cell below the leaves. Its 61.6 ps were 28.85 ps of nominal difference,
12.2 ps from the capacitance ranges and 20.55 ps from the derates. The branches above were built for that finding. A
port register at 440 to 450 ps that faces a register of another region at 410 to 420 ps would exceed 60 ps, so every
path that reached a port register of u_node_control from another region ends first on a register of the control
region.

.. list-table:: Registers at the region boundaries
   :header-rows: 1

   * - path
     - register
     - effect at the ports
   * - statistics and parameter records into cmd_out_data
     - response_here and response_ahead (the word at the response index and the next one)
     - the first statistics word leaves one ck_div4 cycle later; full rate after it
   * - payload port registers into the parameter macros
     - param_wdata, in the control region
     - none, the payload is whole a cycle before param_write
   * - in_pass from u_input into u_command
     - in_pass_local, on u_node_control's ck_in branch
     - none at a start (u_input raises in_pass a cycle early); the end is seen a ck_div4 cycle later, and the drain counts one less
   * - the statistics acknowledge into the command state
     - stats_ack_seen
     - the command state sees the acknowledge a ck_div4 cycle later
   * - operand fields into the parameter store and the statistics engine
     - operand_local
     - none, the operand is whole a cycle before the request
   * - read valid, load busy and load done of the parameter store into the command state
     - rvalid_seen, load_busy_seen, load_done_seen
     - a parameter read's response and the arming after a step come a ck_div4 cycle later
   * - the response index into the statistics request
     - none, the request ends in the state after the last word
     - the request ends a ck_div4 cycle after the last word

The synchronized resets and the aborts still leave u_clocks for every region. A register for each region and domain
was built and taken out again, because synthesis finds the copies equal (they load one value on branches that it
takes for one clock) and moves the readers of every copy onto one of them, so a copy per region cannot be held
without netlist edits. Instead, the reader port register (port_valid) has no reset, so that no register of u_clocks
faces a ck_in port register, and the divided gates of u_clocks aim at 424 ps, between the divided registers of the
other regions and the command port registers that take the ck_div4 synchronizer's output. The joint vector enters
every pattern unit from u_node_front, and the samples for u_hold enter u_hold, where some of the registers that take
them are crossing registers and some are not, so the last stage of u_joint and every register that takes it are
placed in band C.

u_input raises in_pass in any cycle in which a start can follow: a start takes a sample that was at the port a cycle
earlier while the block was armed, so a register loaded with the port valid and u_input's copy of armed marks every
such cycle, and in_pass then covers a start one cycle ahead. armed changes only on ck_div4 edges, and the copy holds
the new value from the cycle after the edge up to slot 0. A bench assertion (start_seen_early) checks in every run
that no start comes without it.

In shift mode every register is clocked by ck_shift through the same tree, so a scan hop is a launch and capture pair
like any other. The chains are stitched after global placement and are not reordered later. Each chain keeps to one
domain. Inside a domain the chains run region by region along the data flow, and inside each region by band (band
B, then the crossing registers of band C, then band E), in the reverse order in every other region, so that a hop
between two regions joins registers of one band. The enable registers of the nodes form a segment of their own in
the ck_in chains, between u_node_control and u_clocks. It starts with the enable registers of u_node_control and ends
with those of u_clocks, so that no hop joins an enable register to a register behind a data gate. No lockup latch is
needed while every hop meets hold, since a latch would serve hold only. The floorplan check, on the placed and on the
routed database, fails a chain in which a synchronizer's first stage is not followed by its second, or in which an
enable register is next to a register behind a functional clock gate. The scan flush simulation reads the routed
database, and the clock report covers every hop.

Resets
------

Each domain has its own active-low reset pin (rst_ck_in_n, rst_ck_div2_n, rst_ck_div4_n), asynchronous at the pin.
Each pin is synchronized in its own domain by two plain registers without asynchronous clear, so assertion and
release both happen on a clock edge, and every register of the domain enters and leaves reset on the same edge,
except the command logic of u_command, which follows the command port registers by one ck_div4 cycle so that no word
is taken while the parser is in reset.
Registers use the synchronized reset synchronously. The clocks never stop, because the divider counter is not reset.
Each domain's synchronized reset clears registers of its own domain only and raises that domain's abort directly. It
raises the aborts of the other two domains through one retiming register, except that the ck_div2 reset enters the
ck_div4 abort with no retiming stage. That reset clears the trellis valids, and the gap reaches the crossing register
of u_output one ck_div4 edge later, so the abort reaches u_output no later than the gap. The timer in u_clocks that
holds a phase move is a ck_in register that the ck_div4 reset clears instead, because a move must reach
STATUS.phase_moved through a ck_in or ck_div2 reset and only the ck_div4 reset clears STATUS. The reader port register
(port_valid) has no reset; the register behind it is the first that rst_ck_in_n clears, and no sample is taken while
the reset lasts.

Every reset pin must be held low for at least 16 ck_in cycles (four ck_div4 cycles), alone or together with the
others, which covers the two synchronizer stages, the retiming of the aborts and the clearing of every pipeline valid
and handshake that it owns.

.. table:: What each reset does alone

   ============== ================================================================================
   reset          effect
   ============== ================================================================================
   rst_ck_in_n    clears pass framing, aligner and joint valids, the pattern and pairing valids
   rst_ck_div2_n  clears the trellis, the statistics pipeline (an update in flight is dropped) and
                  the statistics handshake
   rst_ck_div4_n  clears the command parser, every register to its reset value, the staging and
                  active configuration, the load sequencer, the output stage and the hold and delay
                  pointers; cmd_in_ready and cmd_out_valid fall at its third ck_div4 edge; ends any
                  statistics command and sets STATUS.stats_cut
   any of them    aborts a pass in flight and disarms the block
   ============== ================================================================================

Memories keep their contents through every reset. An abort, by any reset or by a div_sync rise that moves the phase,
ends the pass at once in every domain: samples are dropped, dec_valid stays low for the rest of the pass, no
statistics row changes once the abort has reached u_stats, and STATUS reports the aborted pass. No abort reaches
u_output after the gap that its cause leaves in the decisions, so a pass aborted before its last group has left never
sends a group with dec_mark[1]. The rows of the pass's offset keep the updates of the decisions that reached u_stats
before the abort, an unknown part of the pass, so firmware clears them before it reads them or repeats the pass. The
block is disarmed, so detection restarts only with the first pass after a step that was accepted after every reset had
been released and that finished its shadow load.

Statistics commands and resets
------------------------------

A statistics command is a handshake between u_command (ck_div4) and u_stats (ck_div2). u_command raises
stats_request with the operation, bank and row once the command may start, which is when the last pass has drained,
the block is disarmed, no abort is active and stats_ack is low. u_stats then reads the row, or clears the row or
every row of both banks, and raises stats_ack. For a read, u_command sends the header at once and each payload word
only after it has seen stats_ack with the row's data, and it lowers the request after the last word has been loaded.
For a clear, it lowers the request once it has seen stats_ack. u_stats lowers stats_ack after the request falls. If
the request falls before u_stats has raised stats_ack, which only a ck_div4 reset can cause, u_stats stops in the next
ck_div2 cycle: it writes no further row and raises no acknowledge. No pass runs while a statistics command does, so
the rows cannot change under it.

A ck_div4 reset reaches the command ports through the two-register synchronizer. Counting from the first ck_div4 edge
that samples rst_ck_div4_n low, words are still taken on cmd_in and cmd_out at that edge and the next two, and
cmd_in_ready and cmd_out_valid fall at the third edge and stay low until the reset has been released. A packet
completed by a word taken before the third edge runs, so a PARAM_WRITE lands, and the reset then ends any other
command: a STEP never arms, a response stops at the third edge, and a statistics command ends as the table below
states. A word taken at the third edge is discarded with the parser's state.

The outcomes below hold for a reset of at least the minimum length that starts in any ck_div2 cycle from the rise of
the request to the last word sent or the last row cleared. A statistics command that arrives while rst_ck_in_n or
rst_ck_div2_n is low, or that is waiting when one of them falls, waits until the abort that the reset raises has ended
and then runs. In every case the first command after the reset runs as it would without one.

.. table:: Statistics commands under each reset

   ============== ======================================================= =====================================================
   reset          STATS_READ                                              STATS_CLEAR
   ============== ======================================================= =====================================================
   rst_ck_in_n    no effect, so every word is sent once                   no effect, so every row that it names is cleared
   rst_ck_div2_n  u_stats drops stats_ack and reads the row again once    u_stats starts the clear again from its first row
                  its reset has ended; the response waits at the first    once its reset has ended, so every row that it names
                  word not yet loaded and goes on from it, so every word  is cleared; the command ends later
                  is sent once, with the row's content
   rst_ck_div4_n  the response ends: cmd_out_valid falls at the third     the clear ends: each row that it names is either
                  ck_div4 edge of the reset, the words taken up to that   cleared or unchanged; STATUS.stats_cut reads 1
                  edge lead the response, and no later word belongs to
                  it; STATUS.stats_cut reads 1
   all three      as rst_ck_div4_n alone                                  as rst_ck_div4_n alone
   ============== ======================================================= =====================================================

STATUS.stats_cut is 1 after every ck_div4 reset and falls when the next statistics command raises its request, which
comes before its first payload word and its first cleared row. It therefore means that a ck_div4 reset came after the
last statistics command started, and it is set whether or not a command was running or waiting when the reset came.
Firmware that had a statistics command outstanding (a read whose last word it has not taken, or a clear after which
cmd_in_ready has not risen again) and finds the flag set sends that command again. A ck_div2 reset alone never sets
it, since the command then completes. ID reads version 2 in release 1.2, the first to have this flag.

Offset steps and the minimum gap
--------------------------------

A step command names the offset of the next pass. It is accepted only when the previous pass has drained, 48 ck_div4
cycles after its last sample slot, which covers every pipeline with statistics included. On acceptance the staged
aligner coefficients, delay and leading-reader select become active, and the shadows are loaded, one pattern unit
per ck_div4 cycle. The block is armed once the last unit is loaded, STATES + 3 ck_div4 cycles after the step is
accepted, and a pass start disarms it again, so every pass needs a step. A ck_div4 reset restarts the drain,
since a pass that it cut short may still have decisions on their way to the statistics. The step command ends when
the block is armed, so a command sent after it finds STATUS.armed set unless an abort came between. The minimum gap from the last sample slot of
one pass to slot 0 of the next is 4 x (51 + STATES) + 4 ck_in cycles (272 at 16 states), with the step sent before
the drain ends.

Floorplan
---------

Data flows west to east along the long side of the die. The outline was fixed at RTL freeze as constants of the
flow, so that a later netlist change does not move it. The die is the largest 1.6:1 rectangle within the frozen die
area (at most 32,730 um2): 228.8 x 143.0 um (32,718 um2). The core lies about 2 um inside it on the site and row
grid, 224.64 x 138.78 um (31,176 um2), and the utilization at floorplan with scan is held at 66% within one point.

The planned size is a correction of the requirements' estimate, not of a target. The estimate of 85,000 placed
cells at 16 states was low: the synthesized netlist holds about 94,000 cells and the placed design about 100,000.
At 8 states the block would place about 57,000 cells, further from the estimate, so STATES stays 16. The sign-off
size limit (twice the estimate) is met either way, and no function is padded or cut to approach the estimate.

.. table:: Regions

   ============= ======================================================================================
   region        contents
   ============= ======================================================================================
   west edge     ck_in pin at mid-height with the reader pins around it, u_input, the aligners and
                 u_delay, one delay-line macro in each west corner with its pins facing east
   west-center   u_hold and its two macros, pins facing east, beside u_joint
   center        the pattern bank, entered from the west by the joint vector, the two parameter macros
                 upright at the middle of the north edge, their pins facing each other across a channel
                 from which the shadow load bus runs south, and u_pairing and u_trellis at its east side,
                 against the statistics rows
   east          u_stats between the two statistics rows (even bank on the north edge, odd bank on the
                 south edge, four back-to-back pairs a row with a pin channel between pairs), u_command
                 and u_output against the east pins
   die center    u_clocks and the end of the ck_in trunk, from which the tree fans out to the clock nodes
   ============= ======================================================================================

The placer is not bound by regions. It puts u_pairing and u_trellis where their inputs come from, at the east side
of the pattern bank: none of their cell area lies in the east band between the statistics rows (region report of
run 024). The two placement regions are then equally full, 67.7% west of the statistics rows and 67.7% in the east
band after placement, 72.1% and 71.1% at global route, rather than the 65% and 48% that the plan
expected with the trellis in the band. A guide into the band was not used: moving them east would lengthen the
branch metric bus from the bank, which the requirements name as a risk. The pattern units of u_bank.u_pair[0] lie in
the east band, and their metrics into u_pairing are one of the two worst pairs of run 024 (55.5 ps).

Power uses M1 and M2 rails, M5 and M6 straps across the core and over the macros, M7 strap pairs under the M9 pairs,
and an M8 and M9 mesh with the block's supply pins on M9. Signals use M1 to M7. For analysis every statistics macro
is taken at 1.0 mW and every other macro at 0.5 mW; the delay-line macros share the statistics macros' type and are
analysed at 1.0 mW.
