# ==============================================================================
# physical.tcl  Netlist with taps, fill and decap
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
suppress_msg 1212

judge netlist_physical {
    foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
    need_file $::env(VIEW_NETLIST)
    read_verilog $::env(VIEW_NETLIST)
    link_design dunedin_ime

    # Cells without a Liberty view must be physical only: supply pins alone.
    set timed 0
    set physical {}
    set stray {}
    foreach inst [get_cells *] {
        if {[$inst liberty_cell] ne "NULL"} {
            incr timed
            continue
        }
        set master [get_full_name [$inst cell]]
        dict incr physical $master
        set pins [$inst pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin port_name] ni {VDD VSS}} { lappend stray [get_full_name $inst] }
        }
        $pins finish
    }
    if {![dict size $physical]} { lappend ::failures "no taps, fill or decap" }
    if {[llength $stray]} { lappend ::failures "[llength $stray] cells without a Liberty view have signal pins ([lrange $stray 0 4])" }
    set ::summary "$timed timed cells and [tcl::mathop::+ {*}[dict values $physical]] taps, fill and decap of [dict size $physical] masters"
}
