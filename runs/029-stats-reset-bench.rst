Resets during statistics commands on the 1.1 RTL
================================================

Design review finding 38 left the outcome of a ck_div2 reset during the statistics handshake undefined, and no bench
run put a reset into a statistics command. The specification now gives the outcome of each reset alone and of all
three together in every cycle of a STATS_READ and a STATS_CLEAR (Resets, "Statistics commands and resets"). It adds
STATUS.stats_cut, which every ck_div4 reset sets and the next statistics command clears, so that the controller can
tell a command that a reset ended, and it moves ID to version 2. The bench run reset_stats was written from that
text, by someone other than the author of the RTL change, together with the reference model's new flag and version.
It is part of the patch in eco/ and runs only on the patched copy (``make eco-src``).

The run holds each reset, and all three together, low for exactly the minimum of 16 ck_in cycles. The start is
swept over every ck_div2 cycle of a window that spans the command, counted from the ck_div4 edge that takes the
command word: 56 cycles for a read, 24 for a one-row clear, and for a clear of every row cycles 0 to 12, every eighth
cycle from 20 to 132 and 136 to 147 (40 of 148, to keep the run under 3 s). Every case is followed by a STATUS read
offered in the first ck_div4 cycle after the reset pin rises and by a statistics read that must complete with its
data checked. The windows are checked on each command without a reset. The run simulates 356,000 ck_in cycles in
2.7 s in Verilator. To stay within twelve runs, div_sync_early is folded into div_sync in the patched bench, with all
of its checks.

Result on the frozen RTL of release 1.1, with the patched bench (``signoff run signoff/kelibia_det.toml --only
lock,design,bench`` on a copy with the patched bench and model):

.. code-block:: text

   FAIL bench 0 of 12 items passed
   BENCH FAIL reset_stats: cmd_out word 1: expected 4b440210 (stimulus line 3), got 4b440110 at ck_in cycle 61 (at
     40.800 ns, ck_in cycle 60, ck_div4 cycle 13)

   reset_stats with +keep_going, 242 wrong words, among them:
   BENCH FAIL reset_stats: cmd_out word 3: expected 00080004 (stimulus line 6), got 00000004 at ck_in cycle 81
   BENCH FAIL reset_stats: cmd_out word 4514: expected 00080004 (stimulus line 6283), got 00000004 at ck_in cycle
     35569 (at ck_in cycle 35568), last reset case: rst_div4 in STATS_READ 48 from ck_div2 cycle 0

Every run fails on its first ID read, because every run reads ID and STATUS. In reset_stats, the 242 wrong words are
one ID word, the STATUS read after power-up, and the 240 STATUS reads after the ck_div4 and all-three cases. Nothing
else differs. With the cases written as 1.1 would answer them (version 1, no bit 19), the frozen RTL gives BENCH PASS
on all 12 runs, reset_stats included. So the 1.1 design already completes a read or a clear through a ck_div2 reset
(the statistics engine repeats the operation once its reset ends, since the request is still up), ends the command on
a ck_div4 reset with only leading response words and each row cleared or unchanged, and takes the first command after
each reset. The fault of finding 38 is not seen at the ports. What 1.1 lacks is a way for the controller to learn that
a ck_div4 reset ended a statistics command, which is the reason for the change.

The run was seen to fail on two broken copies of the patched RTL as well: with stats_cut never set (241 wrong words),
and with a statistics engine that acknowledges a clear of every row after a ck_div2 reset without starting it again
from its first row (989 wrong words in 19 of the swept cycles, the other 11 runs passing). On the patched RTL every run
passes, in the simulator (``make sim``, 7.0 s) and in the sign-off's bench and coverage (99.8% of lines, 99.0% of
branches).

Not covered: 108 of the 148 start cycles of a clear of every row, and 252 of the 256 rows after each such clear
(the run reads the first and last filled row of the pass's offset in each bank).
