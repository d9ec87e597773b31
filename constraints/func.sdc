# ck_in
create_clock -name ck_in -period 679 [get_ports ck_in]
set_clock_uncertainty -setup 20.4 [get_clocks ck_in]
set_clock_uncertainty -hold 8 [get_clocks ck_in]

# ck_div2
# declared on the output of every ck_div2 gate of the clock nodes, so its rising edges are every second ck_in rising
# edge and crossings with ck_in stay synchronous and timed; every gate of the kind opens on the same ck_in edge
create_generated_clock -name ck_div2 -source [get_ports ck_in] -edges {1 2 5} [get_pins *u_gate_div2.u_icg/GCLK]
set_clock_uncertainty -setup 40.8 [get_clocks ck_div2]
set_clock_uncertainty -hold 8 [get_clocks ck_div2]

# ck_div4
# declared on the output of every ck_div4 gate: its rising edges are every fourth ck_in rising edge and fall on
# ck_div2 edges
create_generated_clock -name ck_div4 -source [get_ports ck_in] -edges {1 2 9} [get_pins *u_gate_div4.u_icg/GCLK]
set_clock_uncertainty -setup 81.6 [get_clocks ck_div4]
set_clock_uncertainty -hold 8 [get_clocks ck_div4]

# scan interface
# the layout flow sets SCAN_PORTS_FREE: scan_en and test_mode are then ordinary nets there, so that repair builds
# their buffer trees, and scan_in gets the hold budget below
if {![info exists ::env(SCAN_PORTS_FREE)]} {
    # functional mode keeps the test enables of the clock gates shut
    set_case_analysis 0 [get_ports test_mode]
    # functional mode keeps every scan mux on its data input
    set_case_analysis 0 [get_ports scan_en]
    # scan_in reaches only SI pins, which scan_en keeps off the data path here, so its paths are timed in shift mode
    # alone
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# reader interface
set ck_in_outside [at_mean_arrival ck_in]
set_input_delay 290 {*}$ck_in_outside [get_ports {rdr0_sample[*] rdr1_sample[*] rdr_valid}]

# divider sync
set_input_delay 340 {*}$ck_in_outside [get_ports div_sync]

# command link
set ck_div4_outside [at_mean_arrival ck_div4]
set_input_delay 1350 {*}$ck_div4_outside [get_ports {cmd_in_data[*] cmd_in_valid cmd_out_ready}]
set_output_delay -max 1350 {*}$ck_div4_outside [get_ports {cmd_in_ready cmd_out_data[*] cmd_out_valid}]
set_output_delay -min 0 {*}$ck_div4_outside [get_ports {cmd_in_ready cmd_out_data[*] cmd_out_valid}]

# inputs in the layout flow
# the flow times one mode, but shift mode holds every input to a zero minimum delay against ck_shift, so the flow
# gives each input that minimum too, and times scan_in against ck_in, so that hold repair pads the short paths
if {[info exists ::env(SCAN_PORTS_FREE)]} {
    set_input_delay -min 0 {*}$ck_in_outside [get_ports {rdr0_sample[*] rdr1_sample[*] rdr_valid div_sync scan_in[*]}]
    set_input_delay -max 0 {*}$ck_in_outside [get_ports {scan_in[*]}]
    set_input_delay -min 0 {*}$ck_div4_outside [get_ports {cmd_in_data[*] cmd_in_valid cmd_out_ready}]
}

# decisions
set_output_delay -max 1200 {*}$ck_div4_outside [get_ports {dec_bits[*] dec_mark[*] dec_valid}]
set_output_delay -min 0 {*}$ck_div4_outside [get_ports {dec_bits[*] dec_mark[*] dec_valid}]

# resets
# each reset pin is asynchronous and meets only the first register of its synchronizer in u_clocks, so its wire is
# bounded to one ck_in period, without clock latency
set_max_delay 679 -ignore_clock_latency -from [get_ports {rst_ck_in_n rst_ck_div2_n rst_ck_div4_n}]
# the synchronizer takes the reset at any time, so the pins have no hold check
set_false_path -hold -from [get_ports {rst_ck_in_n rst_ck_div2_n rst_ck_div4_n}]
