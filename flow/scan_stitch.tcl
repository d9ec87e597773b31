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

# region of a flop: the clock node above it
proc clock_region {flop} {
    set source [net_source [[$flop findITerm CLK] getNet]]
    while {[catch {$source getInst} gate] == 0} {
        set name [string map {\\ {}} [$gate getName]]
        if {[regexp {^(.*?)\.(?:div2\.|div4\.)?u_gate_(?:in|div2|div4)\.u_icg$} $name -> node]} { return $node }
        set source [net_source [[$gate findITerm CLK] getNet]]
    }
    return none
}

# port registers, which sit at the ends of the clock bands
set port_flops {}
set data_ports [get_ports {rdr0_sample[*] rdr1_sample[*] rdr_valid div_sync cmd_in_data[*] cmd_in_valid cmd_out_ready}]
foreach pin [concat [get_fanout -from $data_ports -endpoints_only -flat] \
        [get_fanin -to [get_ports {cmd_in_ready cmd_out_data[*] cmd_out_valid dec_bits[*] dec_mark[*] dec_valid}] \
        -startpoints_only -flat]] {
    set inst [get_property $pin instance]
    if {$inst ne ""} { dict set port_flops [get_full_name $inst] 1 }
}
foreach inst [$block getInsts] {
    if {[string match {u_clocks.count*} [$inst getName]]} { dict set port_flops [$inst getName] 1 }
}

# order: each domain region by region along the data flow, so that a hop changes region only once between two
# regions; the ck_in port registers lead the first region and the divided ones close the last, since those bands lie
# furthest from the rest; inside a region the flops run in columns 10 um wide, up one and down the next
set data_flow {u_node_front u_node_hold}
for {set q 0} {$q < 8} {incr q} { lappend data_flow "u_bank.u_pair\[$q\].u_node" }
lappend data_flow u_node_trellis u_node_stats u_node_params
proc region_rank {region} {
    set rank [lsearch -exact $::region_order $region]
    expr {$rank < 0 ? [llength $::region_order] : $rank}
}
# the enable registers of the nodes hang on the free-running ck_in branch of their node, beside its gates and ahead
# of the datapath behind its data gates, so they form one segment of their own between u_node_control and u_clocks,
# whose counter decode they take; no hop then joins an enable register to a gated datapath register
# the sink groups of the clock plan order each region's stretch by band: band B, then the crossing registers of band
# C, then the registers beside the divided port registers in band E, and the reverse in every other region along the
# data flow, so that a hop between two regions joins registers of one band
source flow/clock_groups.tcl
proc band_rank {inst} {
    set name [string map {\\ {}} [$inst getName]]
    set group [expr {[dict exists $::clock_groups $name] ? [dict get $::clock_groups $name] : "other"}]
    expr {$group eq "crossing" ? 1 : $group eq "port_near" ? 2 : 0}
}

set chains {}
dict for {domain flops} $domains {
    # the region that holds a domain's port registers comes last: u_clocks for ck_in, u_node_control for the others
    set ::region_order [concat $data_flow [expr {$domain eq "ck_in" ? {u_node_control enables u_clocks.u_node} : {u_clocks.u_node u_node_control}}]]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {$x / 10000}]
        set port [dict exists $port_flops [string map {\\ {}} [$inst getName]]]
        # ports first in the front region, last everywhere else
        set region [clock_region $inst]
        set edge [expr {$region eq "u_node_front" ? !$port : $port}]
        # the segment starts with the enable registers of u_node_control and ends with those of u_clocks, so that each
        # end hops within one region
        if {[regexp {\.div[24]\.enable\$} [string map {\\ {}} [$inst getName]]]} {
            set edge [expr {$region eq "u_node_control" ? 0 : $region eq "u_clocks.u_node" ? 2 : 1}]
            set region enables
        }
        set rank [region_rank $region]
        set band [band_rank $inst]
        if {$rank % 2} { set band [expr {2 - $band}] }
        lappend keyed [list $rank $edge $band $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set keyed [lsort -integer -index 4 $keyed]
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set flops [lmap entry $keyed { lindex $entry 5 }]
    set count [dict get $shares $domain]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set i 0} {$i < $count} {incr i} {
        lappend chains [lrange $flops [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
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
