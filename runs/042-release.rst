Release sign-off of release 1.4
===============================

Run 042 is ``signoff run signoff/kelibia_det.toml --release`` on the layout of run 041 (commit 29fc4dc), in 47.1
minutes (2,826 s). CI and the last own checks of run 041 shared the machine in its first 12 minutes. A release run
allows nothing open in the sign-off.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2806 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_pass_bits_per_cycle=1 bench_latency_cycles=58 synth_cells=93295 die_area_um2=32718
     core_area_um2=31176 cell_area_um2=15849 wire_length_um=6.0339e+05 power_mw=149 period_ns=0.679
     setup_slack_ns=0.045039 hold_slack_ns=0.009449 timed_endpoints=80593 exceptions=8 excepted_endpoints=12
     max_delays_ns=0.679 die_aspect=1.6 cell_energy_nj=1355.3
   SIGNOFF PASS kelibia_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the sign-off passes, the record check among them: the figures equal the ones that run 041 wrote to
runs/signoff.csv. The standard-cell energy is recorded as a goal without a bound (1,355.3 nJ), so it does not decide
the verdict (design review row 45).

The own checks are not part of this run. On the same layout the clock report and the clock estimate miss the
requirements' skew bound and the divided ports' insertion window (run 041), so release 1.4 is not signed off, and the
misses stand in the pending list.

.. table:: Release runs

   ==================== ==================== ==================== ====================
   item                 run 037 (1.3)        run 042 (1.4)        change
   ==================== ==================== ==================== ====================
   verdict              PASS, 30 checks      PASS, 29 checks      the ECO's frozen
                                                                  check is gone
   time                 65.2 min             47.1 min             rtl 2,806 s
   setup at SS          +40.9 ps             +45.0 ps             +4.1 ps
   hold, worst corner   +9.7 ps              +9.4 ps              -0.3 ps
   power at TT          157.6 mW             149.0 mW             -8.6 mW
   ==================== ==================== ==================== ====================
