Kelibia-DET interface
=====================

The block has three clock-related inputs, two reader sample streams on the west edge, the command link and the
decision output on the east edge, and the scan ports on the south edge. Everything on the east edge except div_sync
and the resets is timed against ck_div4 at the boundary, so the controller's ck_div4 must rise on the same ck_in
edges as the block's (see Divider alignment).

Ports
-----

.. table:: Ports

   ================== ===== ===== ====== ========= ===========================================================
   port               width dir   edge   clock     function and budget
   ================== ===== ===== ====== ========= ===========================================================
   ck_in              1     in    west             main clock, 679 ps; ck_shift (10 ns) in shift mode
   rdr0_sample        10    in    west   ck_in     reader 0 sample, 290 ps input delay
   rdr1_sample        10    in    west   ck_in     reader 1 sample, 290 ps input delay
   rdr_valid          1     in    west   ck_in     samples valid, 290 ps input delay
   div_sync           1     in    east   ck_in     divider alignment, 340 ps input delay
   cmd_in_data        32    in    east   ck_div4   command word, 1.35 ns input delay
   cmd_in_valid       1     in    east   ck_div4   command word valid, 1.35 ns input delay
   cmd_in_ready       1     out   east   ck_div4   block takes the word, 1.35 ns output delay
   cmd_out_data       32    out   east   ck_div4   response word, 1.35 ns output delay
   cmd_out_valid      1     out   east   ck_div4   response word valid, 1.35 ns output delay
   cmd_out_ready      1     in    east   ck_div4   controller takes the word, 1.35 ns input delay
   dec_bits           4     out   east   ck_div4   decided bits, bit 0 the oldest, 1.2 ns output delay
   dec_mark           2     out   east   ck_div4   bit 0 sync mark in this group, bit 1 last group of the pass
   dec_valid          1     out   east   ck_div4   group valid, 1.2 ns output delay
   rst_ck_in_n        1     in    east   async     reset of the ck_in domain, active low
   rst_ck_div2_n      1     in    east   async     reset of the ck_div2 domain, active low
   rst_ck_div4_n      1     in    east   async     reset of the ck_div4 domain, active low
   test_mode          1     in    south  ck_shift  1 in scan shift and capture; opens every clock gate
   scan_en            1     in    south  ck_shift  selects the scan path
   scan_in            16    in    south  ck_shift  scan chain inputs
   scan_out           16    out   south  ck_shift  scan chain outputs, forced low while scan_en is 0
   ================== ===== ===== ====== ========= ===========================================================

A word moves on the command link in each ck_div4 cycle in which valid and ready are both high. The valid side never
waits for ready. The reader and decision interfaces have no ready, so neither can stall.

Divider alignment
-----------------

Let E0 be the ck_in edge at which the block's div_sync port register first captures a one after a zero. The block's
ck_div4 then rises at E0+1+4k and ck_div2 at E0+1+2k for k >= 1, and the controller's ck_div4 must rise at E0+1+4k
too. Edges of the old phase up to E0+1 still come, and those from E0+2 to E0+4 that the new phase does not give are
suppressed, so a divided period is never shortened. A div_sync rise finds the phases already aligned when the old
ck_div4 rises at E0+1, and it then changes nothing. One that moves the phase disarms the block, aborts a pass in
flight and sets STATUS.phase_moved. It does so also while a ck_in or ck_div2 reset is in progress, since only a
ck_div4 reset returns STATUS to its reset value. A ck_div4 reset holds STATUS at that value until its synchronized
release, so a move whose rise is captured before, or up to 3 ck_in cycles after, the edge that first samples
rst_ck_div4_n high again leaves phase_moved clear. A rise captured 6 or more cycles after that edge sets it, and at 4
or 5 cycles either outcome can occur, depending on the two phases.

Reader samples
--------------

Slot 0 of a group is the sample captured at the first ck_in edge after a ck_div4 edge. A pass starts at slot 0 of
the first group in which rdr_valid is high in slot 0 while STATUS.armed is 1, and ends with the last slot of the
group in which rdr_valid is first low. Samples of that group after the fall, and every sample outside a pass, are
taken as zero. A pass holds at most 65,536 samples. The first sample of the pass is n = 0, and the decision of joint
sample n belongs to trailing sample n-3 (specification, Aligner).

