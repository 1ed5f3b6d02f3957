# ==============================================================================
# model.tcl  Liberty model of the block at one corner, with its port timing
# ==============================================================================

# The model is read for max and its minimum view for min, as a chip reads
# them, and every port bit is timed in a top of its own.

source [file join [file dirname [info script]] common.tcl]

judge $::env(VIEW_NAME) {
    need_file $::env(VIEW_LIB)
    read_liberty -max $::env(VIEW_LIB)
    set cell [lindex [get_lib_cells -quiet */dunedin_ime] 0]
    if {$cell eq ""} { error "[file tail $::env(VIEW_LIB)] has no cell dunedin_ime" }
    need_file $::env(VIEW_MIN_LIB)
    read_liberty -min $::env(VIEW_MIN_LIB)
    set cells [get_lib_cells -quiet */dunedin_ime]
    if {[llength $cells] != 2} { error "[file tail $::env(VIEW_MIN_LIB)] has no cell dunedin_ime" }

    # Ports against the netlist, in both views
    set ports [netlist_ports $::env(VIEW_NETLIST) dunedin_ime]
    set bits [port_bits $ports]
    foreach view $cells label {max min} {
        set absent {}
        foreach bit $bits {
            lassign $bit name direction
            set port [$view find_liberty_port $name]
            if {$port eq "NULL" || [sta::liberty_port_direction $port] ne $direction} { lappend absent $name }
        }
        if {[llength $absent]} {
            lappend ::failures "[llength $absent] ports missing or turned in the $label view ([lrange $absent 0 4])"
        }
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
    measure_ports $::env(VIEW_PORTS)
    set ::summary "[llength $bits] ports as in the netlist in both views, [llength [[lindex $cells 0] timing_arc_sets]] arc sets"
}
