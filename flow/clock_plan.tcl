# the flow sources this file inside a procedure, so the names that the procedures below share are made global
global block db dbu delay_cell sink_cell tune_cells tuned node_biases register_bias leaf_offsets port_cell_delay \
    target_in_other target_in_port target_input_port target_div2 target_crossing target_clocks_divided target_clocks_in \
    target_divided_port target_divided_port_crossing target_port_near leaves_clocks leaves_in leaves_divided
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# arrival targets at the slow corner, in ps
# each target is the routed arrival of one band of the clock band table, which is drawn around it, since aiming at
# the centres of the earlier bands raised the skew to 70.7 ps (run 023); the sign-off holds every ck_in port register
# within 33.95 ps of the clock's mean arrival
set band_targets {}
set band_file [open [file join [file dirname [info script]] clock_bands.tsv]]
foreach line [split [read $band_file] \n] {
    lassign [split $line \t] record band target low high variable
    if {$record ne "band"} continue
    if {![string is integer -strict $target]} { error "clock plan: band $band has no whole target" }
    dict set band_targets $band $target
    if {$variable ne "-"} { set $variable $target }
}
close $band_file
# the synchronized resets leave u_clocks for every region: its divided gates aim between the divided registers of the
# other regions and the command port registers (target_clocks_divided), and its crossing ck_in registers with the
# ck_in bulk of the regions (target_clocks_in)
# macros aim 10 ps after the crossing registers of their domain
set macro_lead [expr {[dict get $band_targets M] - [dict get $band_targets C]}]

# the estimate of placed clock wires that the plan works with reads later than the extracted routed tree, by about
# 15 to 20 ps, and by as much as 9 ps more or less in one clock node than in another, so each target is moved by the
# bias of its class of register, and the targets of the other registers by the bias of their node; the table is
# measured on a routed layout of this structure
set node_biases {}
set bias_file [open [file join [file dirname [info script]] clock_biases.tsv]]
foreach line [split [read $bias_file] \n] {
    lassign [split $line \t] record class node ps
    if {$record ne "bias"} continue
    if {![string is double -strict $ps]} { error "clock plan: bias of $class $node is not a number" }
    if {$node eq "-"} {
        set ${class}_bias $ps
    } else {
        dict set node_biases $node $ps
    }
}
close $bias_file
foreach name {port_bias input_port_bias macro_bias register_bias} {
    if {![info exists $name]} { error "clock plan: no $name in the bias table" }
}
foreach name {target_in_port target_divided_port target_divided_port_crossing} {
    set $name [expr {[set $name] + $port_bias}]
}
set target_input_port [expr {$target_input_port + $input_port_bias}]
foreach name {target_in_other target_enable target_crossing target_div2 target_port_near target_clocks_divided \
        target_clocks_in} {
    set $name [expr {[set $name] + $register_bias}]
}

# a node's own bias against that of every register, added to the targets of the registers that it clocks
proc node_offset {node} {
    if {![dict exists $::node_biases $node]} { return 0.0 }
    expr {[dict get $::node_biases $node] - $::register_bias}
}
proc gate_offset {gate_name} {
    node_offset [node_of [plain_name [$::block findInst $gate_name]]]
}

# clock pin slew at the slow corner, so that the typical corner stays under the kit's 60 ps
set ::clock_slew_limit 75
set delay_cell BUFx4_ASAP7_75t_L
# the room that a port register's own cell needs below its feed, as own_cell takes it, in ps
set port_cell_delay 25
set sink_cell BUFx6f_ASAP7_75t_L
set macro_cell BUFx12f_ASAP7_75t_L
set tuned {}
set tune_cells {}
foreach flavour {R L} {
    foreach size {2 3 4 6f 8 12f} { lappend tune_cells BUFx${size}_ASAP7_75t_$flavour }
}

