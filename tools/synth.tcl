set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set_thread_count $::env(NUM_CORES)

# libraries at the slow corner, LVT first since the first file sets the units, macros last
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_*.lib*]
    }
}
foreach macro $::env(MACRO_NAMES) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by the flow or by hand only
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_layout_estimate -figures [list leak_price $::env(SYNTH_SLVT_PRICE)]

# registers stay as written, with the value of the source, for equivalence and the reset checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_ck_in_n rst_ck_div2_n rst_ck_div4_n}

# design
read_rtl -top $::env(DESIGN_NAME) -parameter STATES=$::env(STATES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# the ck_in branch gates of the clock nodes are always open, and only dont_touch keeps such a gate
set_dont_touch [get_cells -hierarchical *u_gate_in.u_icg]

synthesize -effort high -stages $out/stages

write_netlist $::env(NETLIST)
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
