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
foreach cell $divided_ports {
    set near [concat [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] \
        [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat]]
    foreach other [instances_of $near] {
        if {$other ne "" && ![dict exists $::clock_groups $other]} { dict set ::clock_groups $other port_near }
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

set counts {}
dict for {name kind} $::clock_groups { dict incr counts $kind }
puts "clock groups: $counts"

# clock gates keep the cell that the design names
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
}

# clock nodes
# the gates of a node and their enable registers go together to the centre of the node's loads, so that the tree
# below the trunk reaches the node at one point and the branches of a region part only there
proc node_of {name} {
    if {[regexp {^(.*?)\.(?:div2\.|div4\.)?u_gate_(?:in|div2|div4)\.u_icg$} $name -> node]} { return $node }
    return ""
}
set ::node_gates {}
set functional_gates {}
foreach inst [$block getInsts] {
    set node [node_of [plain_name $inst]]
    if {$node ne ""} {
        dict lappend ::node_gates $node $inst
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend functional_gates $inst
    }
}

# a functional gate below a node goes to the centre of its own loads first, since the placer may leave it beside the
# logic of its enable, far from the registers that it clocks
foreach gate $functional_gates {
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
    }
    if {$count} {
        $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
        $gate setPlacementStatus PLACED
    }
}
dict for {node gates} $::node_gates {
    set x 0
    set y 0
    set count 0
    set enables {}
    foreach gate $gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
        set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
        if {$driver ne "NULL" && [regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
            lappend enables [$driver getInst]
        }
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    foreach inst [concat $gates $enables] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
puts "clock nodes: [dict size $::node_gates], [llength [concat {*}[dict values $::node_gates]]] gates"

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

# trees below the gates, then the trunk
# the trees behind every gate are built first, each as short as its loads allow; the trunk from the port is then
# built to the gates alone, without the time behind them, so that every node is reached at about the same time and
# the gates of one node stay on one net; CLOCK_TREE_OPTIONS keeps the tree builder from skew on purpose and from
# trees held back for hold, which would both move the bands
# the functional gates' trees go first, so that each node gate's tree is balanced against the time behind them
set tree_options $::env(CLOCK_TREE_OPTIONS)
clock_tree_synthesis -clk_nets [lmap gate $functional_gates { [[$gate findITerm GCLK] getNet] getName }] {*}$tree_options
set node_nets {}
dict for {node gates} $::node_gates {
    foreach gate $gates { lappend node_nets [[[$gate findITerm GCLK] getNet] getName] }
}
clock_tree_synthesis -clk_nets $node_nets {*}$tree_options

# the trunk runs from the west pin to the die centre on cells of its own, so that every node shares it and the tree
# fans out to the nodes only from there
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set pin_box [[lindex [[$block findBTerm ck_in] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set trunk [[$block findBTerm ck_in] getNet]
foreach share {0.25 0.5 0.75 1.0} {
    set x [expr {$pin_x + $share * ($centre_x - $pin_x)}]
    set y [expr {$pin_y + $share * ($centre_y - $pin_y)}]
    set buffer [insert_buffer -net [get_nets [$trunk getName]] -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
        -buffer_name clock_trunk -net_name clock_trunk]
    set trunk [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    $trunk setSigType CLOCK
}
detailed_placement
set ::env(CTS_ARGS) [list -clk_nets [$trunk getName] -no_insertion_delay {*}$tree_options]
