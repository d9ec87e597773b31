source scripts/layout_queries.tcl

set failures 0
proc judge {pass name figure} {
    set name [string map {\\ ""} $name]
    set figure [string map {\\ ""} $figure]
    if {$pass} {
        puts [format "ok    %-28s %s" $name $figure]
    } else {
        puts [format "FAIL  %-28s %s" $name $figure]
        incr ::failures
    }
}

proc microns {value} { expr {$value / double($::dbu)} }

set settings [read_settings $::env(FLOW_CONFIG)]
proc setting {name} {
    if {[dict exists $::settings $name]} { return [dict get $::settings $name] }
    return ""
}

# design
set design $::env(DESIGN_FILE)
if {[string match *.def $design]} {
    set lef_dir $::env(PLATFORM_DIR)/lef
    read_lef [lindex [glob $lef_dir/asap7_tech_*.lef] 0]
    foreach vt [setting ASAP7_USE_VT] {
        read_lef [lindex [glob $lef_dir/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_*.lef] 0]
    }
    foreach macro [setting MACRO_NAMES] { read_lef $lef_dir/$macro.lef }
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
puts "design $design"
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height [microns [$die dx]] [microns [$die dy]]]

# outline
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$die_width / $die_height}]
judge [expr {$ratio >= 1.595 && $ratio <= 1.605}] "die aspect ratio" [format "%.4f : 1 (1.595 to 1.605)" $ratio]
set die_area [expr {$die_width * $die_height}]
judge [expr {$die_area <= 32730}] "die area" [format "%.1f um2 (at most 32730)" $die_area]
foreach name {DIE_AREA CORE_AREA} {
    set asked [setting $name]
    judge [expr {[llength $asked] == 4}] "$name setting" "$asked (fixed at freeze)"
}

set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set figure [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area \
    [expr {$core_width * $core_height}]]
if {$::env(STAGE) eq "floorplan"} {
    judge [expr {abs($utilization - 66) <= 1}] "utilization at floorplan" "$figure, 66% within 1 point"
    puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures misses in the outline"
    exit [expr {$failures > 0}]
}
puts "utilization of the $::env(STAGE) design $figure"

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
judge [expr {[llength $macros] == 22}] "macro count" "[llength $macros] (22)"

# the side that a macro's signal pins face, from the mean of their centres
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {!$count} { return none }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set gaps [list [list west [expr {$x - [$box xMin]}]] [list east [expr {[$box xMax] - $x}]] \
        [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]]]
    lindex [lsort -real -index 1 $gaps] 0 0
}

proc place_of {inst} {
    set box [$inst getBBox]
    format "(%.2f %.2f) to (%.2f %.2f) %s, pins %s" [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient] [pin_side $inst]
}

# distances in microns from a macro's edges to the core's edges
proc edge_gaps {inst} {
    set box [$inst getBBox]
    set core $::core
    list [microns [expr {[$box xMin] - [$core xMin]}]] [microns [expr {[$core xMax] - [$box xMax]}]] \
        [microns [expr {[$box yMin] - [$core yMin]}]] [microns [expr {[$core yMax] - [$box yMax]}]]
}

proc macros_named {pattern} {
    set found {}
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

set edge 1.0
foreach inst $macros {
    set status [$inst getPlacementStatus]
    set beyond [expr {max(0, -[tcl::mathfunc::min {*}[edge_gaps $inst]])}]
    set where [expr {$beyond > 0 ? [format ", %.3f um outside the core" $beyond] : ", inside the core"}]
    judge [expr {$status in {FIRM LOCKED FIXED COVER} && $beyond == 0}] "macro [$inst getName]" "[place_of $inst], $status$where"
}

# delay line in the west corners, pins east
set delay [macros_named u_delay.*]
set corners {}
foreach inst $delay {
    lassign [edge_gaps $inst] west east south north
    if {$west <= $edge && $south <= $edge} { lappend corners south-west }
    if {$west <= $edge && $north <= $edge} { lappend corners north-west }
    judge [expr {[pin_side $inst] eq "east"}] "delay-line pins" "[$inst getName] faces [pin_side $inst] (east)"
}
judge [expr {[llength $delay] == 2 && [lsort $corners] eq {north-west south-west}}] "delay-line corners" \
    "[llength $delay] macros in [join [lsort $corners] { and }] (both west corners)"

# decision-wait macros, west-center, pins east
foreach inst [macros_named u_hold.*] {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}]
    set share [expr {$centre / [$core dx]}]
    judge [expr {[pin_side $inst] eq "east" && $share > 0.1 && $share < 0.5}] "decision-wait macro" \
        [format "%s at %.0f%% of the width, pins %s (west-center, east)" [$inst getName] [expr {100 * $share}] [pin_side $inst]]
}

