# ==============================================================================
# mode.tcl  Mode SDC on the logical netlist
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
suppress_msg 1212

judge $::env(VIEW_NAME) {
    set cells [read_netlist $::env(VIEW_NETLIST) $::env(VIEW_LIBS)]

    # OpenSTA only warns about an object that matches nothing.
    need_file $::env(VIEW_SDC)
    sta::redirect_string_begin
    set status [catch {read_sdc $::env(VIEW_SDC)} message]
    set text [sta::redirect_string_end]
    puts $text
    if {$status} { error $message }
    set warnings [regexp -all -line {^\s*(Warning|Error)} $text]
    if {$warnings} { lappend ::failures "$warnings warnings while reading [file tail $::env(VIEW_SDC)]" }

    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks ne {cfg_clk core_clk}} { lappend ::failures "clocks $clocks" }
    set periods [lmap clock [all_clocks] {format "%s %g ps" [get_name $clock] [get_property $clock period]}]
    set ::summary "[join $periods {, }], scan_en held at [sta::pin_sim_logic_value [sta::find_pin scan_en]]"
}