Decision output
---------------

dec_valid is high for each group of a pass, in consecutive ck_div4 cycles. dec_mark[0] flags the group that holds the
last bit of the sync mark, and data bit 0 is dec_bits[0] of the next group. dec_mark[1] flags the last group of the
pass. The groups of a pass are laid out in the specification (Decision output). dec_bits and dec_mark are read only
while dec_valid is high. They are zero at other times, except in the ck_div4 cycle in which a ck_div4 reset clears
dec_valid, when they may still hold the group that the reset cut off.

Packets
-------

Every word carries its role in bit 31: 1 for a header, 0 for a payload word, which carries bits [30:0]. A header
holds the opcode in [30:27] and its operand in [26:0]. A packet is a header and the number of payload words that its
opcode gives.

.. table:: Commands

   ====== ============ ========= ===================================== ===========================================
   opcode name         payloads  header operand                        action
   ====== ============ ========= ===================================== ===========================================
   1      REG_WRITE    1         [7:0] register address                 writes payload [30:0] to the register
   2      REG_READ     0         [7:0] register address                 response with one payload word
   3      PARAM_WRITE  5         [6:0] row {offset, pattern}            writes the 128-bit parameter record
   4      PARAM_READ   0         [6:0] row                              response with five payload words
   5      STEP         0         [2:0] offset                           makes the staged settings active, loads
                                                                        the shadows from rows {offset, p}, arms,
                                                                        and ends once armed
   6      STATS_READ   0         [7] bank (1 odd), [6:0] row            response with 17 payload words
   7      STATS_CLEAR  0         [8] all, [7] bank, [6:0] row           clears one row of one bank, or with [8]
                                                                        every row of both banks
   ====== ============ ========= ===================================== ===========================================

A record of more than 31 bits is carried in payload words of 31 bits, word k holding bits [31k+30:31k], and bits
beyond the record are zero. Header bits above an opcode's operand are ignored. A response starts with a header whose
opcode and operand echo the request's, with zeros in the bits above the operand, followed by its payload words on
cmd_out_*.

Row {offset, pattern} is offset in [6:4] and the pattern in [3:0]. At 8 states bit 3 must be zero.

After a ck_div4 reset the parser discards words until the next header, and such a run of payload words adds one to
STATUS.lost. A payload word when a header is expected, a header before a packet's payload is complete, and a header
with an opcode not in the table each make the parser discard words up to the next header. Each discarded packet adds
one to STATUS.lost (saturating at 255). A header that cuts a packet short then starts a packet of its own.

Commands run one at a time, in the order received. While a command waits or runs, cmd_in_ready is low after its
last word.

Registers
---------

Registers are 31 bits wide at most; unused bits read as zero and ignore writes. An address not in the table reads as
zero and ignores writes. Reset values apply after rst_ck_div4_n. A REG_READ returns the value that the register held
one ck_div4 cycle before its payload word appears on cmd_out_data.

.. table:: Registers

   ======= ============== ====== ========= =========================================================================
   address name           access reset     fields
   ======= ============== ====== ========= =========================================================================
   0x00    ID             R      see text  [30:16] 0x4B44, [15:8] 2 (version), [7:0] STATES
   0x01    STATUS         R/W1C  0x80004   [0] armed (R), [1] in_pass (R), [2] aborted, [3] phase_moved, [4]
                                           sync_found, [5] sync_miss, [6] short, [7] pass_done, [15:8] lost (R,
                                           cleared by writing 1 to bit 8), [18:16] active offset (R), [19]
                                           stats_cut (R)
   0x02    SYNC_MARK      R/W    0x4F1B    [15:0] sync mark, bit 15 the first bit on the medium
   0x03    DATA_LEN       R/W    0x8000    [15:0] data bits per pass, N (0 means 65,536)
   0x04    SYNC_POS       R      0         [15:0] decided-bit index of the last sync mark bit, i_s, of the last pass
                                           that set sync_found; other passes leave it unchanged
   0x10    ALIGN0_LO      R/W    0x400000  [23:0] reader 0 staged taps 0 to 2, tap k in [8k+7:8k]
   0x11    ALIGN0_HI      R/W    0         [23:0] reader 0 staged taps 3 to 5
   0x12    ALIGN1_LO      R/W    0x400000  [23:0] reader 1 staged taps 0 to 2
   0x13    ALIGN1_HI      R/W    0         [23:0] reader 1 staged taps 3 to 5
   0x14    DELAY          R/W    0         [9:0] staged integer delay D, [10] staged leading reader L
   ======= ============== ====== ========= =========================================================================

