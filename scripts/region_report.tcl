read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]

# macro outlines
set macros {}
set stats_left $core_right
set band_bottom $core_bottom
set band_top $core_top
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![string match u_stats.* [$inst getName]]} continue
    set stats_left [expr {min($stats_left, [$box xMin])}]
    if {[$box yMin] > ($core_bottom + $core_top) / 2} {
        set band_top [expr {min($band_top, [$box yMin])}]
    } else {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
}
if {$stats_left == $core_right || $band_bottom == $core_bottom || $band_top == $core_top} {
    error "region report: the statistics macro rows were not found"
}

# regions of the floorplan
# west and center runs from the west edge to the first statistics pair, the east band lies between the two rows,
# and the east rows are the statistics macros with the channels between their pairs
set regions [list \
    [list "west and center" $core_left $core_bottom $stats_left $core_top] \
    [list "east band" $stats_left $band_bottom $core_right $band_top] \
    [list "east rows" $stats_left $core_bottom $core_right $band_bottom] \
    [list "east rows" $stats_left $band_top $core_right $core_top]]

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

set free {}
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    foreach macro $macros {
        set area [expr {$area - [overlap [list $x0 $y0 $x1 $y1] $macro]}]
    }
    dict set free $name [expr {([dict exists $free $name] ? [dict get $free $name] : 0.0) + $area}]
}

# standard cells by the region that holds their centre
set used {}
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set where ""
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set where $name
            break
        }
    }
    if {$where eq ""} { error "region report: [$inst getName] lies outside the core" }
    dict set used $where [expr {([dict exists $used $where] ? [dict get $used $where] : 0.0) + $area}]
    if {[regexp {^(u_pairing|u_trellis)\.} [$inst getName] -> unit]} {
        dict set units $unit $where [expr {([dict exists $units $unit $where] ? [dict get $units $unit $where] : 0.0) + $area}]
    }
}

puts "region report of $::env(DESIGN_FILE)"
puts [format "%-16s %12s %12s %8s" region "cells um2" "free um2" used]
set total_used 0.0
set total_free 0.0
dict for {name area} $free {
    set cells [expr {[dict exists $used $name] ? [dict get $used $name] : 0.0}]
    set total_used [expr {$total_used + $cells}]
    set total_free [expr {$total_free + $area}]
    puts [format "%-16s %12.1f %12.1f %7.1f%%" $name [expr {$cells / $dbu / $dbu}] [expr {$area / $dbu / $dbu}] \
        [expr {100.0 * $cells / $area}]]
}
puts [format "%-16s %12.1f %12.1f %7.1f%%" core [expr {$total_used / $dbu / $dbu}] [expr {$total_free / $dbu / $dbu}] \
    [expr {100.0 * $total_used / $total_free}]]
dict for {unit places} $units {
    set all 0.0
    dict for {name area} $places { set all [expr {$all + $area}] }
    set band [expr {[dict exists $places "east band"] ? [dict get $places "east band"] : 0.0}]
    puts [format "%-16s %5.1f%% of its cell area in the east band" $unit [expr {100.0 * $band / $all}]]
}
