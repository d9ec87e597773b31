set block [ord::get_db_block]

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

# sink groups
# port registers come from the functional ports and crossing registers from the paths between clocks; a divided port
# register on a crossing path sits low in its window, a crossing register that faces a ck_in port register stays with
# the ck_in bulk, and a divided register off crossing paths that faces a divided port register sits between the two,
# so that no pair spans two bands
proc instances_of {pins} {
    set names {}
    foreach pin $pins {
        set inst [get_property $pin instance]
        if {$inst ne ""} { lappend names [get_full_name $inst] }
    }
    lsort -unique $names
}
proc clock_names {pin} { lmap clock [get_property $pin clocks] { get_name $clock } }
set data_inputs [get_ports {rdr0_sample[*] rdr1_sample[*] rdr_valid div_sync cmd_in_data[*] cmd_in_valid cmd_out_ready}]
set data_outputs [get_ports {cmd_in_ready cmd_out_data[*] cmd_out_valid dec_bits[*] dec_mark[*] dec_valid}]
set ports {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {[get_name $pin] in {SE SI}} continue
    lappend ports {*}[instances_of [list $pin]]
}
lappend ports {*}[instances_of [get_fanin -to $data_outputs -startpoints_only -flat]]
# the counter and the div_sync stages behind the port register go with the ck_in port registers, since the enable
# registers of every node, which sit early beside their gates, take their decode
foreach inst [$block getInsts] {
    if {[regexp {^u_clocks\.(count|sync_prev|sync_late)} [plain_name $inst]]} { lappend ports [plain_name $inst] }
}
set crossing {}
set clocks {ck_in ck_div2 ck_div4}
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} continue
        set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min_max \
            -group_path_count 1000000 -endpoint_path_count 1]
        set ends [lmap path $paths { get_property $path endpoint }]
        lappend crossing {*}[instances_of $ends]
        foreach pin [get_fanin -to $ends -startpoints_only -flat] {
            if {$launch in [clock_names $pin]} { lappend crossing {*}[instances_of [list $pin]] }
        }
    }
}
set crossing [lsort -unique $crossing]
set ::clock_groups {}
set divided_ports {}
foreach name $crossing { dict set ::clock_groups $name crossing }
foreach name [lsort -unique $ports] {
    set cell [get_cells $name]
    set clock [lindex [clock_names [get_pins -of_objects $cell -filter "is_register_clock == 1"]] 0]
    if {$clock eq "ck_in"} {
        dict set ::clock_groups $name port_in
        set near [concat [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] \
            [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat]]
        foreach other [instances_of $near] {
            if {[dict exists $::clock_groups $other] && [dict get $::clock_groups $other] eq "crossing"} { dict set ::clock_groups $other crossing_early }
        }
    } elseif {[dict exists $::clock_groups $name]} {
        dict set ::clock_groups $name port_divided_crossing
        lappend divided_ports $cell
    } else {
        dict set ::clock_groups $name port_divided
        lappend divided_ports $cell
    }
}
# a divided crossing register that faces a divided port register goes with the registers beside the port registers
# too, since a crossing register sits 40 ps ahead of the port window, within a region whose OCV leaves 45
foreach cell $divided_ports {
    set near [concat [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] \
        [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat]]
    foreach other [instances_of $near] {
        if {$other eq ""} continue
        if {![dict exists $::clock_groups $other]} {
            dict set ::clock_groups $other port_near
        } elseif {[dict get $::clock_groups $other] eq "crossing"} {
            set clock [lindex [clock_names [get_pins -of_objects [get_cells $other] -filter "is_register_clock == 1"]] 0]
            if {$clock ne "ck_in"} { dict set ::clock_groups $other port_near }
        }
    }
}

# the joint vector and the samples for u_hold leave u_node_front for the pattern units and u_hold, where some of the
# registers that take them are crossing registers and some are not, so both ends of each hop go with the crossing
# registers and no pair across the regions spans two bands
set hop_outputs {}
foreach inst [$block getInsts] {
    if {![regexp {^u_joint\.(vector|hold_)} [plain_name $inst]]} continue
    dict set ::clock_groups [plain_name $inst] crossing
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend hop_outputs [sta::db_to_sta_pin $iterm] }
    }
}
foreach name [instances_of [get_fanout -from $hop_outputs -endpoints_only -flat]] {
    if {![dict exists $::clock_groups $name]} { dict set ::clock_groups $name crossing }
}

# every register that takes a synchronized reset or an abort from u_clocks faces u_clocks across the die, so all of
# them go with the crossing registers, level with u_clocks, rather than spread over the bands of their regions;
# port registers keep their windows
set reset_outputs {}
foreach inst [$block getInsts] {
    if {![regexp {^u_clocks\.(u_sync_(in|div2|div4)\.data_out|reset_|abort_)} [plain_name $inst]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend reset_outputs [sta::db_to_sta_pin $iterm] }
    }
}
set reset_takers 0
foreach name [instances_of [get_fanout -from $reset_outputs -endpoints_only -flat]] {
    if {[string match u_clocks.* $name] || [dict exists $::clock_groups $name]} continue
    dict set ::clock_groups $name crossing
    incr reset_takers
}
puts "clock groups: $reset_takers registers that take a reset or an abort go with the crossing registers"

# the response registers of u_command take the statistics record from macros that the tree reaches late and feed the
# command port registers, so they sit between the two with the registers that face a port register
foreach inst [$block getInsts] {
    if {[regexp {^u_command\.(response_|here_ready|ahead_ready)} [plain_name $inst]]} {
        dict set ::clock_groups [plain_name $inst] port_near
    }
}
