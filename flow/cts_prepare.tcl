set block [ord::get_db_block]

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

source flow/clock_groups.tcl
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
# the tree builder may build a gate's tree of inverter pairs, which the plan cannot follow, so inverters are barred
# while the gates' trees are built; the trunk is built with the usual cells
set tree_options $::env(CLOCK_TREE_OPTIONS)
set inverters {}
foreach cell [get_lib_cells {*/INVx* */CKINVDC*}] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { set barred 1 }
    }
    if {!$barred} { lappend inverters $cell }
}
set_dont_use $inverters
clock_tree_synthesis -clk_nets [lmap gate $functional_gates { [[$gate findITerm GCLK] getNet] getName }] {*}$tree_options
set node_nets {}
dict for {node gates} $::node_gates {
    foreach gate $gates { lappend node_nets [[[$gate findITerm GCLK] getNet] getName] }
}
clock_tree_synthesis -clk_nets $node_nets {*}$tree_options
unset_dont_use $inverters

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