The reset taps (64 at tap 2) pass each reader through with a delay of two samples. The staged settings (0x10 to
0x14) become active only when a step is accepted.

STATUS bits 2 to 7 are sticky and are cleared by writing a one to them. A pass sets pass_done when its last group has
left, and a pass with no decided bit sets it by the end of its drain. sync_found is set with pass_done when the pass's
sync mark was found (a short pass too), and sync_miss and short as the specification (Decision output) states. Every
ck_div4 reset sets aborted, and so does a ck_in or ck_div2 reset or a phase-moving div_sync rise that comes while a
pass runs or less than 44 ck_div4 cycles after its last sample slot. One that comes later, before the pass has drained
(48 ck_div4 cycles after its last sample slot), may leave aborted clear. A pass aborted before its last group has left
sets no other pass flag. One aborted later by a ck_in or ck_div2 reset or a div_sync rise keeps the flags that it set,
and its statistics rows may then hold only part of its updates. A ck_div4 reset returns STATUS to its reset value
(0x80004, with aborted and stats_cut set), also after a pass whose last group has left. STATUS.stats_cut is set by
every ck_div4 reset, which ends any statistics command that is running or waiting, and falls when the next STATS_READ
or STATS_CLEAR starts. Version 1 of the block (release 1.1) has no such bit.

Parameter record
----------------

Row {offset, p} of the parameter memory holds the 128-bit record of pattern p at that offset, bits [63:0] in
u_params.u_ram0 and [127:64] in u_params.u_ram1.

.. table:: Parameter record

   ========= ====== ===================== ===========================================================
   bits      name   format                meaning
   ========= ====== ===================== ===========================================================
   [9:0]     ta0    10-bit signed         reader 0 target, new bit 0
   [19:10]   ta1    10-bit signed         reader 0 target, new bit 1
   [29:20]   tb0    10-bit signed         reader 1 target, new bit 0
   [39:30]   tb1    10-bit signed         reader 1 target, new bit 1
   [49:40]   tpa    10-bit signed         reader 0 target of the previous sample
   [59:50]   tpb    10-bit signed         reader 1 target of the previous sample
   [67:60]   paa    8-bit signed, /64     noise predictor
   [75:68]   pab    8-bit signed, /64     noise predictor
   [83:76]   pba    8-bit signed, /64     noise predictor
   [91:84]   pbb    8-bit signed, /64     noise predictor
   [99:92]   laa    8-bit unsigned, /16   whitening factor
   [107:100] lba    8-bit signed, /16     whitening factor
   [115:108] lbb    8-bit unsigned, /16   whitening factor
   [121:116] bias0  6-bit unsigned        metric bias, new bit 0
   [127:122] bias1  6-bit unsigned        metric bias, new bit 1
   ========= ====== ===================== ===========================================================

Statistics record
-----------------

Row {offset, p} of each bank holds a 512-bit record, bits [64i+63:64i] in macro i of the bank. Fields are
two's complement except the count. Bits [511:480] read as zero.

.. table:: Statistics record

   ========= ======== ========= ======== ========= ======== ========= ========
   bits      field    bits      field    bits      field    bits      field
   ========= ======== ========= ======== ========= ======== ========= ========
   [15:0]    count    [155:120] m_aa     [263:228] c_aa     [407:372] p_aa
   [41:16]   sum_a    [191:156] m_ab     [299:264] c_ab     [443:408] p_ab
   [67:42]   sum_b    [227:192] m_bb     [335:300] c_ba     [479:444] p_bb
   [93:68]   sum_pa                      [371:336] c_bb
   [119:94]  sum_pb
   ========= ======== ========= ======== ========= ======== ========= ========

Requests that meet
------------------

