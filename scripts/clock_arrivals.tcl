source scripts/layout_queries.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)

set settings [read_settings $::env(FLOW_CONFIG)]

# libraries of the corner, the oldest release of each group as the platform takes it
set tag [dict get {slow SS fast FF} $corner]
foreach vt [dict get $settings ASAP7_USE_VT] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]
        read_liberty [lindex $found 0]
    }
}
foreach macro [dict get $settings MACRO_NAMES] { read_liberty $platform/lib/NLDM/$macro.lib }

read_db $::env(DATABASE)
set block [ord::get_db_block]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $::env(OUTPUT) w]
puts $out "note\t$mode\t$corner\tparasitics $parasitics"
puts $out "note\t$mode\t$corner\tdatabase $::env(DATABASE)"

# clock tree
# a node is the output pin that drives a clock net, or the clock port; each clock net's path runs from the port
proc tree_path {net} {
    if {[dict exists $::paths $net]} { return [dict get $::paths $net] }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
        set path [list [lindex [$net getBTerms] 0]]
    } else {
        set gate [$driver getInst]
        if {[is_repeater $gate]} {
            set path [concat [tree_path [input_net $gate]] [list $driver]]
        } elseif {[$gate findITerm CLK] ne "NULL"} {
            set path [concat [tree_path [[$gate findITerm CLK] getNet]] [list $driver]]
        } else {
            error "clock net [$net getName] is driven by [$gate getName], neither a buffer nor a clock gate"
        }
    }
    dict set ::paths $net $path
    return $path
}
set paths {}

proc sta_pin {object} {
    if {[string match *dbBTerm* $object]} { return [get_ports [$object getName]] }
    sta::db_to_sta_pin $object
}

proc arrival {object edge} {
    set pin [sta_pin $object]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late < -1e9 || $late > 1e9} {
        error "no $edge clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

# pessimism taken back below the common node of two clock paths, for a rising edge at the end of the second
proc common_credit {launch capture} {
    set key "$launch $capture"
    if {[dict exists $::credits $key]} { return [dict get $::credits $key] }
    set common -1
    foreach a $launch b $capture {
        if {$a ne $b} break
        incr common
    }
    set credit 0.0
    if {$common > 0} {
        set inversions 0
        foreach node [lrange $capture $common+1 end] {
            incr inversions [is_inverter [$node getInst]]
        }
        lassign [arrival [lindex $capture $common] [expr {$inversions % 2 ? "fall" : "rise"}]] early late
        set credit [expr {$late - $early}]
    }
    dict set ::credits $key $credit
    return $credit
}
set credits {}

# registers: flip-flops and macros, each with its clock pin, domain, path and arrival
set registers {}
set data_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set clocks {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin in {clk rclk wclk}} { dict set clocks $pin $iterm }
        }
        if {![dict size $clocks]} { error "macro $name has no clock pin" }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin in {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
            set side [expr {[dict exists $clocks wclk] && [string index $pin 0] eq "w" ? "wclk" :
                            [dict exists $clocks rclk] && [string index $pin 0] eq "r" ? "rclk" : "clk"}]
            if {![dict exists $clocks $side]} { error "macro $name: no clock for $pin" }
            lappend data_pins [list $iterm "$name/$side"]
        }
        dict for {pin iterm} $clocks {
            dict set registers "$name/$pin" [dict create inst $inst clock $iterm kind macro]
        }
        set launch [expr {[dict exists $clocks rclk] ? "rclk" : "clk"}]
        dict set launching $name "$name/$launch"
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        dict set registers $name [dict create inst $inst clock [$inst findITerm CLK] kind flop]
        lappend data_pins [list [$inst findITerm D] $name]
        if {$mode eq "shift" && [$inst findITerm SI] ne "NULL"} { lappend data_pins [list [$inst findITerm SI] $name scan] }
        dict set launching $name $name
    }
}

set leaf_domain {}
set leaf_region {}
set leaf_path {}
dict for {key register} $registers {
    set clock [dict get $register clock]
    set path [tree_path [$clock getNet]]
    lassign [arrival $clock rise] early late
    set domain [net_domain [$clock getNet]]
    set region [net_region [$clock getNet]]
    dict set registers $key path $path
    dict set registers $key region $region
    dict set leaf_region [lindex $path end] $region
    dict set registers $key leaf [lindex $path end]
    dict set registers $key early $early
    dict set registers $key late $late
    dict set registers $key domain $domain
    dict set leaf_domain [lindex $path end] $domain
    dict set leaf_path [lindex $path end] $path
}
set domains [lsort -unique [dict values $leaf_domain]]

