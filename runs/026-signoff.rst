Closing build of release 1.1, repeated
======================================

Run 026 is ``make signoff`` on a clean clone of commit 0352a3d with an empty build folder: the layout from the RTL to
GDS, the whole sign-off run with --record, and the own checks, in 50 minutes in all. The commits from 927ce7e (run
024) to 0352a3d change only documents, runs/, the tools table and the pending list, so the run repeats run 024 on the
same inputs. It was made because the build folders of runs 024 and 025 were lost when the machine was shut down, and
the release run needs a layout to run on.

The sign-off command's verdict and every figure equal run 024's. The record check wrote the same 16 figures to
runs/signoff.csv, which stayed unchanged byte for byte, and the layout picture drawn from this run's DEF is the same
file as the one of run 024 (runs/layout.png). From the log and the sign-off's report:

.. code-block:: text

   slow  worst setup     35.3 ps, worst hold     29.4 ps
   fast  worst setup    176.1 ps, worst hold      9.3 ps
   setup/func/SS            0.040932 ns (at least 0), u_align0.low_product[1][3]$_DFF_P_/QN to u_align0.low_sum[14]$_DFF_P_/D
   hold/func/FF             0.009746 ns (at least 0), u_hold.write_pointer[4]$_SDFFE_PP0P_/QN to u_hold.u_ram1.u_macro/waddr_in[4]
   hold/shift/FF            0.009746 ns (at least 0), the same path
   port_skew/func/SS/ck_in  0.029081 ns (at most 0.03395), u_input.port1[2]$_DFF_P_/CLK at 0.3814, mean 0.4104; 0 of 22 port registers over
   drop/VDD                 2.6593 % (at most 3), 18.6 mV at u_stats.u_even[2].u_ram.u_macro
   drop/VSS                 2.7379 % (at most 3), 19.2 mV at u_stats.u_even[0].u_ram.u_macro
   figures: synth_cells=94492 die_area_um2=32718 cell_area_um2=15718 wire_length_um=5.9323e+05 power_mw=157.58
   SIGNOFF PASS kelibia_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Own checks on the same layout

   ======================= ====== ===================================================================
   check                   result figures
   ======================= ====== ===================================================================
   check-floorplan         pass   die 1.6000:1 and 32,718.4 um2, 66.52% at floorplan, 16 chains of
                                  782 to 1035 flops, 15,401 of 15,401 flops on a chain
   region-report           ran    placed 67.7% west and center, 67.7% east band; at global route
                                  72.1% and 71.1%
   sim-4state              pass   RESET CHECK PASS in both runs
   sim-scan                pass   SCAN FLUSH PASS, 0 wrong, 0 unknown on every chain
   clock-report            fail   the four band items only (B 961 of 3573, C 617 of 9009, D 1012 of
                                  2640, G 2 of 194 registers outside); skew 55.5 ps at SS and
                                  42.5 ps at FF, scan hops 58.2 ps, every port register in its window
   clock-estimate          pass   estimated less extracted 22.5, 16.7, 22.7 and 19.8 ps against the
                                  plan's 21, 15, 21 and 19 ps; its self-test fails the wrong bias
   vt-report               pass   SLVT 20,166 of 107,290 standard cells, 18.80%
   route-gate              pass   0 router faults, no failing endpoint at either corner
   equiv                   pass   routed netlist EQUIVALENT to the RTL
   views, views-check      pass   every view written; 6 of 6 loading sessions passed
   ======================= ====== ===================================================================

``make signoff`` ends with status 2, since the clock report fails; every other step passed. The crossing table
is that of run 024 to the hundredth of a ps, so doc/integration.rst, which cites run 024, stands for this layout too.
