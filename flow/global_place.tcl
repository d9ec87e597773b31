# input ports without a buffer
# port buffering passes by an input whose one load is a logic gate (cmd_out_ready), so every input other than the
# clock that meets logic gets its buffer here, beside its pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "ck_in"} continue
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
        -buffer_name port_buffer -net_name port_buffer_net
    puts "port buffer: [$bterm getName]"
}

source flow/vt_bound.tcl