set capturing {}
foreach entry $data_pins {
    lassign $entry iterm key
    dict set capturing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $key
}

# port registers: the first registers behind each input and the last in front of each output, and the counter
proc forward {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set key "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $::capturing $key]} {
                lappend found [dict get $::capturing $key]
            } elseif {![dict exists $::launching [$inst getName]] && ![$inst isBlock]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    lsort -unique $found
}

proc backward {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $::launching [$inst getName]]} {
            lappend found [dict get $::launching [$inst getName]]
        } elseif {![$inst isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
            }
        }
    }
    lsort -unique $found
}

set port_groups {
    input   {in {rdr0_sample* rdr1_sample* rdr_valid}}
    sync    {in {div_sync}}
    command {in {cmd_in_data* cmd_in_valid cmd_out_ready} out {cmd_in_ready cmd_out_data* cmd_out_valid}}
    output  {out {dec_bits* dec_mark* dec_valid}}
}
set port_of {}
dict for {group sides} $port_groups {
    foreach bterm [$block getBTerms] {
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
        if {![dict exists $sides $direction]} continue
        set match 0
        foreach pattern [dict get $sides $direction] {
            if {[string match $pattern [$bterm getName]]} { set match 1 }
        }
        if {!$match || [$bterm getNet] eq "NULL"} continue
        set found [expr {$direction eq "in" ? [forward [$bterm getNet]] : [backward [$bterm getNet]]}]
        foreach key $found { dict set port_of $key $group }
    }
}
dict for {key register} $registers {
    if {[string match u_clocks.count* $key]} { dict set port_of $key counter }
}

# predicted routed arrivals: the clock plan's bias for each class of register, and for the other registers that of
# their clock node, is taken off the estimate, and at the fast corner it is scaled by the register's own arrival
# against that of the slow session of the same mode
set biases {}
set node_biases {}
if {[info exists ::env(BIAS_FILE)] && $::env(BIAS_FILE) ne ""} {
    set file [open $::env(BIAS_FILE)]
    foreach line [split [read $file] \n] {
        lassign [split $line \t] record class node ps
        if {$record ne "bias"} continue
        if {$node eq "-"} { dict set biases $class $ps } else { dict set node_biases $node $ps }
    }
    close $file
    foreach class {input_port port macro register} {
        if {![dict exists $biases $class]} { error "no $class bias in $::env(BIAS_FILE)" }
    }
}
set reference {}
if {[dict size $biases] && $corner eq "fast"} {
    set file [open $::env(REFERENCE)]
    foreach line [split [read $file] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "register"} continue
        lassign [lrange $fields 3 end] name - - - - early late - applied
        dict set reference $name [expr {($early + $late) / 2.0 + $applied}]
    }
    close $file
    if {![dict size $reference]} { error "no register arrivals in $::env(REFERENCE)" }
}
dict for {key register} $registers {
    set applied 0.0
    if {[dict size $biases]} {
        set group [expr {[dict exists $port_of $key] ? [dict get $port_of $key] : "-"}]
        set class [expr {$group eq "input" ? "input_port" : $group ne "-" ? "port" :
                         [dict get $register kind] eq "macro" ? "macro" : "register"}]
        set applied [dict get $biases $class]
        set region [string map {\\ ""} [dict get $register region]]
        if {$class eq "register" && [dict exists $node_biases $region]} { set applied [dict get $node_biases $region] }
        if {$corner eq "fast"} {
            set name [string map {\\ ""} $key]
            if {![dict exists $reference $name]} { error "$name has no arrival in $::env(REFERENCE)" }
            set middle [expr {([dict get $register early] + [dict get $register late]) / 2.0}]
            set applied [expr {$applied * $middle / [dict get $reference $name]}]
        }
    }
    dict set registers $key applied $applied
    dict set registers $key early [expr {[dict get $register early] - $applied}]
    dict set registers $key late [expr {[dict get $register late] - $applied}]
}
if {[dict size $biases]} {
    puts $out "note\t$mode\t$corner\tarrivals less the clock plan's biases from $::env(BIAS_FILE): $biases, by node $node_biases"
}

puts "[dict size $registers] register clock pins on [dict size $leaf_domain] leaf nets, domains $domains"

