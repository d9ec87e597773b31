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
foreach inst [$block getInsts] {
    if {[string match {u_clocks.count*} [$inst getName]]} { lappend ports [plain_name $inst] }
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
foreach cell $divided_ports {
    set near [concat [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] \
        [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat]]
    foreach other [instances_of $near] {
        if {$other ne "" && ![dict exists $::clock_groups $other]} { dict set ::clock_groups $other port_near }
    }
}
set counts {}
dict for {name kind} $::clock_groups { dict incr counts $kind }
puts "clock groups: $counts"

# clock gates keep the cell that the design names
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
}

# macro clock pins off the tree
# the tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers, so their clock pins
# are taken off here and hung on the register tree of their domain once it is built
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        dict lappend ::macro_clock_pins [[[$net getFirstOutput] getInst] getName] \
            [$inst getName]/[[$iterm getMTerm] getName]
        $iterm disconnect
    }
}
puts "macro clock pins off the tree: [llength [concat {*}[dict values $::macro_clock_pins]]]"
