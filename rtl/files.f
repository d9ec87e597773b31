rtl/kd_clock_gate.sv
rtl/kd_clock_node.sv
rtl/kd_sync.sv
rtl/kd_regfile_128x64.sv
rtl/kd_regfile_64x64.sv
rtl/kd_ram_128x64.sv
rtl/kd_clocks.sv
rtl/kd_input.sv
rtl/kd_align.sv
rtl/kd_delay.sv
rtl/kd_joint.sv
rtl/kd_pattern.sv
rtl/kd_bank.sv
rtl/kd_pairing.sv
rtl/kd_trellis.sv
rtl/kd_output.sv
rtl/kd_hold.sv
rtl/kd_stats.sv
rtl/kd_params.sv
rtl/kd_command.sv
rtl/kelibia_det.sv