# launch cones
# for each net, the launching registers behind it through logic, kept per leaf of the tree with the earliest and
# latest arrival among them, which is all that the skew to any capture register needs
proc cone {net} {
    if {[dict exists $::cones $net]} { return [dict get $::cones $net] }
    set found {}
    set driver [driver_iterm $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set name [$inst getName]
        if {[dict exists $::launching $name]} {
            set register [dict get $::registers [dict get $::launching $name]]
            dict set found [dict get $register leaf] \
                [list [dict get $register early] $name [dict get $register late] $name]
        } elseif {![$inst isBlock] && [[$inst getMaster] getName] ni $::clock_cells} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                dict for {leaf entry} [cone [$iterm getNet]] {
                    if {![dict exists $found $leaf]} {
                        dict set found $leaf $entry
                        continue
                    }
                    lassign [dict get $found $leaf] early early_name late late_name
                    lassign $entry other_early other_early_name other_late other_late_name
                    if {$other_early < $early} { lassign [list $other_early $other_early_name] early early_name }
                    if {$other_late > $late} { lassign [list $other_late $other_late_name] late late_name }
                    dict set found $leaf [list $early $early_name $late $late_name]
                }
            }
        }
    }
    dict set ::cones $net $found
    return $found
}
set cones {}
set clock_cells {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_cells [[$inst getMaster] getName] }
}
set clock_cells [lsort -unique $clock_cells]
interp recursionlimit {} 100000

# skew by ordered domain pair over every launch and capture register joined through logic
# the setup side takes the late launch against the early capture and the hold side the reverse, each with the
# credit of the common path
set skews {}
set region_skews {}
set hops [dict create links 0 setup 1e9 setup_from - setup_to - hold -1e9 hold_from - hold_to -]
proc worst_of {figures setup hold from_setup from_hold to} {
    dict incr figures links
    if {$setup < [dict get $figures setup]} {
        dict set figures setup $setup
        dict set figures setup_from $from_setup
        dict set figures setup_to $to
    }
    if {$hold > [dict get $figures hold]} {
        dict set figures hold $hold
        dict set figures hold_from $from_hold
        dict set figures hold_to $to
    }
    return $figures
}
set empty [dict create links 0 setup 1e9 setup_from - setup_to - hold -1e9 hold_from - hold_to -]

# pairs beyond the watch line, by launch and capture register, so that the report can name every pair past the
# limit (at each capture pin a leaf net gives only its latest and earliest launch register)
# the fast corner's arrivals, and with them its skews, are about three fifths of the slow corner's, so its line is
# set lower to keep pairs of every kind in view
set watch [dict get {slow 45.0 fast 30.0} $corner]
set watched {}
set watched_links {}
foreach entry $data_pins {
    lassign $entry iterm key scan
    set capture [dict get $registers $key]
    set to [dict get $capture domain]
    set to_region [dict get $capture region]
    set capture_path [dict get $capture path]
    dict for {leaf launch} [cone [$iterm getNet]] {
        lassign $launch early early_name late late_name
        set pair "[dict get $leaf_domain $leaf] $to"
        set region_pair "[dict get $leaf_region $leaf] $to_region"
        set credit [common_credit [dict get $leaf_path $leaf] $capture_path]
        set setup [expr {[dict get $capture early] + $credit - $late}]
        set hold [expr {[dict get $capture late] - $credit - $early}]
        if {![dict exists $skews $pair]} { dict set skews $pair $empty }
        dict set skews $pair [worst_of [dict get $skews $pair] $setup $hold $late_name $early_name $key]
        if {![dict exists $region_skews $region_pair]} { dict set region_skews $region_pair $empty }
        dict set region_skews $region_pair [worst_of [dict get $region_skews $region_pair] $setup $hold $late_name $early_name $key]
        if {$scan eq "scan"} { set hops [worst_of $hops $setup $hold $late_name $early_name $key] }

        if {abs($setup) <= $watch && abs($hold) <= $watch} continue
        foreach name [lsort -unique [list $late_name $early_name]] {
            set launch_register [dict get $registers [dict get $launching $name]]
            set pair_setup [expr {[dict get $capture early] + $credit - [dict get $launch_register late]}]
            set pair_hold [expr {[dict get $capture late] - $credit - [dict get $launch_register early]}]
            if {abs($pair_setup) <= $watch && abs($pair_hold) <= $watch} continue
            set pair_key [list $name $key]
            dict set watched $pair_key [list $pair_setup $pair_hold [dict get $launch_register domain] \
                [dict get $launch_register region]]
            dict set watched_links $pair_key [expr {$scan eq "scan" ? "scan" : "func"}] 1
        }
    }
}
proc skew_line {kind pair figures} {
    dict with figures {
        set names [lmap name [list $setup_from $setup_to $hold_from $hold_to] { string map {\\ ""} $name }]
        return [join [list $kind $::mode $::corner {*}$pair $links [format %.2f $setup] {*}[lrange $names 0 1] \
            [format %.2f $hold] {*}[lrange $names 2 3]] \t]
    }
}
dict for {pair figures} $region_skews {
    puts $out [skew_line region_skew $pair $figures]
}
if {$mode eq "shift"} {
    if {![dict get $hops links]} { error "shift mode: no scan hop found" }
    puts $out [skew_line scan_skew {scan scan} $hops]
}
foreach from $domains {
    foreach to $domains {
        if {![dict exists $skews "$from $to"]} continue
        dict with skews "$from $to" {
            set names [lmap name [list $setup_from $setup_to $hold_from $hold_to] { string map {\\ ""} $name }]
            puts $out [join [list skew $mode $corner $from $to $links [format %.2f $setup] {*}[lrange $names 0 1] \
                [format %.2f $hold] {*}[lrange $names 2 3]] \t]
        }
    }
}

