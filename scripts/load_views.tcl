set session $::env(SESSION)
set design $::env(DESIGN)
set views [file normalize $::env(VIEWS)]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

proc loaded {what text} {
    puts [format "loaded      %-12s %s" $what $text]
}

proc not_loaded {what text} {
    puts [format "not loaded  %-12s %s" $what $text]
    exit 1
}

proc need {what files} {
    foreach file $files {
        if {![file readable $file]} { not_loaded $what "$file is missing" }
    }
}

# every read must succeed; a tool error ends the session with the file named
proc load {what command file} {
    need $what [list $file]
    if {[catch [list {*}$command $file] message]} {
        not_loaded $what "[file tail $file]: $message"
    }
}

proc read_kit_lefs {} {
    foreach file [concat $::env(TECH_LEF) $::env(CELL_LEFS)] { load kit "read_lef" $file }
}

proc read_kit_libraries {} {
    foreach file $::env(LIBRARIES) { load kit "read_liberty" $file }
}

# ports of the block netlist, one name a bit, from its declarations
proc netlist_ports {path} {
    set ports {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                lappend ports $name
            } else {
                for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} { lappend ports "$name\[$bit\]" }
            }
        } elseif {[llength $ports] && ![regexp {^\s*$} $line]} {
            break
        }
    }
    close $file
    return $ports
}

proc worst_slack {delay args} {
    set path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
    expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}
}

# the two ports that the wrapper top also times
proc port_slacks {} {
    set input [get_ports cmd_in_valid]
    set output [get_ports dec_valid]
    format "cmd_in_valid setup %s, hold %s; dec_valid setup %s, hold %s ps" [worst_slack max -from $input] \
        [worst_slack min -from $input] [worst_slack max -to $output] [worst_slack min -to $output]
}

