# parasitics for each corner
# the stock report reads the SPEF once for all corners, which leaves fast-corner hold a few ps off sign-off
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# setup and hold by capture clock at both corners
set report [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
foreach scene {slow fast} {
    foreach check {max min} {
        foreach clock [lmap clock [all_clocks] { get_name $clock }] {
            set paths [find_timing_paths -path_group $clock -scenes $scene -path_delay $check \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0}]
            set total 0
            foreach path $paths { set total [expr {$total + [get_property $path slack]}] }
            puts $report [format "%-5s %-5s %-8s WNS %8.1f ps  TNS %10.1f ps  %6d failing" $scene \
                [expr {$check eq "max" ? "setup" : "hold"}] $clock $worst $total [llength $paths]]
        }
    }
}
foreach scene {slow fast} {
    puts $report [format "%-5s worst setup %8.1f ps, worst hold %8.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_final_timing.rpt]
report_checks -scenes slow -path_delay max -group_path_count 3 -format end
report_checks -scenes fast -path_delay min -group_path_count 3 -format end
