source flow/plan.tcl

proc find_macros_like {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} { error "no $master instance matches $pattern" }
    return $found
}

proc bank_index {inst} {
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
    return $index
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# the placer snaps a macro to the nearest 48 nm, so a macro on the north edge is asked for on that grid below the
# core's top edge, where snapping cannot lift it out of the core
set north_y [expr {floor(($core_top - $regfile_height) / 0.048) * 0.048}]

# delay line, one macro in each west corner, pins east
lassign [lsort [find_macros_like fakeregfile_128x64 u_delay.*]] delay0 delay1
place_fixed $delay0 $core_left $north_y MY
place_fixed $delay1 $core_left $core_bottom MY

# decision-wait buffers, pins east
lassign [lsort [find_macros_like fakeregfile_64x64 u_hold.*]] hold0 hold1
place_fixed $hold0 $hold_left [expr {$middle + $hold_gap / 2}] MY
place_fixed $hold1 $hold_left [expr {$middle - $hold_gap / 2 - $hold_height}] MY

# parameters, pins facing each other over the channel above the bank
lassign [lsort [find_macros_like fakeram7_128x64 u_params.*]] params0 params1
set params_bottom [expr {floor(($core_top - $params_height) / 0.048) * 0.048}]
place_fixed $params0 $params_left $params_bottom MY
place_fixed $params1 [expr {$params_left + $params_width + $channel}] $params_bottom R0

# statistics, even bank along the north edge and odd bank along the south edge, pairs back to back
foreach bank {even odd} y [list $north_y $core_bottom] {
    foreach inst [find_macros_like fakeregfile_128x64 u_stats.u_${bank}*] {
        set index [bank_index $inst]
        # a pin edge a few nm short of an M5 track leaves its pins no clean access, and so does one 8 nm past an M3
        # track on the mirrored macro, so each pair starts 12 nm past a point where both track grids meet
        set x [expr {floor(($stats_left + ($index / 2) * ($pair_width + $channel)) / 0.144) * 0.144 + 0.012}]
        if {$index % 2} {
            place_fixed $inst [expr {$x + $regfile_width}] $y MY
        } else {
            place_fixed $inst $x $y R0
        }
    }
}

# hold-buffer room along every pin edge, kept free of logic by the global placer
set room 3
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} break
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set edges [list \
        [list [expr {$pin_x - $x0}] [list [expr {$x0 - $room}] $y0 $x0 $y1]] \
        [list [expr {$x1 - $pin_x}] [list $x1 $y0 [expr {$x1 + $room}] $y1]] \
        [list [expr {$pin_y - $y0}] [list $x0 [expr {$y0 - $room}] $x1 $y0]] \
        [list [expr {$y1 - $pin_y}] [list $x0 $y1 $x1 [expr {$y1 + $room}]]]]
    create_blockage -soft -region [lindex [lsort -real -index 0 $edges] 0 1]
}

# channel mouths
# the placer would fill the statistics channels and the strip east of the last pair with logic, and their mouths
# would then overflow in routing, so each is kept free down to 4 um into the band
set mouth 4
for {set pair 0} {$pair < 4} {incr pair} {
    set x0 [expr {$stats_left + $pair * ($pair_width + $channel) + $pair_width}]
    set x1 [expr {min($x0 + $channel, $core_right)}]
    create_blockage -soft -region [list $x0 [expr {$core_top - $regfile_height - $mouth}] $x1 $core_top]
    create_blockage -soft -region [list $x0 $core_bottom $x1 [expr {$core_bottom + $regfile_height + $mouth}]]
}
set x0 [expr {$params_left + $params_width}]
create_blockage -soft -region [list $x0 [expr {$params_bottom - $mouth}] [expr {$x0 + $channel}] $core_top]
