set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# the net behind buffers and inverters
proc net_source {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return $net }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# the functional clock of a flop, named by the gate or port at the root of its clock net
proc clock_domain {flop} {
    set source [net_source [[$flop findITerm CLK] getNet]]
    while {[catch {$source getInst} gate] == 0} {
        set name [$gate getName]
        if {[string match *u_gate_div2.u_icg $name]} { return ck_div2 }
        if {[string match *u_gate_div4.u_icg $name]} { return ck_div4 }
        set source [net_source [[$gate findITerm CLK] getNet]]
    }
    return [$source getName]
}

# scan flops by domain, each in location order
set domains {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_domain $inst] $inst
    }
}
set total 0
dict for {domain flops} $domains {
    incr total [llength $flops]
    puts "scan domain $domain: [llength $flops] flops"
}

# chains per domain, in proportion to its flops and at least one, so that no chain crosses a domain
set shares {}
set left $chain_count
dict for {domain flops} $domains {
    set share [expr {max(1, int(floor($chain_count * [llength $flops] / double($total))))}]
    dict set shares $domain $share
    incr left -$share
}
while {$left > 0} {
    set best ""
    dict for {domain flops} $domains {
        set per [expr {[llength $flops] / double([dict get $shares $domain])}]
        if {$best eq "" || $per > $best_per} { set best $domain; set best_per $per }
    }
    dict incr shares $best
    incr left -1
}

# order: each domain in vertical stripes of equal count, each stripe up its west half and down its east half, so that
# a chain starts and ends near the scan pins on the south edge
proc sorted_by {flops axis order} {
    set keyed [lmap inst $flops {
        lassign [$inst getLocation] x y
        list [expr {$axis eq "x" ? $x : $y}] $inst
    }]
    lmap pair [lsort -integer -$order -index 0 $keyed] { lindex $pair 1 }
}
set chains {}
dict for {domain flops} $domains {
    set flops [sorted_by $flops x increasing]
    set count [dict get $shares $domain]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set i 0} {$i < $count} {incr i} {
        set stripe [lrange $flops [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set up [sorted_by [lrange $stripe 0 [expr {$half - 1}]] y increasing]
        set down [sorted_by [lrange $stripe $half end] y decreasing]
        lappend chains [concat $up $down]
    }
}

# synchronizers
# A first stage may feed only its second stage, so the chain goes straight from one to the other
set second_of {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || ![string match *u_sync* [$inst getName]]} continue
    set source [net_source [[$inst findITerm D] getNet]]
    if {[catch {$source getInst} first] == 0 && [string match *u_sync* [$first getName]]} {
        dict set second_of $first $inst
    }
}
set chains [lmap chain $chains {
    set seconds [dict values $second_of]
    set ordered {}
    foreach inst $chain {
        if {$inst in $seconds} continue
        lappend ordered $inst
        if {[dict exists $second_of $inst]} { lappend ordered [dict get $second_of $inst] }
    }
    set ordered
}]

# stitch
# scan_in[i] feeds the first SI, each QN the next SI, and the last QN reaches scan_out[i] through an AND with scan_en,
# which replaces the tie cell of the RTL
set scan_enable [$block findNet scan_en]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# the scan inputs are held by case analysis in func mode, so the flow neither buffers them nor repairs their hold in
# shift mode; each gets four buffers at its pin, which cover the 54 ps of hold that the first SI lacks, and repair
# would remove them as idle, so they are kept
proc port_buffers {block master port count} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [$net getITerms]
    lassign [$bterm getFirstPinLocation] x y
    for {set stage 0} {$stage < $count} {incr stage} {
        set name [string map {[ _ ] {}} $port]_buffer$stage
        set buffer [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation $x [expr {$y + 1000}]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        set net $out
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}

set index 0
foreach chain $chains {
    set previous [port_buffers $block $buffer_master "scan_in\[$index\]" 4]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_qn]
            [$inst findITerm QN] connect $previous
        }
    }
    set out [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match TIELO* [[$tie getMaster] getName]] && [[$tie findITerm L] getNet] eq "NULL"} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
    [$gate findITerm A] connect $scan_enable
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $out
    lassign [[lindex $chain end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "scan chain $index: [llength $chain] flops, [clock_domain [lindex $chain 0]]"
    incr index
}
