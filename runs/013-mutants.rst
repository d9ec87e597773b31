Surviving mutants after the collisions run grew
===============================================

Before commit 227d119 the sign-off mutant check left five survivors. Two of them (kd_params.sv lines 125 and 134)
make the load sequencer's busy flag toggle every ck_div4 cycle, so a parameter write that meets a shadow load is
issued in the middle of it and lands in the row being fetched. No run let a write meet a load, because a step holds
the command executor until the block is armed. A ck_in reset during a load ends the step but not the load, so the
collisions run now writes a row, starts a step, resets ck_in at the minimum length, writes the row again at once and
reads it back after the load, then reads every row of the loaded offset. Both mutants fail that run (the read-back
gives the old record), in the simulator and in Verilator, applied to a scratch copy of the RTL.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 172 s
   100,control,caught,test=collisions,"rtl/kd_params.sv:134: 'load_busy & ~load_done' inverted ..."
   108,control,caught,test=collisions,"rtl/kd_params.sv:125: 'step | (load_busy & ~load_done)' inverted ..."

The three that survive were traced by reasoning and by probes in scratch runs, not by a formal proof:

* kd_hold.sv:116, the hold macro's read enable without read_in_pass. It differs only for requests that the
  decisions of an aborted pass make after a ck_div2 reset, while u_stats is halted until the next shadow load,
  which comes long after those decisions are gone. The extra reads reach no port. Such requests occurred three
  times in the twelve runs, always while u_stats was halted.
* kd_output.sv:53, cross_valid[0] stuck at 1. It matters only when a group is sent with late at 0, which a pass
  never gives, since it starts on a ck_div4 group boundary with a fixed pipeline latency. A phase move early in a
  pass can give it, but that move aborts the pass while holdoff is still running, so nothing is sent. No group was
  sent with late at 0 in the twelve runs or in a scratch div_sync case with moves at slots 0 to 50.
* kd_stats.sv:162, op_read also on a clear. It adds one read of a statistics macro when a clear starts, which
  meets no write and whose data reaches no port, since every STATS_READ reads for itself and commands run one at a
  time.

The scratch div_sync case also showed design review finding 20: with the phase moved in slots 0 to 3 of a pass,
STATUS reads 0x20008 where the model gives 0x2000c. It is not in the bench, since the frozen RTL would fail it.

After the fix of design review finding 20 (commit e2f23af) the sign-off of run 016 left the same three survivors.
The fix holds in_pass seven cycles past an abort, drops u_delay's joint framing on an abort and lengthens the
phase-move abort to sixteen cycles. None of this gives a new way to reach them: the hold buffer's extra reads still
come only while u_stats is halted, a group with late at 0 still needs a phase move early in a pass, which now aborts
it with holdoff running as before (the div_sync_early run moves the phase in every slot from 0 to 19 and sends no
group), and the extra statistics read on a clear is unchanged. No test was found that shows any of them at a port;
the argument stays reasoning and the bench runs named, not a proof.
