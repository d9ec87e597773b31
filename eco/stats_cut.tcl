source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# register outputs that the change reads; every scan flop of the block gives only QN
proc qn {register} {
    set inst [$::block findInst $register]
    if {$inst eq "NULL"} { error "eco: no register $register" }
    return [[[$inst findITerm QN] getNet] getName]
}

proc pin_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: $inst_name/$pin is not connected" }
    return [$net getName]
}

set opcode_n [lmap bit {0 2 3} { qn "u_command.opcode\\\[$bit\\\]\$_SDFFE_PP0P_" }]
set operand_n [lmap bit {0 1 2 3 4 5 6 7} { qn "u_command.operand\\\[$bit\\\]\$_SDFFE_PP0P_" }]
set index_n [lmap bit {0 1 2 3 4} { qn "u_command.out_index\\\[$bit\\\]\$_SDFFE_PP0P_" }]
set reset_logic_n [qn "u_command.reset_logic\$_DFF_P_"]
set request_register "u_command.stats_request\$_SDFFE_PP0P_"
set request_n [qn $request_register]
set cut_register "u_command.stats_cut\$_SDFFE_PP1P_"

# the response registers whose next state changes, with the nets that feed them now
set responses {}
foreach word {here ahead} {
    foreach bit {8 9 19} {
        set register "u_command.response_$word\\\[$bit\\\]\$_DFF_P_"
        dict set responses $word$bit [list $register [pin_net $register D]]
    }
}
proc old_d {key} { return [lindex [dict get $::responses $key] 1] }
proc register_of {key} { return [lindex [dict get $::responses $key] 0] }

# the new logic, one cell a line: name, cell, pins to nets
# the read value of a REG_READ reaches the response words for every opcode but PARAM_READ (4) and STATS_READ (6),
# and at every index but the header's; ID changes its version from 1 to 2 (bits 8 and 9) and STATUS gains
# stats_cut (bit 19)
lassign $opcode_n opcode0_n opcode2_n opcode3_n
lassign $index_n index0_n index1_n index2_n index3_n index4_n
set cells [list \
    [list eco_opcode2 INVx1_ASAP7_75t_R A $opcode2_n Y eco_opcode2] \
    [list eco_register_word NAND3x1_ASAP7_75t_R A $opcode3_n B $opcode0_n C eco_opcode2 Y eco_register_word] \
    [list eco_address_low AND4x1_ASAP7_75t_R A [lindex $operand_n 1] B [lindex $operand_n 2] C [lindex $operand_n 3] \
        D [lindex $operand_n 4] Y eco_address_low] \
    [list eco_address_high AND3x1_ASAP7_75t_R A [lindex $operand_n 5] B [lindex $operand_n 6] C [lindex $operand_n 7] \
        Y eco_address_high] \
    [list eco_register_base AND3x1_ASAP7_75t_R A eco_address_low B eco_address_high C eco_register_word \
        Y eco_register_base] \
    [list eco_id_word AND2x2_ASAP7_75t_R A eco_register_base B [lindex $operand_n 0] Y eco_id_word] \
    [list eco_status_bit NOR2x1_ASAP7_75t_R A [lindex $operand_n 0] B eco_stats_cut_n Y eco_status_bit] \
    [list eco_status_word AND2x2_ASAP7_75t_R A eco_register_base B eco_status_bit Y eco_status_word] \
    [list eco_index_zero AND5x1_ASAP7_75t_R A $index0_n B $index1_n C $index2_n D $index3_n E $index4_n \
        Y eco_index_zero] \
    [list eco_index_here INVx1_ASAP7_75t_R A eco_index_zero Y eco_index_here] \
    [list eco_index_ahead OR5x1_ASAP7_75t_R A $index0_n B $index1_n C $index2_n D $index3_n E $index4_n \
        Y eco_index_ahead] \
    [list eco_id_here AND2x2_ASAP7_75t_R A eco_id_word B eco_index_here Y eco_id_here] \
    [list eco_id_here_n NAND2x1_ASAP7_75t_R A eco_id_word B eco_index_here Y eco_id_here_n] \
    [list eco_id_ahead AND2x2_ASAP7_75t_R A eco_id_word B eco_index_ahead Y eco_id_ahead] \
    [list eco_id_ahead_n NAND2x1_ASAP7_75t_R A eco_id_word B eco_index_ahead Y eco_id_ahead_n] \
    [list eco_status_here AND2x2_ASAP7_75t_R A eco_status_word B eco_index_here Y eco_status_here] \
    [list eco_status_ahead AND2x2_ASAP7_75t_R A eco_status_word B eco_index_ahead Y eco_status_ahead] \
    [list eco_response_here8 AND2x2_ASAP7_75t_R A [old_d here8] B eco_id_here_n Y eco_response_here8] \
    [list eco_response_ahead8 AND2x2_ASAP7_75t_R A [old_d ahead8] B eco_id_ahead_n Y eco_response_ahead8] \
    [list eco_response_here9 OR2x2_ASAP7_75t_R A [old_d here9] B eco_id_here Y eco_response_here9] \
    [list eco_response_ahead9 OR2x2_ASAP7_75t_R A [old_d ahead9] B eco_id_ahead Y eco_response_ahead9] \
    [list eco_response_here19 OR2x2_ASAP7_75t_R A [old_d here19] B eco_status_here Y eco_response_here19] \
    [list eco_response_ahead19 OR2x2_ASAP7_75t_R A [old_d ahead19] B eco_status_ahead Y eco_response_ahead19] \
    [list eco_stats_cut INVx1_ASAP7_75t_R A eco_stats_cut_n Y eco_stats_cut] \
    [list eco_cut_kept NAND2x1_ASAP7_75t_R A eco_stats_cut B $request_n Y eco_cut_kept_n] \
    [list eco_cut_next NAND2x1_ASAP7_75t_R A $reset_logic_n B eco_cut_kept_n Y eco_cut_next] \
]

