Release sign-off of release 1.3
===============================

Run 037 is ``signoff run signoff/kelibia_det_eco.toml --release`` on the ECO layout of run 036, in the same clean
clone at commit 90ef0d7, in 65.2 minutes (3,913 s). The release bars allow nothing open, and the record check
compares the run's figures with runs/signoff.csv.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 668 s
   PASS  rtl          7 of 7 items passed, 3891 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kelibia_det-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. table:: Release runs of the ECO configuration

   ======================= ======================= =======================
   item                    run 032 (release 1.2)   run 037 (release 1.3)
   ======================= ======================= =======================
   verdict                 SIGNOFF FAIL            SIGNOFF PASS
   checks passed           29                      30
   rtl                     failed                  7 of 7 items, 3,891 s
   time                    29.0 min                65.2 min
   ======================= ======================= =======================

The rtl check, at a patience of 10, sets the length of the run. CI (``.ci/run`` with an empty HOME) ran on a clean
clone of commit f07d9dc beside this run and passed in 32.2 minutes. Both shared the machine, so that time is not the
time of CI alone, which was 27.9 minutes on commit e9b9749 and 29.8 minutes at the landing of commit 2d3cabe.
