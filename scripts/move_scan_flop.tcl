source scripts/layout_queries.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
find_scan_out_gates $block

proc first_flop {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    error "no scan flop matches $pattern"
}

# the scan input that a flop's output feeds, through buffers
proc next_si {inst} {
    set sinks [scan_sinks [[$inst findITerm QN] getNet]]
    if {[llength $sinks] != 1} { error "[$inst getName] feeds [llength $sinks] scan loads" }
    lassign [lindex $sinks 0] kind object
    if {$kind ne "flop"} { error "[$inst getName] is followed by a $kind" }
    return [$object findITerm SI]
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

set moved [first_flop $::env(MOVE)]
set after [first_flop $::env(AFTER)]

# the moved flop leaves its place, and its successor takes what fed it
set feed [[$moved findITerm SI] getNet]
reconnect [next_si $moved] $feed

# and goes in behind the other flop
set successor [next_si $after]
reconnect [$moved findITerm SI] [[$after findITerm QN] getNet]
reconnect $successor [[$moved findITerm QN] getNet]
puts "[$moved getName] moved in the chain to follow [$after getName]"
write_db $::env(OUTPUT)