# parameters as a pair at the middle of the north edge, pins facing each other
set params [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [macros_named u_params.*]]
set pair_centre [expr {([[[lindex $params 0] getBBox] xMin] + [[[lindex $params end] getBBox] xMax]) / 2.0}]
set share [expr {($pair_centre - [$core xMin]) / [$core dx]}]
foreach inst $params facing {east west} {
    lassign [edge_gaps $inst] west east south north
    judge [expr {$north <= $edge && [pin_side $inst] eq $facing && $share > 1 / 3.0 && $share < 2 / 3.0}] "parameter macro" \
        [format "%s %.2f um from the north edge, pair centre at %.0f%% of the width, pins %s (north edge, middle third, %s)" \
            [$inst getName] $north [expr {100 * $share}] [pin_side $inst] $facing]
}

# statistics rows in the east part, pairs back to back
foreach bank {even odd} row {north south} {
    set members [macros_named u_stats.u_${bank}*]
    set misplaced {}
    set by_index {}
    foreach inst $members {
        lassign [edge_gaps $inst] west east south north
        set gap [expr {$row eq "north" ? $north : $south}]
        set box [$inst getBBox]
        if {$gap > $edge || [$box xMin] < [$core xMin] + [$core dx] / 2} { lappend misplaced [$inst getName] }
        regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
        dict set by_index $index $inst
    }
    judge [expr {[llength $members] == 8 && ![llength $misplaced]}] "statistics $bank row" \
        "[llength $members] macros, [llength $misplaced] off the $row edge or west of the middle [join $misplaced]"
    set pairs {}
    for {set pair 0} {$pair < 4} {incr pair} {
        if {![dict exists $by_index [expr {2 * $pair}]] || ![dict exists $by_index [expr {2 * $pair + 1}]]} continue
        set first [dict get $by_index [expr {2 * $pair}]]
        set second [dict get $by_index [expr {2 * $pair + 1}]]
        set left_box [$first getBBox]
        set right_box [$second getBBox]
        if {[$left_box xMin] > [$right_box xMin]} {
            lassign [list $second $first] first second
            lassign [list [$first getBBox] [$second getBBox]] left_box right_box
        }
        set gap [microns [expr {[$right_box xMin] - [$left_box xMax]}]]
        set sides "[pin_side $first] [pin_side $second]"
        judge [expr {abs($gap) < 0.1 && $sides eq "west east"}] "statistics $bank pair $pair" \
            [format "backs %.2f um apart, pins %s (abutting, west east)" $gap $sides]
        lappend pairs [list [$left_box xMin] [$right_box xMax]]
    }
    set pairs [lsort -integer -index 0 $pairs]
    set channels [lmap a [lrange $pairs 0 end-1] b [lrange $pairs 1 end] { microns [expr {[lindex $b 0] - [lindex $a 1]}] }]
    set narrowest [expr {[llength $channels] ? [tcl::mathfunc::min {*}$channels] : 0}]
    judge [expr {[llength $channels] == 3 && $narrowest > 0}] "statistics $bank channels" \
        "[lmap width $channels { format %.2f $width }] um between pairs"
}

# keep-outs
# a halo is the clearance from the macro to the nearest row on each side that faces rows, and a blockage must cover
# the full length of the pin edge
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
judge [expr {$halo_x ne "" && $halo_y ne "" && $halo_x > 0 && $halo_y > 0}] "macro halo settings" \
    "MACRO_ROWS_HALO_X $halo_x, MACRO_ROWS_HALO_Y $halo_y um (above 0)"