# clock arrival midway between early and late of the rising edge at one corner
proc clock_arrival {pin {scene slow}} {
    with_output_to_variable text { report_arrival -scene $scene [get_pins $pin] }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc plain_name {inst} { string map {\\ {}} [$inst getName] }
proc is_tree_buffer {inst} { string match BUF* [[$inst getMaster] getName] }
proc is_clock_gate {inst} { string match ICG* [[$inst getMaster] getName] }

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc feed_net {net} { [[[$net getFirstOutput] getInst] findITerm A] getNet }

# a net and the nets above it up to the clock port, through buffers and gates
proc nets_above {net} {
    set found [list $net]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[is_tree_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[is_clock_gate $inst]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
        lappend found $net
    }
    return $found
}

proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return [clock_arrival [pin_name $iterm]] }
    }
    return ""
}

# register and macro clock pins on a net
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_buffer $inst] || [is_clock_gate $inst]} continue
        lappend sinks $iterm
    }
    return $sinks
}

# nets below a net that drive sinks, through buffers and the gates not listed in stop
proc leaf_nets {net {through_gates 0} {stop {}}} {
    set found {}
    if {[llength [clock_sinks $net]]} { lappend found $net }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst getName] in $stop} continue
        if {[is_tree_buffer $inst] || ($through_gates && [is_clock_gate $inst])} {
            lappend found {*}[leaf_nets [[output_of $inst] getNet] $through_gates $stop]
        }
    }
    return $found
}