switch $session {
    lef {
        # abstract with the kit and the macros, as the chip's floorplan reads it
        read_kit_lefs
        load lef "read_lef" $views/$design.lef
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} { not_loaded lef "no macro $design in $design.lef" }
        if {[$master getType] ne "BLOCK"} { not_loaded lef "$design is of class [$master getType], not BLOCK" }
        set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]

        set signals {}
        set supplies {}
        foreach mterm [$master getMTerms] {
            set layers {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { dict set layers [[$box getTechLayer] getName] 1 }
            }
            if {![dict size $layers]} { not_loaded lef "pin [$mterm getName] has no shape" }
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supplies "[$mterm getName] ([join [dict keys $layers] {, }])"
            } else {
                lappend signals [$mterm getName]
            }
        }
        if {[llength $supplies] != 2} { not_loaded lef "[llength $supplies] supply pins, not VDD and VSS" }

        # the abstract's pins against the netlist's ports
        need lef [list $views/$design.v]
        set ports [netlist_ports $views/$design.v]
        set missing [lmap port $ports { expr {$port in $signals ? [continue] : $port} }]
        set extra [lmap pin $signals { expr {$pin in $ports ? [continue] : $pin} }]
        if {[llength $missing] || [llength $extra]} {
            not_loaded lef "pins differ from the netlist ports: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
        }
        loaded lef [format "%s.lef: %.3f x %.3f um, %d signal pins as in the netlist, supplies %s" \
            $design $width $height [llength $signals] [join $supplies {, }]]
    }

    liberty {
        # timing view beside the kit's libraries of the same corner
        read_kit_libraries
        set name ${design}_$corner
        load liberty "read_liberty" $views/$name.lib
        set cell [get_lib_cells -quiet $name/$design]
        if {![llength $cell]} { not_loaded liberty "no cell $design in library $name" }

        set clocks {}
        set pins 0
        foreach pin [get_lib_pins $name/$design/*] {
            incr pins
            if {[get_property $pin is_register_clock]} { lappend clocks [get_name $pin] }
        }
        if {$clocks ne "ck_in"} { not_loaded liberty "clock pins are {$clocks}, not ck_in alone" }

        # arc sets by role, from the cell report: a line "from -> to" and the role below it
        with_output_to_variable text { report_lib_cell $name/$design }
        set roles {}
        set lines [split $text \n]
        for {set i 0} {$i < [llength $lines] - 1} {incr i} {
            if {[regexp {^ \S+ -> \S+$} [lindex $lines $i]]} { dict incr roles [string trim [lindex $lines $i+1]] }
        }
        if {![dict size $roles]} { not_loaded liberty "$name.lib has no timing arcs" }
        set counts [lmap role [lsort [dict keys $roles]] { format "%d %s" [dict get $roles $role] $role }]
        loaded liberty "$name.lib: cell $design, $pins pins, clock pin ck_in, arc sets [join $counts {, }]"
    }

    netlist {
        # the block flat, as chip timing reads it: netlist, parasitics of the corner and the delivered constraints
        read_kit_lefs
        read_kit_libraries
        load netlist "read_verilog" $views/$design.v
        if {[catch {link_design $design} message]} { not_loaded netlist "link of $design failed: $message" }
        set instances 0
        set unbound {}
        foreach instance [get_cells *] {
            incr instances
            if {[get_property $instance liberty_cell] eq ""} { lappend unbound [get_full_name $instance] }
        }
        if {[llength $unbound]} {
            not_loaded netlist "[llength $unbound] instances have no Liberty cell, first [lindex $unbound 0]"
        }
        loaded netlist "$design.v: $instances instances linked"

        set spef $views/${design}_$corner.spef
        load spef "read_spef" $spef
        # a driver that meets no load (an unused adder carry or SRAM read bit, left open or on a net of its own) has no
        # parasitics and nothing to time, so only drivers with a load count against the SPEF
        with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
        set section ""
        set idle 0
        set missing {}
        foreach line [split $annotation \n] {
            if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
                set section [expr {$partly eq "" ? "none" : "part"}]
                continue
            }
            set name [string trim $line]
            if {$section eq "" || $name eq ""} continue
            set pin [get_pins -quiet $name]
            set net [expr {[llength $pin] ? [get_property $pin net] : ""}]
            if {$section eq "none" && ($net eq "NULL" || ([llength $net]
                    && [llength [get_pins -quiet -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]]))} {
                incr idle
            } else {
                lappend missing $name
            }
        }
        if {$section eq ""} { not_loaded spef "no annotation report for [file tail $spef]" }
        if {[llength $missing]} {
            not_loaded spef "[file tail $spef] leaves [llength $missing] drivers with a load unannotated, first [lindex $missing 0]"
        }
        loaded spef "[file tail $spef]: every driver with a load annotated ($idle drivers without a load)"

        # the constraints source constraints/environment.sdc, so they are read from the views folder
        cd $views
        set ::clock_tree_built 1
        load sdc "read_sdc" constraints/func.sdc
        set_propagated_clock [all_clocks]
        # a load that the constraints set is timed wrongly until the parasitics are read again
        read_spef $spef
        loaded sdc "constraints/func.sdc: clocks [join [lsort [lmap clock [all_clocks] { get_name $clock }]] {, }]"
        puts [format "timing      %-12s worst setup %s ps, worst hold %s ps" $corner [worst_slack max] [worst_slack min]]
        puts [format "timing      %-12s %s" $corner [port_slacks]]
    }

    top {
        # a wrapper around one instance of the block, linked against the block's timing view alone
        load kit "read_lef" $::env(TECH_LEF)
        load top "read_lef" $views/$design.lef
        set name ${design}_$corner
        load top "read_liberty" $views/$name.lib

        set top_netlist [file normalize $::env(TOP_NETLIST)]
        set file [open $top_netlist w]
        puts $file "module ${design}_top (input ck_in, input cmd_in_valid, output dec_valid);"
        puts $file "  $design u_block (.ck_in(ck_in), .cmd_in_valid(cmd_in_valid), .dec_valid(dec_valid));"
        puts $file "endmodule"
        close $file
        load top "read_verilog" $top_netlist
        if {[catch {link_design ${design}_top} message]} { not_loaded top "link of ${design}_top failed: $message" }
        set cell [get_property [get_cells u_block] liberty_cell]
        if {$cell eq "" || [get_name [get_property $cell library]] ne $name} {
            not_loaded top "u_block is not bound to $name/$design"
        }

        set clocks [lmap pin [get_pins u_block/*] { expr {[get_property $pin is_register_clock] ? [get_name $pin] : [continue]} }]
        loaded top "${design}_top: u_block bound to $name/$design, clock pin $clocks"
        foreach pin {cmd_in_valid dec_valid} {
            with_output_to_variable text { report_edges -from u_block/ck_in -to u_block/$pin }
            foreach line [split [string trim $text] \n] { puts [format "arc         %-12s %s" top [string trim $line]] }
        }

        # the two ports timed through the view as the chip times them: the tree propagated, the controller's
        # ck_div4 registers at 450 ps folded into the port delays, and the multicycle paths of the single clock pin
        create_clock -name ck_in -period 679 [get_ports ck_in]
        set_propagated_clock [all_clocks]
        set_input_delay [expr {450 + 1350}] -clock ck_in [get_ports cmd_in_valid]
        set_output_delay -max [expr {1200 - 450}] -clock ck_in [get_ports dec_valid]
        set_output_delay -min [expr {0 - 450}] -clock ck_in [get_ports dec_valid]
        set_multicycle_path 4 -setup -end -from [get_ports cmd_in_valid]
        set_multicycle_path 3 -hold -end -from [get_ports cmd_in_valid]
        set_multicycle_path 4 -setup -start -to [get_ports dec_valid]
        set_multicycle_path 3 -hold -start -to [get_ports dec_valid]
        puts [format "timing      %-12s %s" top [port_slacks]]
        report_checks -from [get_ports cmd_in_valid] -path_delay min_max
        report_checks -to [get_ports dec_valid] -path_delay min_max
    }

    default {
        not_loaded $session "no such session"
    }
}