set rows [lmap row [$block getRows] { $row getBBox }]
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach inst $macros {
    set box [$inst getBBox]
    set clearance {}
    set overlap 0
    foreach row $rows {
        set across_x [expr {[$row yMin] < [$box yMax] && [$row yMax] > [$box yMin]}]
        set across_y [expr {[$row xMin] < [$box xMax] && [$row xMax] > [$box xMin]}]
        if {$across_x && $across_y} { set overlap 1 }
        if {$across_x && [$row xMax] <= [$box xMin]} { dict lappend clearance west [microns [expr {[$box xMin] - [$row xMax]}]] }
        if {$across_x && [$row xMin] >= [$box xMax]} { dict lappend clearance east [microns [expr {[$row xMin] - [$box xMax]}]] }
        if {$across_y && [$row yMax] <= [$box yMin]} { dict lappend clearance south [microns [expr {[$box yMin] - [$row yMax]}]] }
        if {$across_y && [$row yMin] >= [$box yMax]} { dict lappend clearance north [microns [expr {[$row yMin] - [$box yMax]}]] }
    }
    set halo_ok [expr {!$overlap && [dict size $clearance] > 0}]
    set halo_text {}
    foreach side {west east south north} {
        if {![dict exists $clearance $side]} continue
        set nearest [tcl::mathfunc::min {*}[dict get $clearance $side]]
        set wanted [expr {$side in {west east} ? $halo_x : $halo_y}]
        if {$nearest < $wanted - 0.001} { set halo_ok 0 }
        lappend halo_text [format "%s %.2f" $side $nearest]
    }
    set side [pin_side $inst]
    set covered 0
    set depth 0
    foreach blockage $blockages {
        switch $side {
            west  { set touch [expr {abs([$blockage xMax] - [$box xMin]) <= 10}] }
            east  { set touch [expr {abs([$blockage xMin] - [$box xMax]) <= 10}] }
            south { set touch [expr {abs([$blockage yMax] - [$box yMin]) <= 10}] }
            north { set touch [expr {abs([$blockage yMin] - [$box yMax]) <= 10}] }
        }
        if {!$touch} continue
        if {$side in {west east}} {
            set length [expr {min([$blockage yMax], [$box yMax]) - max([$blockage yMin], [$box yMin])}]
            set span [$box dy]
            set reach [$blockage dx]
        } else {
            set length [expr {min([$blockage xMax], [$box xMax]) - max([$blockage xMin], [$box xMin])}]
            set span [$box dx]
            set reach [$blockage dy]
        }
        if {$length >= $span - 10} {
            set covered 1
            set depth [expr {max($depth, [microns $reach])}]
        }
    }
    judge [expr {$halo_ok && $covered}] "keep-out [$inst getName]" \
        [format "row clearance %s um%s, blockage on the %s pin edge %s" [join $halo_text ", "] \
            [expr {$overlap ? ", rows under the macro" : ""}] $side [expr {$covered ? [format "%.2f um deep" $depth] : "missing"}]]
}

# pin sides
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set wanted_sides {
    ck_in west rdr* west
    cmd* east dec* east div_sync east rst* east
    scan* south test_mode south
}
set wrong {}
set counts {}
set signal_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $wanted_sides {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    set box [$bterm getBBox]
    set side unplaced
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    if {[$box yMin] <= [$die yMin]} { set side south }
    if {[$box yMax] >= [$die yMax]} { set side north }
    dict incr counts $side
    if {$side ne $wanted} { lappend wrong "$name $side ([expr {$wanted eq "" ? "no side given" : $wanted}])" }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] { dict set signal_layers [[$shape getTechLayer] getName] 1 }
    }
}
judge [expr {![llength $wrong]}] "pin sides" "[dict get $counts] [join $wrong {, }]"
set ck_in [$block findBTerm ck_in]
set offset [microns [expr {([[$ck_in getBBox] yMin] + [[$ck_in getBBox] yMax]) / 2.0 - $die_middle}]]
judge [expr {abs($offset) <= 1.0}] "ck_in at mid-height" [format "%.3f um from the middle (within 1)" $offset]
set free_bottom [tcl::mathfunc::min {*}[lmap inst $delay { [$inst getBBox] yMax }]]
set free_top [tcl::mathfunc::max {*}[lmap inst $delay { [$inst getBBox] yMin }]]
set outside {}
foreach bterm [$block getBTerms] {
    if {![string match rdr* [$bterm getName]]} continue
    set box [$bterm getBBox]
    if {[$box yMin] < $free_bottom || [$box yMax] > $free_top} { lappend outside [$bterm getName] }
}
judge [expr {![llength $outside]}] "reader pins between corners" \
    [format "%d outside %.2f to %.2f um %s" [llength $outside] [microns $free_bottom] [microns $free_top] [join $outside]]

# routing layers
set tech [ord::get_db_tech]
proc routing_level {name} {
    set layer [$::tech findLayer $name]
    expr {$layer eq "NULL" ? -1 : [$layer getRoutingLevel]}
}
set top_level [routing_level M7]
set bottom_level [routing_level M1]
set layer_settings {}
set layer_ok 1
dict for {name value} $settings {
    if {![string match *ROUTING_LAYER* $name]} continue
    set level [routing_level $value]
    lappend layer_settings "$name $value"
    if {$level < $bottom_level || $level > $top_level} { set layer_ok 0 }
}
judge [expr {$layer_ok && [setting MAX_ROUTING_LAYER] ne ""}] "routing layer settings" "[join $layer_settings {, }] (M1 to M7)"
set high_pins {}
foreach layer [dict keys $signal_layers] {
    if {[routing_level $layer] > $top_level} { lappend high_pins $layer }
}
judge [expr {![llength $high_pins]}] "signal pin layers" "[lsort [dict keys $signal_layers]] (M7 at most)"