.. table:: Outcomes where requests meet on one resource

   ======================================================== =================================================================
   case                                                     outcome
   ======================================================== =================================================================
   PARAM_WRITE during a shadow load                         waits until the load has finished, so the load uses the old
                                                            record and the write lands afterwards
   STATS_READ or STATS_CLEAR during a pass                  waits until the pass has drained, then reads or clears the
                                                            row with the pass's updates included
   STATS_READ or STATS_CLEAR while armed                    disarms the block, waits until a pass that the arming had
                                                            already started has drained, then reads or clears; the next
                                                            pass needs a new step; a pass still starts from the old
                                                            arming at the slot 0 captured one ck_in cycle after the
                                                            ck_div4 edge that takes the command's last word, and at no
                                                            later one
   STEP during a pass                                       waits until the pass has drained, then is accepted
   STEP while armed                                         disarms the block, waits until a pass that the arming had
                                                            already started has drained, then is accepted; a pass still
                                                            starts from the old arming at the slot 0 captured one ck_in
                                                            cycle after the ck_div4 edge that takes the command's last
                                                            word, and at no later one
   aligner or delay writes during a pass                    go to the staged registers, so the running pass keeps its
                                                            settings until the next step is accepted
   SYNC_MARK or DATA_LEN written during a pass              the running pass may use the old or the new value, so they
                                                            are written between passes
   a response stalled by cmd_out_ready                      the response waits word by word, and later commands wait
                                                            behind it; nothing is dropped or reordered
   same statistics row on back-to-back ck_div2 cycles       forwarded, so the row ends as if the updates had been applied
                                                            one at a time
   even and odd samples of one context in one cycle         go to different banks, so both are applied
   div_sync rise during a pass                              no effect if the phases agree; otherwise the pass is aborted
                                                            and the block is disarmed
   any reset during a pass                                  the pass is aborted in every domain and the block is disarmed
   a reset or a phase-moving div_sync rise at a pass's      the pass either does not start, or starts and is aborted at
   slot 0                                                   once; no group is sent, STATUS.aborted may read either, and
                                                            the block is disarmed (windows below)
   rst_ck_in_n during STATS_READ or STATS_CLEAR             no effect on the command
   rst_ck_div2_n during STATS_READ or STATS_CLEAR           the statistics engine reads the row again, or starts the clear
                                                            again, once its reset has ended; every response word is sent
                                                            once and every named row is cleared
   rst_ck_div4_n during STATS_READ or STATS_CLEAR, alone    the command ends: its response stops, each named row is
   or with the other resets                                 cleared or unchanged, and STATUS.stats_cut reads 1
   STATS_READ or STATS_CLEAR during a ck_div2 reset         waits until the abort that the reset raises has ended, then
                                                            runs
   a reset during a shadow load                             the block stays disarmed until a later step completes
   rdr_valid high while not armed                           samples are dropped until slot 0 of a group with the block armed
   REG_WRITE to STATUS during a pass                        clears the written sticky bits; a flag set in the same cycle
                                                            stays set
   ======================================================== =================================================================

The windows below are counted in ck_in cycles from the fall of the reset pin to the ck_in edge at which the reader
port registers capture slot 0. A pin that falls before its window keeps the pass from starting, and one that falls
after it lets the pass start and aborts it. Each window is the ck_in cycle up to and including the edge of the pin's
own domain that decides the outcome (the ck_in edge that captures slot 0, the ck_div2 edge three ck_in cycles before
it, the ck_div4 edge five cycles before it), so it holds whatever the phase of the fall, also when the synchronizer
takes a fall close to that edge at the next one.

.. table:: Windows at slot 0

   ============== =========================================
   pin            window, ck_in cycles before slot 0
   ============== =========================================
   rst_ck_in_n    1 to 0
   rst_ck_div2_n  4 to 3
   rst_ck_div4_n  6 to 5
   div_sync       none, it is timed against ck_in
   ============== =========================================

Reset pins that fall together follow the window nearest slot 0, so all three together follow that of rst_ck_in_n.
A phase-moving div_sync rise that its port register captures before the edge that captures slot 0 keeps the pass
from starting, and one captured at that edge or later lets the pass start and aborts it.
