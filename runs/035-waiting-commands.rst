Statistics commands waiting on a reset, and the whole clear sweep
=================================================================

Design review row 40 left the waiting statistics command to reasoning. The specification says that a command
that arrives while rst_ck_in_n or rst_ck_div2_n is low, or that is waiting when one of them falls, waits until the
abort has ended and then runs, and that all three resets together end it as rst_ck_div4_n does. The bench of the
patch in eco/ now puts each of these resets on a read, a one-row clear and a clear of every row while they wait.
The cases were written from the specification, by someone other than the author of the RTL change. Each
waits in two ways. In the first, the word is taken in mid-pass and the reset aborts the pass, ending with the
pass's last slot. In the second, the block is disarmed, the word is taken while a reset of another domain is held,
and the run's reset falls before that one ends. The cases sit in reset_in, reset_div2 and reset_all, six in each,
so the bench keeps its twelve runs. A new stimulus event offers a command word at a given slot of a pass, and the
bench lets injections overlap on a reset pin.

reset_stats still sweeps 40 of the 148 start cycles of a clear of every row. The new run reset_stats_full covers all
148 with every reset kind, and every cycle of the read and one-row windows as reset_stats does. It takes 7.2 s in
Verilator, so it is not among the sign-off bench's runs.

All runs pass on the patched RTL. The sign-off bench passes its 15 items. Coverage is 99.8% of lines and 99.0% of
branches. 28 of 30 mutants and 19 of 20 control mutants are caught, as before.

.. code-block:: text

   reset_all: 27 passes, 2012 groups, 414 response words checked
   timed resets: 2 of rst_all with a waiting STATS_CLEAR of every row
   timed resets: 2 of rst_all with a waiting STATS_CLEAR of one row
   timed resets: 2 of rst_all with a waiting STATS_READ
   cut responses: 2, giving 0 to 0 of their words; rows read after a cut clear: 0 cleared, 5 unchanged, 0 alike either way

Each new case failed on a broken copy of the patched RTL. To show this case by case, each case was also run alone,
with the run's opening commands only. These copies were used:

* u_command drops a waiting statistics command when an abort arrives. It fails all twelve rst_ck_in_n and
  rst_ck_div2_n cases, and passes every run of the previous bench.
* u_command keeps a waiting command through a ck_div4 reset and runs it afterwards. It fails all six reset_all
  cases. The previous bench saw it only in reset_div4.
* u_stats acknowledges the first request after a reset or abort that found it loaded, without doing the read or
  the clear. It fails all eighteen cases when each is run alone. In the full runs, earlier cases fail first.

.. code-block:: text

   BENCH FAIL reset_in: cmd_out word 684: expected b0000010 (stimulus line 1050), got 90000001 at ck_in cycle 14129
     (...), last reset case: rst_in with STATS_READ 10 waiting (stimulus line 1049)
   BENCH FAIL reset_all: cmd_out word 142: b0000020, word 0 of the response cut by the reset, came after that reset
     ended (stimulus line 677) (...), last reset case: rst_all with STATS_READ 20 waiting (stimulus line 676)

.. table:: Runs that changed (Verilator, one run alone)

   ================ ====================== ====================== ====================
   run              before                 after                  response words
   ================ ====================== ====================== ====================
   reset_in         7 us, 0.08 s           15 us, 0.16 s          680 to 1,082
   reset_div2       11 us, 0.19 s          18 us, 0.19 s          1,260 to 1,662
   reset_all        11 us, 0.18 s          19 us, 0.20 s          138 to 414
   reset_stats_full none                   690 us, 7.2 s          58,334
   ================ ====================== ====================== ====================

Some things were not checked. The new cases do not start from the wait that a command taken while armed goes
through, nor from the drain after a pass's last slot. Each pair of command and reset runs twice (behind a pass and
behind another reset), at one phase each, and is not swept over every cycle. Gate-level simulation was not run. The case generator now takes about 20 s longer,
mostly for reset_stats_full, which adds that time to make eco-src.

``make signoff`` runs reset_stats_full through ``make eco-sweep``, in the simulator on the patched copy (65 s with
the copy and its cases, every reset kind at every start cycle of the three windows). CI keeps the sampled run in the
bench.
