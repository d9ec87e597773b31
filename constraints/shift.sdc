# ck_shift
create_clock -name ck_shift -period 10000 [get_ports ck_in]
set_clock_uncertainty -setup 300 [get_clocks ck_shift]
set_clock_uncertainty -hold 8 [get_clocks ck_shift]

# scan controls
# shift mode opens every clock gate through its test enable, so all registers run on ck_shift and no divided clock exists
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# every port at 20% of the shift period
set ck_shift_outside [at_mean_arrival ck_shift]
set resets [get_ports {rst_ck_in_n rst_ck_div2_n rst_ck_div4_n}]
set clocked_inputs [lmap port [all_inputs -no_clocks] { expr {[get_name $port] in {rst_ck_in_n rst_ck_div2_n rst_ck_div4_n} ? [continue] : $port} }]
set_input_delay -max 2000 {*}$ck_shift_outside $clocked_inputs
set_input_delay -min 0 {*}$ck_shift_outside $clocked_inputs
set_output_delay -max 2000 {*}$ck_shift_outside [all_outputs]
set_output_delay -min 0 {*}$ck_shift_outside [all_outputs]

# resets
# the reset pins stay asynchronous in shift mode and meet only the first register of their synchronizers, so their
# wires are bounded as in functional mode and have no hold check
set_max_delay 679 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
