# ==============================================================================
# common.tcl  Ports, arcs and result lines shared by the view checks
# ==============================================================================

# Arcs compared between a model and the block: port, check, clock.
set ::arcs {
    ri_valid       setup   core_clk
    ri_valid       hold    core_clk
    ri_ready       output  core_clk
    pt_valid       output  core_clk
    s_axi_awvalid  setup   cfg_clk
    s_axi_rvalid   output  cfg_clk
}

set ::failures {}
set ::summary  ""

proc result {view status text} {
    puts [format "RESULT %-18s %s  %s" $view $status $text]
}

# Runs body and ends the session with a result line. A Tcl error, such as a
# parse error in a view, fails the view.
proc judge {view body} {
    if {[catch {uplevel 1 $body} message]} {
        result $view FAIL "[lindex [split $message \n] 0]"
        exit 1
    }
    if {[llength $::failures]} {
        result $view FAIL [join $::failures ", "]
        exit 1
    }
    result $view PASS $::summary
    exit 0
}

proc need_file {path} {
    if {![file exists $path]} { error "$path is missing" }
    if {[file size $path] == 0} { error "$path is empty" }
}

# Reads and links the logical netlist. Every cell must have a Liberty view.
proc read_netlist {netlist libraries} {
    foreach lib $libraries { read_liberty $lib }
    need_file $netlist
    read_verilog $netlist
    link_design dunedin_ime
    set cells [get_cells *]
    set unlinked [llength [lmap cell $cells {if {[$cell liberty_cell] ne "NULL"} continue; set cell}]]
    puts "LINKED [llength $cells] cells, $unlinked without a Liberty view"
    if {$unlinked} { error "$unlinked cells of [file tail $netlist] have no Liberty view" }
    return [llength $cells]
}

# {name direction msb lsb} for each port declared in the netlist's header.
proc netlist_ports {netlist module} {
    need_file $netlist
    set file [open $netlist]
    set ports {}
    set inside 0
    while {[gets $file line] >= 0} {
        if {!$inside} {
            set inside [regexp "^\\s*module\\s+$module\\M" $line]
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
            lappend ports [list $name $direction $msb $lsb]
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $file
    if {![llength $ports]} { error "$netlist declares no port of $module" }
    return $ports
}

proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port name direction msb lsb
        if {$msb eq ""} {
            lappend bits [list $name $direction]
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set i $msb} {$i != $lsb + $step} {incr i $step} {
            lappend bits [list "$name\[$i\]" $direction]
        }
    }
    return $bits
}

# The mode's SDC with its clocks, uncertainty, case analysis and loads, but
# no port delay, derate or driving cell. write_timing_model drops the first
# two and counts the third, so model and block are timed alike.
proc read_measurement_sdc {sdc scratch} {
    need_file $sdc
    set in  [open $sdc]
    set out [open $scratch w]
    foreach line [split [read $in] \n] {
        if {![regexp {^\s*(set_input_delay|set_output_delay|set_timing_derate|set_driving_cell)\M} $line]} {
            puts $out $line
        }
    }
    close $in
    close $out
    read_sdc $scratch
    set_propagated_clock [all_clocks]
}

# Worst slack of each arc and edge in ps, one line each: port check clock edge slack.
proc measure_arcs {path} {
    foreach {port check clock} $::arcs {
        if {$check eq "output"} {
            set_output_delay 0 -clock $clock [get_ports $port]
        } else {
            set_input_delay 0 -clock $clock [get_ports $port]
        }
    }
    set out [open $path w]
    foreach {port check clock} $::arcs {
        foreach edge {rise fall} {
            switch $check {
                setup  { set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max] }
                hold   { set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay min] }
                output { set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max] }
            }
            set worst ""
            foreach end $ends {
                set slack [expr {[$end slack] * 1e12}]
                if {abs($slack) > 1e6} continue
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {$worst eq ""} {
                lappend ::failures "no $check path for $port ($edge)"
                continue
            }
            puts $out [format "%s %s %s %s %.2f" $port $check $clock $edge $worst]
        }
    }
    close $out
}

# Drivers left without parasitics by read_spef, from the timer's own report.
# The tree builder's dummy loads drive no net, so a driver without a load is
# excused.
proc spef_annotation {spef} {
    need_file $spef
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set missing 0
    set excused 0
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            incr missing
            continue
        }
        set loads 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            if {[[$connected next] is_load]} { incr loads }
        }
        $connected finish
        if {$loads} { incr missing } else { incr excused }
    }
    if {$missing} { lappend ::failures "$missing drivers without parasitics in [file tail $spef]" }
    return $excused
}
