# ==============================================================================
# mode.tcl  Mode SDC view on the logical netlist, read alone
# ==============================================================================

# A chip team reads the view without the sign-off command's SDC helper, so
# the session refuses every file that the view would source. With the SPEF of
# its corner, each port's slacks are then written, to be compared with the
# block under the sign-off SDC at the same corner.

source [file join [file dirname [info script]] common.tcl]
suppress_msg 1212

judge $::env(VIEW_NAME) {
    set cells [read_netlist $::env(VIEW_NETLIST) $::env(VIEW_LIBS)]
    need_file $::env(VIEW_SPEF)
    read_spef $::env(VIEW_SPEF)

    need_file $::env(VIEW_SDC)
    rename ::source ::views_check_source
    proc ::source {args} {
        error "the view sources [lindex $args end], which cannot be found beside the views"
    }

    # OpenSTA only warns about an object that matches nothing.
    sta::redirect_string_begin
    set status [catch {read_sdc $::env(VIEW_SDC)} message]
    set text [sta::redirect_string_end]
    puts $text
    if {$status} { error $message }
    set warnings [regexp -all -line {^\s*(Warning|Error)} $text]
    if {$warnings} { lappend ::failures "$warnings warnings while reading [file tail $::env(VIEW_SDC)]" }

    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks ne {cfg_clk core_clk}} { lappend ::failures "clocks $clocks" }
    set unpropagated [lmap clock [all_clocks] {
        if {[$clock is_propagated]} continue
        get_name $clock
    }]
    if {[llength $unpropagated]} { lappend ::failures "ideal clocks $unpropagated" }
    set periods [lmap clock [all_clocks] {format "%s %g ps" [get_name $clock] [get_property $clock period]}]
    set count [measure_constrained_ports $::env(VIEW_PORTS)]
    set ::summary "[join $periods {, }], propagated, scan_en held at [sta::pin_sim_logic_value [sta::find_pin scan_en]], $count ports timed"
}
