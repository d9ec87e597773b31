# SLVT bound
# placement and repair reach for SLVT freely, so after each of them the SLVT cells with the most slack go back to their
# LVT twins, in batches with the timing brought up to date between them, until the share is under the bound
proc bound_slvt {bound margin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells 0
    set fast {}
    set held 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        if {![string match *_ASAP7_75t_SL [$master getName]]} continue
        # the clock tree keeps its cells, since its arrivals are set by them, but they count against the bound
        if {[$inst isDoNotTouch]} {
            incr held
            continue
        }
        set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
        if {$output ne "" && [get_property $output is_clock]} {
            incr held
            continue
        }
        lappend fast $inst
    }
    set excess [expr {$held + [llength $fast] - int($bound * $cells)}]
    set swapped 0
    while {$excess > 0} {
        set ranked {}
        foreach inst $fast {
            set slack 1e30
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
                set slack [expr {min($slack, [get_property $pin slack_max])}]
            }
            if {$slack > $margin} { lappend ranked [list $slack $inst] }
        }
        if {![llength $ranked]} break
        set batch [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {min($excess, 2000) - 1}]]
        foreach entry $batch {
            set inst [lindex $entry 1]
            $inst swapMaster [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
        }
        incr swapped [llength $batch]
        incr excess -[llength $batch]
        set fast [lmap inst $fast { expr {[string match *_SL [[$inst getMaster] getName]] ? $inst : [continue]} }]
    }
    set total [expr {$held + [llength $fast]}]
    puts "SLVT bound: $swapped cells back to LVT, $total of $cells cells SLVT ([format %.1f [expr {100.0 * $total / $cells}]]%),\
        $held of them held in the clock tree or by dont_touch"
}

bound_slvt 0.24 40
