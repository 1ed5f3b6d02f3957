# ==============================================================================
# model.tcl  Liberty model of the block at one corner, with its arcs
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

judge $::env(VIEW_NAME) {
    need_file $::env(VIEW_LIB)
    read_liberty $::env(VIEW_LIB)
    set cell [lindex [get_lib_cells -quiet */dunedin_ime] 0]
    if {$cell eq ""} { error "[file tail $::env(VIEW_LIB)] has no cell dunedin_ime" }

    # Ports against the netlist
    set ports [netlist_ports $::env(VIEW_NETLIST) dunedin_ime]
    set bits [port_bits $ports]
    set absent {}
    foreach bit $bits {
        lassign $bit name direction
        set port [$cell find_liberty_port $name]
        if {$port eq "NULL" || [sta::liberty_port_direction $port] ne $direction} { lappend absent $name }
    }
    if {[llength $absent]} {
        lappend ::failures "[llength $absent] ports missing or turned ([lrange $absent 0 4])"
    }

    # The model placed in a top of its own, port for port
    set wrapper [open $::env(VIEW_SCRATCH)/model_top.v w]
    puts $wrapper "module model_top ([join [lmap port $ports {lindex $port 0}] {, }]);"
    foreach port $ports {
        lassign $port name direction msb lsb
        puts $wrapper "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
    }
    puts $wrapper "  dunedin_ime block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $::env(VIEW_SCRATCH)/model_top.v
    link_design model_top

    read_measurement_sdc $::env(VIEW_SDC) $::env(VIEW_SCRATCH)/measure.sdc
    measure_arcs $::env(VIEW_ARCS)
    set ::summary "[llength $bits] ports as in the netlist, [llength [$cell timing_arc_sets]] arc sets"
}
