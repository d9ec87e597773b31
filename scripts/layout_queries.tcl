# flow settings as written in a make fragment
proc read_settings {path} {
    set settings {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file
    return $settings
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    string match INV* [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# the functional clock of a register: the divided-clock gate or the port at the root of its clock
proc clock_domain {inst} {
    net_domain [[$inst findITerm CLK] getNet]
}

proc net_domain {net} {
    while {$net ne "NULL"} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] { return [$bterm getName] }
            return none
        }
        set gate [$driver getInst]
        switch -glob -- [$gate getName] {
            *u_gate_div2.u_icg { return ck_div2 }
            *u_gate_div4.u_icg { return ck_div4 }
        }
        if {[is_repeater $gate]} {
            set net [input_net $gate]
        } elseif {[$gate findITerm CLK] ne "NULL"} {
            set net [[$gate findITerm CLK] getNet]
        } else {
            return "logic [$gate getName]"
        }
    }
    return none
}

# the clock node of a register's region: the node of the first gate of a node on its clock path
proc net_region {net} {
    while {$net ne "NULL"} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} { return none }
        set gate [$driver getInst]
        set name [string map {\\ {}} [$gate getName]]
        if {[regexp {^(.*?)\.(?:div2\.|div4\.)?u_gate_(?:in|div2|div4)\.u_icg$} $name -> node]} { return $node }
        if {[is_repeater $gate]} {
            set net [input_net $gate]
        } elseif {[$gate findITerm CLK] ne "NULL"} {
            set net [[$gate findITerm CLK] getNet]
        } else {
            return none
        }
    }
    return none
}

# every scan input, latch input or port that a net reaches through buffers and inverters, with the inversions
# on the way; functional loads are passed over
proc scan_sinks {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_repeater $inst]} {
                set out [output_net $inst]
                if {$out ne "NULL"} { lappend queue [list $out [expr {$inversions + [is_inverter $inst]}]] }
            } elseif {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^D[HL]L} $master] && $pin eq "D"} {
                lappend found [list latch $inst $inversions]
            } elseif {[dict exists $::scan_out_gates [$inst getName]]} {
                lappend found [list gate $inst $inversions]
            }
        }
    }
    return $found
}

# the gate in front of each scan output, behind buffers
proc find_scan_out_gates {block} {
    set ::scan_out_gates {}
    foreach bterm [$block getBTerms] {
        if {![string match scan_out* [$bterm getName]]} continue
        set net [$bterm getNet]
        set inversions 0
        while {$net ne "NULL"} {
            set driver [driver_iterm $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![is_repeater $inst]} {
                dict set ::scan_out_gates [$inst getName] [list [$bterm getName] $inversions]
                break
            }
            incr inversions [is_inverter $inst]
            set net [input_net $inst]
        }
    }
}

# follows each chain from scan_in[i]; returns a dict by index with flops, latches, inversions, end port and faults
proc trace_chains {block count} {
    find_scan_out_gates $block
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        set chain [dict create flops {} latches {} inversions 0 end "" faults {}]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            dict lappend chain faults "no scan_in\[$index\] net"
            dict set chains $index $chain
            continue
        }
        set net [$bterm getNet]
        set visited {}
        while {1} {
            set sinks [scan_sinks $net]
            if {[llength $sinks] != 1} {
                set names [lmap sink $sinks {
                    lassign $sink kind object
                    expr {$kind eq "port" ? $object : [$object getName]}
                }]
                set last "scan_in\[$index\]"
                if {[llength [dict get $chain flops]]} { set last [[lindex [dict get $chain flops] end] getName] }
                dict lappend chain faults "after $last: [llength $sinks] scan loads ($names)"
                break
            }
            lassign [lindex $sinks 0] kind object inversions
            dict incr chain inversions $inversions
            if {$kind eq "port"} {
                dict set chain end $object
                break
            }
            if {$kind eq "gate"} {
                lassign [dict get $::scan_out_gates [$object getName]] port beyond
                dict set chain end $port
                dict incr chain inversions $beyond
                break
            }
            if {[dict exists $visited [$object getName]]} {
                dict lappend chain faults "loop at [$object getName]"
                break
            }
            dict set visited [$object getName] 1
            if {$kind eq "flop"} {
                dict lappend chain flops $object
                dict lappend chain stages $object
                # SDFH and SDFL have QN alone, so each stage inverts
                dict incr chain inversions 1
                set net [[$object findITerm QN] getNet]
            } else {
                dict lappend chain latches $object
                dict lappend chain stages $object
                set net [[$object findITerm Q] getNet]
            }
            if {$net eq "NULL"} {
                dict lappend chain faults "[$object getName] has no output net"
                break
            }
        }
        dict set chains $index $chain
    }
    return $chains
}