# scan flops
set scan_flops {}
set plain_flops {}
set latches 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
        lappend plain_flops [$inst getName]
    } elseif {[regexp {^D[HL]L} $master]} {
        incr latches
    }
}
judge [expr {![llength $plain_flops] && [llength $scan_flops]}] "every flop a scan flop" \
    "[llength $scan_flops] scan flops, [llength $plain_flops] plain [lrange $plain_flops 0 9], $latches latches"

# scan enable, through its buffer tree
proc from_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return "" }
        set net [input_net [$driver getInst]]
    }
    return ""
}
set enable_roots {}
set loose_enable {}
foreach inst $scan_flops {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} { lappend loose_enable [$inst getName]; continue }
    set name [$net getName]
    if {![dict exists $enable_roots $name]} { dict set enable_roots $name [from_port $net] }
    if {[dict get $enable_roots $name] ne "scan_en"} { lappend loose_enable [$inst getName] }
}
judge [expr {![llength $loose_enable]}] "scan enable" \
    "[llength $loose_enable] scan flops with SE not on scan_en [lrange $loose_enable 0 4]"

# a register behind a functional clock gate, below its node's gates
proc behind_functional_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} { return 0 }
        set gate [$driver getInst]
        set name [string map {\\ {}} [$gate getName]]
        if {[regexp {\.u_gate_(in|div2|div4)\.u_icg$} $name]} { return 0 }
        if {[string match ICG* [[$gate getMaster] getName]]} { return 1 }
        if {![is_repeater $gate]} { return 0 }
        set net [input_net $gate]
    }
    return 0
}
proc plain {inst} { string map {\\ {}} [$inst getName] }

# chains
set chain_count 16
set ports 0
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} { incr ports }
}
judge [expr {$ports == $chain_count}] "scan_in ports" "$ports ($chain_count)"
set chains [trace_chains $block $chain_count]
set chained {}
set lengths {}
dict for {index chain} $chains {
    set faults [dict get $chain faults]
    set flops [dict get $chain flops]
    foreach inst $flops {
        if {[dict exists $chained [$inst getName]]} {
            lappend faults "[$inst getName] also in chain [dict get $chained [$inst getName]]"
        }
        dict set chained [$inst getName] $index
    }
    if {[dict get $chain end] ne "scan_out\[$index\]"} { lappend faults "ends at '[dict get $chain end]'" }

    # domain changes along the chain, each to be bridged by a lockup latch of the launching domain
    set domains {}
    set previous ""
    set previous_domain ""
    set pending_latch ""
    foreach stage [dict get $chain stages] {
        set domain [clock_domain $stage]
        if {[string match SDF* [[$stage getMaster] getName]]} {
            if {$previous_domain ne "" && $domain ne $previous_domain} {
                if {$pending_latch eq "" || [clock_domain $pending_latch] ne $previous_domain \
                        || ![string match DLL* [[$pending_latch getMaster] getName]]} {
                    lappend faults "[$previous getName] ($previous_domain) to [$stage getName] ($domain) without a lockup latch"
                }
            }
            if {$domain ni $domains} { lappend domains $domain }
            set previous $stage
            set previous_domain $domain
            set pending_latch ""
        } else {
            set pending_latch $stage
        }
    }
    # a synchronizer's first stage goes straight to its second, and a node's enable register, on the free-running
    # branch of its node, never hops to or from a register behind a functional clock gate
    for {set position 0} {$position < [llength $flops]} {incr position} {
        set inst [lindex $flops $position]
        set next [lindex $flops $position+1]
        if {[regexp {^(.*\.u_sync[^.]*)\.stage} [plain $inst] -> prefix]} {
            if {$next eq "" || ![string match $prefix.data_out* [plain $next]]} {
                lappend faults "synchronizer stage [plain $inst] not followed by its second stage"
            }
        }
        if {$next eq ""} continue
        foreach {enable other} [list $inst $next $next $inst] {
            if {[regexp {\.div[24]\.enable\$} [plain $enable]] && [behind_functional_gate $other]} {
                lappend faults "enable register [plain $enable] next to gated register [plain $other]"
            }
        }
    }

    lappend lengths [llength $flops]
    judge [expr {![llength $faults] && [llength $flops]}] "scan chain $index" \
        [format "%d flops, %d lockup latches, %d inversions, %s %s" [llength $flops] [llength [dict get $chain latches]] \
            [dict get $chain inversions] [join $domains {, }] [join [lrange $faults 0 3] {; }]]
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
judge [expr {$unchained == 0}] "scan flops on a chain" "[dict size $chained] of [llength $scan_flops], $unchained left out"
puts "chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures misses"
exit [expr {$failures > 0}]