# the flag register sits in the scan chain right behind the request register, on its clock leaf and scan enable
set request [$block findInst $request_register]
set chain_next {}
foreach iterm [[[$request findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { lappend chain_next $iterm }
}
if {[llength $chain_next] != 1} { error "eco: the chain behind $request_register has [llength $chain_next] next stages" }
set chain_next [lindex $chain_next 0]
lappend cells [list $cut_register SDFHx1_ASAP7_75t_R CLK [pin_net $request_register CLK] \
    SE [pin_net $request_register SE] SI $request_n D eco_cut_next QN eco_stats_cut_n]

global_route -start_incremental

# new nets and cells
set new_insts {}
# each cell is named after the net that it drives, under u_command, since a cell and a net of one name stop the
# sign-off's netlist reader
foreach cell $cells {
    set name [lindex $cell 0]
    if {[string match eco_* $name]} { set name u_command.$name }
    set master [$db findMaster [lindex $cell 1]]
    if {$master eq "NULL"} { error "eco: no cell [lindex $cell 1]" }
    if {[$block findInst $name] ne "NULL"} { error "eco: $name already exists" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} [lrange $cell 2 end] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: [lindex $cell 1] has no pin $pin" }
        $iterm connect $net
    }
    lappend new_insts $inst
}

# rewired pins: the response registers take the new logic, and the chain goes through the flag register
set touched [dict create]
foreach key [dict keys $responses] {
    set register [$block findInst [register_of $key]]
    set d [$register findITerm D]
    dict set touched [old_d $key] 1
    $d disconnect
    $d connect [$block findNet eco_response_$key]
}
$chain_next disconnect
$chain_next connect [$block findNet eco_stats_cut_n]
dict set touched $request_n 1
global_connect

# every new cell starts at the mean of the cells that it connects to, then the legalizer finds it a free site
proc neighbours_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced]} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# several new cells connect only to other new cells; two rounds of centring give them their neighbours' places
foreach round {1 2} {
    foreach inst $new_insts {
        lassign [neighbours_centre $inst] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# the fill cells leave for the legalizer and come back wherever no new cell stands
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}

set fixed {}
foreach inst [$block getInsts] {
    if {$inst in $new_insts || ![$inst isPlaced]} continue
    dict set fixed [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {name status} $fixed { [$block findInst $name] setPlacementStatus $status }
check_placement -verbose

set new_boxes [lmap inst $new_insts { $inst getBBox }]
proc overlaps {box others} {
    foreach other $others {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] \
                && [$other yMin] < [$box yMax]} { return 1 }
    }
    return 0
}
set removed_fillers 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[overlaps [$inst getBBox] $new_boxes]} {
        odb::dbInst_destroy $inst
        incr removed_fillers
    }
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "eco: [llength $new_insts] cells added, $removed_fillers fill cells removed"

# the nets whose pins changed or moved are routed again
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
}
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt

# the router's settings of the flow's own detailed routing stage
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    {*}$route_args -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
