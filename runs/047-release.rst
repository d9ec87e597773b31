Release sign-off of release 1.5
===============================

Run 047 is ``signoff run signoff/kelibia_det.toml --release`` on the layout of run 046 (commit 6c84f05), in 64.3
minutes (3,856 s). From its 29th minute, CI on a clean clone of commit ca4d0b1 shared the machine with its rtl
check. A release run allows nothing open in the sign-off.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3838 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_pass_bits_per_cycle=1 bench_latency_cycles=58 synth_cells=93295 die_area_um2=32718
     core_area_um2=31176 cell_area_um2=15473 wire_length_um=5.8819e+05 power_mw=146.67 period_ns=0.679
     setup_slack_ns=0.0425 hold_slack_ns=0.008268 timed_endpoints=80593 exceptions=8 excepted_endpoints=12
     max_delays_ns=0.679 die_aspect=1.6 cell_energy_nj=1295.1
   SIGNOFF PASS kelibia_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the sign-off passes, the record check among them: the figures equal the ones that run 046 wrote to
runs/signoff.csv. The standard-cell energy is recorded as a goal without a bound (1,295.1 nJ), so it does not decide the
verdict (design review row 45).

The own checks are not part of this run. On the same layout the clock report finds one scan hop at 61.1 ps and the
clock estimate misses its bias check and its aim (run 046), so release 1.5 is not signed off, and the misses stand in
the pending list.

.. table:: Release runs

   ==================== ==================== ==================== ====================
   item                 run 042 (1.4)        run 047 (1.5)        change
   ==================== ==================== ==================== ====================
   verdict              PASS, 29 checks      PASS, 29 checks
   time                 47.1 min             64.3 min             rtl 3,838 s
   setup at SS          +45.0 ps             +42.5 ps             -2.5 ps
   hold, worst corner   +9.4 ps              +8.3 ps              -1.1 ps
   power at TT          149.0 mW             146.7 mW             -2.3 mW
   ==================== ==================== ==================== ====================