proc mean_arrival {iterms} {
    set total 0.0
    set count 0
    foreach iterm $iterms {
        set arrival [clock_arrival [pin_name $iterm]]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    expr {$count ? $total / $count : 0.0}
}

proc location_of {inst} {
    global dbu
    lassign [$inst getLocation] x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc centre_of {iterms} {
    global dbu
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set n [llength $iterms]
    list [expr {$x / $n / double($dbu)}] [expr {$y / $n / double($dbu)}]
}

# the cell of a delay that brings its probe closest to the target, the wires as estimated
proc tune_cell {inst probe target} {
    global db tune_cells tuned
    dict set tuned [$inst getName] [list $probe $target]
    set output [get_pins [$inst getName]/[[[output_of $inst] getMTerm] getName]]
    set best ""
    foreach cell $tune_cells {
        $inst swapMaster [$db findMaster $cell]
        set arrival [clock_arrival $probe]
        set slew [get_property $output slew_max_rise]
        set miss [expr {abs($arrival - $target) + ($slew > $::clock_slew_limit ? 1000 + $slew : 0)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $cell
            set best_miss $miss
            set best_arrival $arrival
        }
    }
    $inst swapMaster [$db findMaster $best]
    return $best_arrival
}

# a chain of delay cells behind the driver of a net, until the probes reach the target
proc delay_behind {net_name target probes} {
    global block dbu delay_cell
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { set driver $iterm } }
    }
    lassign [[$driver getInst] getLocation] x y
    set place [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set arrival [mean_arrival $probes]
    set added 0
    set last ""
    while {$target - $arrival > 5} {
        set before $arrival
        set last [insert_buffer -net [get_nets $net_name] -buffer_cell $delay_cell -location $place \
            -buffer_name clock_delay -net_name clock_delay]
        estimate_parasitics -placement
        set arrival [mean_arrival $probes]
        incr added
    }
    if {$last ne ""} {
        set cell [$block findInst [get_full_name $last]]
        set probe [pin_name [lindex $probes 0]]
        tune_cell $cell $probe [expr {$target + [clock_arrival $probe] - $arrival}]
        dict unset ::tuned [$cell getName]
        set arrival [mean_arrival $probes]
        # the shortest delay cell can overshoot by more than the chain without it falls short
        if {$arrival - $target > $target - $before} {
            set extra [get_cells [get_full_name $last]]
            # remove_buffers without a cell would strip every buffer in the design
            if {[llength $extra] != 1} { error "clock plan: lost the last delay cell behind $net_name" }
            remove_buffers $extra
            estimate_parasitics -placement
            set arrival [mean_arrival $probes]
            incr added -1
        }
    }
    puts "clock plan: $added delay cells behind $net_name, probes at [format %.1f $arrival] ps"
}

# one delay cell between each leaf and the sinks of a group on it, aimed at the target less the bias of the leaf's node
proc delay_group {leaves wanted target} {
    global block delay_cell leaf_offsets
    # a read after an insertion times the whole design again, so every leaf is read before the first insertion and
    # read again only when an insertion was made on it or above it
    set arrivals {}
    foreach leaf $leaves {
        set pins [lmap iterm [clock_sinks $leaf] { expr {[group_of $iterm] eq $wanted ? $iterm : [continue]} }]
        if {[llength $pins]} { dict set arrivals $leaf [clock_arrival [pin_name [lindex $pins 0]]] }
    }
    set edited {}
    set added {}
    foreach leaf $leaves {
        set pins [lmap iterm [clock_sinks $leaf] { expr {[group_of $iterm] eq $wanted ? $iterm : [continue]} }]
        if {![llength $pins]} continue
        # port registers keep the bias of their class, which holds in every node
        set goal $target
        if {$wanted ni {port_divided port_divided_crossing} && [dict exists $leaf_offsets $leaf]} {
            set goal [expr {$target + [dict get $leaf_offsets $leaf]}]
        }
        set arrival [dict get $arrivals $leaf]
        foreach net [nets_above $leaf] {
            if {$net in $edited} {
                set arrival [clock_arrival [pin_name [lindex $pins 0]]]
                break
            }
        }
        if {$arrival eq "" || $goal - $arrival < 5} continue
        set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [lmap iterm $pins { pin_name $iterm }]] \
            -location [centre_of $pins] -buffer_name clock_group -net_name clock_group]
        lappend added [list [get_full_name $buffer] [pin_name [lindex $pins 0]] $goal $arrival]
        lappend edited $leaf
    }
    if {![llength $added]} return
    detailed_placement
    estimate_parasitics -placement
    set arrivals {}
    set removed 0
    foreach entry $added {
        lassign $entry buffer probe goal before
        set arrival [tune_cell [$block findInst $buffer] $probe $goal]
        # a cell whose shortest delay overshoots by more than the leaf fell short goes again, as behind a net
        if {$arrival - $goal > $goal - $before} {
            dict unset ::tuned [[$block findInst $buffer] getName]
            set cells [get_cells $buffer]
            if {[llength $cells] != 1} { error "clock plan: lost the group cell $buffer" }
            remove_buffers $cells
            incr removed
            continue
        }
        lappend arrivals $arrival
    }
    if {$removed} { estimate_parasitics -placement }
    set spread [expr {[llength $arrivals] ? [format ", %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals]] : ""}]
    puts "clock plan: [llength $arrivals] delay cells for $wanted registers$spread, $removed taken out again"
}

# a cell of its own for some sinks, fed from the first net up the tree from their leaf that is early enough
proc own_cell {name pins feed target} {
    global block db sink_cell
    while {[net_arrival $feed] > $target - 25} {
        set driver [[$feed getFirstOutput] getInst]
        if {![is_tree_buffer $driver]} break
        set feed [feed_net $feed]
    }
    set buffer [odb::dbInst_create $block [$db findMaster $sink_cell] $name]
    # a net may not share its cell's name, since the netlist declares both in one name space
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    # a group cell whose every sink moves here would be left driving nothing, so it goes
    set old_nets {}
    foreach iterm $pins {
        lappend old_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    drop_empty $old_nets
    lassign [centre_of $pins] x y
    $buffer setLocation [expr {int($x * [$block getDbUnitsPerMicron])}] [expr {int($y * [$block getDbUnitsPerMicron])}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc place_beside {inst other} {
    $inst setLocation {*}[$other getLocation]
    $inst setPlacementStatus PLACED
}

# a trunk buffer left without loads goes, and so does each one above it that this empties
proc drop_empty {nets} {
    foreach net [lsort -unique $nets] {
        while {![llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} break
            set above [feed_net $net]
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
            set net $above
        }
    }
}

# clock roots
# the clock gates are held by dont_touch against resizing, which also bars a cell behind them, so the hold is lifted
# while the plan edits the tree
set gates [lmap inst [$block getInsts] { expr {[is_clock_gate $inst] ? [$inst getName] : [continue]} }]
unset_dont_touch [get_cells $gates]
set root_net [[[$block findBTerm ck_in] getNet] getName]
set in_gates {}
set divided_gates {}
dict for {node gates} $::node_gates {
    foreach gate $gates {
        if {[string match *u_gate_in.u_icg [plain_name $gate]]} {
            lappend in_gates [$gate getName]
        } else {
            lappend divided_gates [$gate getName]
        }
    }
}

# one net for each node
# a trunk leaf may hold the gates of two nodes, or split the gates of one, so every node gets a cell of its own on the
# trunk that drives all its gates; delay for the whole region goes behind that cell, where the region's branches
# still share it
set node_nets {}
dict for {node gates} $::node_gates {
    set in_gate [lsearch -inline -glob [lmap gate $gates { plain_name $gate }] *u_gate_in.u_icg]
    set feed [[[lindex [lmap gate $gates { expr {[plain_name $gate] eq $in_gate ? $gate : [continue]} }] 0] findITerm CLK] getNet]
    set name clock_node_[llength $node_nets]
    set buffer [odb::dbInst_create $block [$db findMaster $sink_cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set old_nets {}
    foreach gate $gates {
        set clock [$gate findITerm CLK]
        lappend old_nets [$clock getNet]
        $clock disconnect
        $clock connect $net
    }
    place_beside $buffer [lindex $gates 0]
    drop_empty $old_nets
    dict set node_nets $node [$net getName]
}
puts "clock plan: [dict size $node_nets] nodes on cells of their own"

# branches for regions that exchange data
# the statistics, parameter, control, decision-wait and divider regions trade data across the die, so their nodes
# hang on one branch cell of their own below the trunk, where their paths part, and the delay that they all need
# goes ahead of it; the parameter store, the control region and the divider share a second branch inside it
set branches {
    u_branch_back {u_node_stats u_node_hold u_node_params u_node_control u_clocks.u_node}
    u_branch_control {u_node_params u_node_control u_clocks.u_node}
}
proc nets_up {net} {
    set found [list $net]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [is_tree_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        lappend found $net
    }
    return $found
}
set branch_nets {}
dict for {branch nodes} $branches {
    set members [lmap node $nodes { [[$block findNet [dict get $node_nets $node]] getFirstOutput] getInst }]
    # the lowest net on the way to the root that every member's path passes
    set paths [lmap member $members { nets_up [[$member findITerm A] getNet] }]
    set feed ""
    foreach net [lindex $paths 0] {
        set shared 1
        foreach path $paths {
            if {$net ni $path} { set shared 0 }
        }
        if {$shared} {
            set feed $net
            break
        }
    }
    if {$feed eq ""} { error "clock plan: the nodes of $branch share no net" }
    set buffer [odb::dbInst_create $block [$db findMaster $macro_cell] clock_$branch]
    set net [odb::dbNet_create $block clock_${branch}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set old_nets {}
    foreach member $members {
        lappend old_nets [[$member findITerm A] getNet]
        [$member findITerm A] disconnect
        [$member findITerm A] connect $net
    }
    lassign [centre_of [lmap member $members { $member findITerm A }]] x y
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    drop_empty [lsearch -all -inline -not -exact $old_nets $net]
    dict set branch_nets $branch [$net getName]
}
detailed_placement
estimate_parasitics -placement

proc group_of {iterm} {
    set name [plain_name [$iterm getInst]]
    expr {[dict exists $::clock_groups $name] ? [dict get $::clock_groups $name] : "other"}
}

proc gate_net {gate} { [output_of [$::block findInst $gate]] getNet }
proc probes {leaves wanted} {
    set found {}
    foreach leaf $leaves {
        foreach iterm [clock_sinks $leaf] {
            # macros have branches of their own, tuned last
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            if {[group_of $iterm] eq $wanted} {
                lappend found $iterm
                break
            }
        }
    }
    return $found
}

# delay by region
# each gate has a target for its probes (the ck_in bulk, or the crossing registers of a divided gate, or else its
# bulk); a node needs the earliest arrival that any of its gates asks for, the delay that every node needs goes ahead
# of the trunk's first branch, and each node's own share behind its cell
proc gate_target {gate} {
    set net [gate_net $gate]
    set offset [gate_offset $gate]
    if {[string match *u_gate_in.u_icg [plain_name [$::block findInst $gate]]]} {
        return [list [expr {$::target_in_other + $offset}] [probes [leaf_nets $net 1] other]]
    }
    set found [probes [leaf_nets $net 1] crossing]
    if {[llength $found]} {
        set target [expr {[string match *u_gate_div2.u_icg [plain_name [$::block findInst $gate]]] ? $::target_div2 : $::target_crossing}]
        if {[string match u_clocks.* [plain_name [$::block findInst $gate]]]} { set target $::target_clocks_divided }
        return [list [expr {$target + $offset}] $found]
    }
    return [list [expr {$::target_div2 + $offset}] [probes [leaf_nets $net 1] other]]
}
proc node_need {node {ports 1}} {
    set need ""
    foreach gate $::node_gates_by_name($node) {
        lassign [gate_target $gate] target found
        if {![llength $found]} continue
        set slack [expr {$target - [mean_arrival $found]}]
        if {$need eq "" || $slack < [lindex $need 0]} { set need [list $slack $found $target] }

        # the ck_in port registers take a cell of their own from the gate's output net, so the delay of their branch
        # and node may bring that net no later than their target less the shortest such cell; the trunk's delay is
        # left to the other registers, since its common path is worth more than the few cells that it saves
        if {!$ports || ![string match *u_gate_in.u_icg [plain_name [$::block findInst $gate]]]} continue
        set port_pins [probes [leaf_nets [gate_net $gate] 1] port_in]
        if {![llength $port_pins]} continue
        set port_target [expr {[string match u_input.* [plain_name [[lindex $port_pins 0] getInst]]] ?
            $::target_input_port : $::target_in_port}]
        set output [lindex [lmap iterm [[gate_net $gate] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set target [expr {$port_target - $::port_cell_delay}]
        set slack [expr {$target - [clock_arrival [pin_name $output]]}]
        if {$slack < [lindex $need 0]} { set need [list $slack [list $output] $target] }
    }
    return $need
}
dict for {node gates} $::node_gates {
    set ::node_gates_by_name($node) [lmap gate $gates { $gate getName }]
}
set common ""
dict for {node net} $node_nets {
    set need [node_need $node 0]
    if {$need ne "" && ($common eq "" || [lindex $need 0] < [lindex $common 0])} { set common $need }
}
lassign $common slack found target
delay_behind $root_net $target $found
dict for {branch nodes} $branches {
    set need ""
    foreach node $nodes {
        set wanted [node_need $node]
        if {$wanted ne "" && ($need eq "" || [lindex $wanted 0] < [lindex $need 0])} { set need $wanted }
    }
    lassign $need slack found target
    delay_behind [dict get $branch_nets $branch] $target $found
}
dict for {node net} $node_nets {
    set need [node_need $node]
    if {$need eq ""} continue
    lassign $need slack found target
    delay_behind $net $target $found
}

# then each gate's own share behind it
foreach gate [concat $in_gates $divided_gates] {
    lassign [gate_target $gate] target found
    if {[llength $found]} { delay_behind [[gate_net $gate] getName] $target $found }
}

# leaves by clock
# taken after the delays by region, since a delay cell that overshoots is taken out again and its net with it
set leaves_in {}
set leaf_offsets {}
foreach gate $in_gates {
    foreach leaf [leaf_nets [gate_net $gate] 1] {
        lappend leaves_in $leaf
        dict set leaf_offsets $leaf [gate_offset $gate]
    }
}
set leaves_divided {}
foreach gate $divided_gates {
    foreach leaf [leaf_nets [gate_net $gate] 1] {
        lappend leaves_divided $leaf
        dict set leaf_offsets $leaf [gate_offset $gate]
    }
}

# macro clock pins back on the register tree
# a macro's clock pin lies at a corner of its pin edge, often far from any leaf of its clock, so each macro gets a
# branch of two cells: the first beside the driver of a net of the register tree, the second beside the macro's pins;
# the branch feeds from the level of the tree that clocks the macro closest to the crossing registers of its domain;
# the branches are hung after the delays by region, so that a branch can feed from above the delay cells of its gate
set macro_branches {}
dict for {gate pins} $::macro_clock_pins {
    set gate_net [[output_of [$block findInst $gate]] getNet]
    set target [expr {[mean_arrival [probes [leaf_nets $gate_net 1] crossing]] + $macro_lead + $macro_bias - $register_bias -
        [gate_offset $gate]}]
    set leaves [leaf_nets [[output_of [$block findInst $gate]] getNet]]
    set by_macro {}
    foreach pin $pins {
        lassign [split $pin /] inst_name mterm
        dict lappend by_macro $inst_name $mterm
    }
    dict for {inst_name mterms} $by_macro {
        set macro [$block findInst $inst_name]
        set iterms [lmap mterm $mterms { $macro findITerm $mterm }]
        lassign [[lindex $iterms 0] getAvgXY] ok px py
        set best ""
        foreach leaf $leaves {
            lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set index [llength $macro_branches]
        set feed [feed_net $best]
        set first [odb::dbInst_create $block [$db findMaster $delay_cell] clock_macro_feed_$index]
        set second [odb::dbInst_create $block [$db findMaster $macro_cell] clock_macro_$index]
        set wire [odb::dbNet_create $block clock_macro_feed_net_$index]
        set net [odb::dbNet_create $block clock_macro_net_$index]
        $wire setSigType CLOCK
        $net setSigType CLOCK
        [$first findITerm A] connect $feed
        [$first findITerm Y] connect $wire
        [$second findITerm A] connect $wire
        [$second findITerm Y] connect $net
        foreach iterm $iterms { $iterm connect $net }
        place_beside $first [[$feed getFirstOutput] getInst]
        $second setLocation [expr {int($px)}] [expr {int($py)}]
        $second setPlacementStatus PLACED
        lappend macro_branches [list $first $second [pin_name [lindex $iterms 0]] $target]
    }
}
estimate_parasitics -placement
proc feed_from {first feed} {
    [$first findITerm A] disconnect
    [$first findITerm A] connect $feed
    place_beside $first [[$feed getFirstOutput] getInst]
    estimate_parasitics -placement
}
set macro_pins {}
foreach branch $macro_branches {
    lassign $branch first second probe target
    set feed [[$first findITerm A] getNet]
    set best $feed
    set best_miss [expr {abs([clock_arrival $probe] - $target)}]
    while {[clock_arrival $probe] > $target - 15} {
        set driver [[$feed getFirstOutput] getInst]
        if {![is_tree_buffer $driver]} break
        set feed [feed_net $feed]
        feed_from $first $feed
        set miss [expr {abs([clock_arrival $probe] - $target)}]
        if {$miss < $best_miss} {
            set best $feed
            set best_miss $miss
        }
    }
    if {$best ne $feed} { feed_from $first $best }
    lappend macro_pins [list $first $second $probe $target]
}
puts "clock plan: [llength $macro_branches] macros back on the register tree"
detailed_placement
estimate_parasitics -placement

# crossing registers of ck_in and the divided port registers
set leaves_clocks {}
foreach gate $in_gates {
    if {[string match u_clocks.* [plain_name [$block findInst $gate]]]} { lappend leaves_clocks {*}[leaf_nets [gate_net $gate] 1] }
}
# leaves of the bulk that the gate delays left early, such as a short leaf beside its gate, are brought to their band;
# the enable registers stay beside their gates, where a cell of their own would sharpen their slew and make them earlier
foreach inst [$block getInsts] {
    if {[regexp {\.div[24]\.enable\$} [plain_name $inst]]} { dict set ::clock_groups [plain_name $inst] enable }
}
proc group_delays {} {
    global leaves_clocks leaves_in leaves_divided
    delay_group $leaves_clocks crossing $::target_clocks_in
    delay_group [lmap leaf $leaves_in { expr {$leaf in $leaves_clocks ? [continue] : $leaf} }] crossing $::target_crossing
    delay_group $leaves_in other $::target_in_other
    delay_group $leaves_divided other $::target_div2
    delay_group $leaves_divided port_divided $::target_divided_port
    delay_group $leaves_divided port_divided_crossing $::target_divided_port_crossing
    delay_group $leaves_divided port_near $::target_port_near
}
group_delays

# ck_in port registers and the counter, ahead of the bulk on cells of their own
set by_feed {}
foreach leaf $leaves_in {
    set pins [lmap iterm [clock_sinks $leaf] { expr {[group_of $iterm] eq "port_in" ? $iterm : [continue]} }]
    if {[llength $pins]} { dict lappend by_feed [[feed_net $leaf] getName] {*}$pins }
}
set port_cells {}
dict for {feed_name pins} $by_feed {
    set target [expr {[string match u_input.* [plain_name [[lindex $pins 0] getInst]]] ? $target_input_port : $target_in_port}]
    set buffer [own_cell clock_port_[llength $port_cells] $pins [$block findNet $feed_name] $target]
    lappend port_cells [list $buffer [pin_name [lindex $pins 0]] $target]
}
detailed_placement
estimate_parasitics -placement
set arrivals {}
foreach entry $port_cells {
    lassign $entry buffer probe target
    set arrival [tune_cell $buffer $probe $target]
    # a feed too early for any one cell gets delay cells ahead of the port cell
    set added 0
    while {$target - $arrival > 4 && $added < 2} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$buffer getName]/A] -location [location_of $buffer] \
            -buffer_name clock_port_delay -net_name clock_port_delay
        estimate_parasitics -placement
        set arrival [tune_cell $buffer $probe $target]
        incr added
    }
    lappend arrivals $arrival
}
puts "clock plan: [llength $port_cells] cells for the ck_in port registers,\
    [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps"

# macros with the crossing registers
set arrivals {}
foreach entry $macro_pins {
    lassign $entry first second probe
    set clock [lindex [lmap clock [get_property [get_pins $probe] clocks] { get_name $clock }] 0]
    set target [expr {($clock eq "ck_div2" ? $target_div2 : $target_crossing) + $macro_lead + $macro_bias - $register_bias}]
    set arrival [tune_cell $second $probe $target]
    if {abs($arrival - $target) > 4} { set arrival [tune_cell $first $probe $target] }
    set added 0
    while {$target - $arrival > 6 && $added < 3} {
        set wire [[output_of $first] getNet]
        set extra [insert_buffer -net [get_nets [$wire getName]] -buffer_cell $delay_cell \
            -location [location_of $first] -buffer_name clock_macro_delay -net_name clock_macro_delay]
        estimate_parasitics -placement
        set first [$block findInst [get_full_name $extra]]
        set arrival [tune_cell $first $probe $target]
        incr added
    }
    lappend arrivals $arrival
}
puts "clock plan: macros [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps"

# a later cell changes the load of a leaf that an earlier one hangs on, so every cell off its target is tuned again
detailed_placement
estimate_parasitics -placement
set retuned 0
dict for {name entry} $tuned {
    lassign $entry probe target
    if {abs([clock_arrival $probe] - $target) > 3} {
        tune_cell [$block findInst $name] $probe $target
        incr retuned
    }
}
puts "clock plan: $retuned of [dict size $tuned] cells tuned again"
detailed_placement
estimate_parasitics -placement

# a retuned cell above a leaf that was within a delay cell of its target can leave that leaf short of it, so the group
# cells are placed once more for the registers still on their leaves
group_delays

# enable registers left early
# the datapath of a pattern unit lies behind its data gate, one gate below the ck_in branch of its pair, so the gate
# delays above bring the datapath to its band and leave the enable register, which hangs on the free-running branch
# itself, up to 60 ps ahead of it and of the counter decode; such an enable register gets delay cells ahead of it up
# to its own band, 15 ps after the counter decode and still on the free-running branch
set enable_arrivals {}
foreach inst [$block getInsts] {
    if {![regexp {^(.*)\.div[24]\.enable\$} [plain_name $inst] -> node]} continue
    set probe [pin_name [$inst findITerm CLK]]
    set target [expr {$target_enable + [node_offset $node]}]
    set added 0
    set last ""
    while {$target - [clock_arrival $probe] > 5 && $added < 6} {
        set last [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $probe] -location [location_of $inst] \
            -buffer_name clock_enable_delay -net_name clock_enable_delay]
        estimate_parasitics -placement
        incr added
    }
    if {$last ne ""} {
        lappend enable_arrivals [tune_cell [$block findInst [get_full_name $last]] $probe $target]
    }
}
if {[llength $enable_arrivals]} {
    detailed_placement
    estimate_parasitics -placement
    puts "clock plan: [llength $enable_arrivals] enable registers brought to their band,\
        [format %.1f [tcl::mathfunc::min {*}$enable_arrivals]] to [format %.1f [tcl::mathfunc::max {*}$enable_arrivals]] ps"
}

# divided port registers still short of their window, such as those on a leaf whose delay cell was tuned for other
# sinks, get a cell of their own
set short {}
dict for {name group} $::clock_groups {
    if {$group ni {port_divided port_divided_crossing}} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "clock plan: no register $name" }
    set clock [$inst findITerm CLK]
    set target [expr {$group eq "port_divided" ? $target_divided_port : $target_divided_port_crossing}]
    if {$target - [clock_arrival [pin_name $clock]] > 6} { dict lappend short "[[$clock getNet] getName] $target" $clock }
}
set port_fixes {}
dict for {key pins} $short {
    lassign $key leaf_name target
    set buffer [own_cell clock_port_fix_[llength $port_fixes] $pins [$block findNet $leaf_name] $target]
    lappend port_fixes [list $buffer [pin_name [lindex $pins 0]] $target]
}
# a feed too early for any one cell gets delay cells ahead of the cell, as for the ck_in port registers
if {[llength $port_fixes]} {
    detailed_placement
    estimate_parasitics -placement
    foreach entry $port_fixes {
        lassign $entry buffer probe target
        set arrival [tune_cell $buffer $probe $target]
        set added 0
        while {$target - $arrival > 4 && $added < 3} {
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$buffer getName]/A] -location [location_of $buffer] \
                -buffer_name clock_port_delay -net_name clock_port_delay
            estimate_parasitics -placement
            set arrival [tune_cell $buffer $probe $target]
            incr added
        }
        puts "clock plan: divided port cell [$buffer getName] at [format %.1f $arrival] ps for $target"
    }
}
puts "clock plan: [llength $port_fixes] cells for divided port registers short of their window"

# the tree is held as planned
# timing repair takes out buffers and resizes cells that lie on clock paths too, which would undo the plan, so every
# cell of the tree is held by dont_touch from here on; a clock inverter stops the flow here, since neither the plan
# nor the clock report follows one
proc tree_cells {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match *INV* [[$inst getMaster] getName]]} {
            error "clock plan: inverter [$inst getName] on clock net [$net getName]"
        }
        if {[$iterm isInputSignal] && ([is_tree_buffer $inst] || [is_clock_gate $inst])} {
            lappend found [$inst getName] {*}[tree_cells [[output_of $inst] getNet]]
        }
    }
    return $found
}
set held [tree_cells [$block findNet $root_net]]
set_dont_touch [get_cells $held]
puts "clock plan: [llength $held] cells of the tree held"

# sink groups for the clock reports
# the groups come from the timing graph of the placed design, which the reports on later stages cannot rebuild, so
# they are written beside the clock-tree database
set group_file [open $::env(RESULTS_DIR)/4_cts_clock_groups.tsv w]
dict for {name group} $::clock_groups { puts $group_file "$name\t$group" }
close $group_file
