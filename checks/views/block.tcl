# ==============================================================================
# block.tcl  Parasitics on the logical netlist, and the block's port timing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
suppress_msg 1212

judge $::env(VIEW_NAME) {
    set cells [read_netlist $::env(VIEW_NETLIST) $::env(VIEW_LIBS)]

    set bits [port_bits [netlist_ports $::env(VIEW_NETLIST) dunedin_ime]]
    set unloaded [spef_annotation $::env(VIEW_SPEF)]

    if {$::env(VIEW_PORTS) ne ""} {
        set ::clock_tree_built 1
        read_measurement_sdc $::env(VIEW_SDC) $::env(VIEW_SCRATCH)/measure.sdc
        measure_ports $::env(VIEW_PORTS)
    }
    set ::summary "[llength $bits] ports, $cells cells, [file tail $::env(VIEW_SPEF)] on every driver with a load ($unloaded without)"
}