puts $out [join [list watch $mode $corner [format %.2f $watch] [dict size $watched]] \t]
dict for {pair_key figures} $watched {
    lassign $figures pair_setup pair_hold launch_domain launch_region
    lassign [lmap name $pair_key { string map {\\ ""} $name }] launch capture
    set capture_register [dict get $registers [lindex $pair_key 1]]
    puts $out [join [list pair $mode $corner $launch $capture $launch_domain [dict get $capture_register domain] \
        [string map {\\ ""} $launch_region] [string map {\\ ""} [dict get $capture_register region]] \
        [format %.2f $pair_setup] [format %.2f $pair_hold] [join [lsort [dict keys [dict get $watched_links $pair_key]]] ,]] \t]
}

# registers on a path between domains, from the domains that each net reaches or is reached from
proc reach {net} {
    if {[dict exists $::reaches $net]} { return [dict get $::reaches $net] }
    dict set ::reaches $net {}
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $::capturing "$name/$pin"]} {
            lappend found [dict get $::registers [dict get $::capturing "$name/$pin"] domain]
        } elseif {![dict exists $::launching $name] && [[$inst getMaster] getName] ni $::clock_cells} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[reach [$out getNet]] }
            }
        }
    }
    set found [lsort -unique $found]
    dict set ::reaches $net $found
    return $found
}
set reaches {}
set crossing {}
foreach entry $data_pins {
    lassign $entry iterm key
    set to [dict get $registers $key domain]
    foreach leaf [dict keys [cone [$iterm getNet]]] {
        if {[dict get $leaf_domain $leaf] ne $to} { dict set crossing $key 1 }
    }
}
dict for {name key} $launching {
    set inst [dict get $registers $key inst]
    set from [dict get $registers $key domain]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach to [reach [$iterm getNet]] {
            if {$to ne $from} { dict set crossing $key 1 }
        }
    }
}

dict for {key register} $registers {
    dict with register {
        set group [expr {[dict exists $port_of $key] ? [dict get $port_of $key] : "-"}]
        puts $out [join [list register $mode $corner [string map {\\ ""} $key] $domain $kind $group [dict exists $crossing $key] \
            [format %.2f $early] [format %.2f $late] [string map {\\ ""} $region] [format %.2f $applied]] \t]
    }
}

# register-to-register slack by ordered pair of clocks; paths from and to ports are passed over
proc register_slack {from to side} {
    # in shift mode every register runs on the one clock, and the ports' paths would fill the list, so the search
    # starts and ends at registers there
    if {$from eq $to && $from eq "ck_shift"} {
        set ends [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay $side \
            -group_path_count 2000 -endpoint_path_count 4 -sort_by_slack]
    } else {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
            -group_path_count 2000 -endpoint_path_count 4 -sort_by_slack]
    }
    foreach end $ends {
        if {[get_property [get_property $end startpoint] is_port] || [get_property [get_property $end endpoint] is_port]} continue
        return [format %.2f [get_property $end slack]]
    }
    return -
}
if {$mode eq "shift"} {
    puts $out [join [list slack $mode $corner ck_shift ck_shift [register_slack ck_shift ck_shift max] \
        [register_slack ck_shift ck_shift min]] \t]
}
if {$mode eq "func"} {
    foreach from {ck_in ck_div2 ck_div4} {
        foreach to {ck_in ck_div2 ck_div4} {
            puts $out [join [list slack $mode $corner $from $to [register_slack $from $to max] [register_slack $from $to min]] \t]
        }
    }
}
close $out
