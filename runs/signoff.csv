name,figure,value
kelibia_det,bench_latency_cycles,58
kelibia_det,bench_pass_bits_per_cycle,1
kelibia_det,cell_area_um2,15666.3
kelibia_det,cell_energy_nj,1292.4
kelibia_det,core_area_um2,31175.5
kelibia_det,die_area_um2,32718.4
kelibia_det,die_aspect,1.6
kelibia_det,excepted_endpoints,12
kelibia_det,exceptions,8
kelibia_det,hold_slack_ns,0.00597
kelibia_det,max_delays_ns,0.679
kelibia_det,period_ns,0.679
kelibia_det,power_mw,146.557
kelibia_det,setup_slack_ns,0.039569
kelibia_det,synth_cells,93951
kelibia_det,timed_endpoints,80593
kelibia_det,wire_length_um,596755
kelibia_det-eco,bench_latency_cycles,58
kelibia_det-eco,bench_pass_bits_per_cycle,1
kelibia_det-eco,cell_area_um2,15721
kelibia_det-eco,core_area_um2,31175.5
kelibia_det-eco,die_area_um2,32718.4
kelibia_det-eco,die_aspect,1.6
kelibia_det-eco,excepted_endpoints,12
kelibia_det-eco,exceptions,8
kelibia_det-eco,hold_slack_ns,0.009746
kelibia_det-eco,max_delays_ns,0.679
kelibia_det-eco,period_ns,0.679
kelibia_det-eco,power_mw,157.579
kelibia_det-eco,setup_slack_ns,0.040932
kelibia_det-eco,synth_cells,94375
kelibia_det-eco,timed_endpoints,80556
kelibia_det-eco,wire_length_um,593633
