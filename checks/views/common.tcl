# ==============================================================================
# common.tcl  Ports, arcs and result lines shared by the view checks
# ==============================================================================

# The clock pins, which the read-back does not time as data ports.
set ::clock_ports {core_clk cfg_clk}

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

# A figure in ps, or '-' where the timer has none (no path).
proc ps_or_none {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} { return - }
    return [format %.3f $value]
}

# One line a port bit but the clocks, in ps: name, clock, direction, then the
# worst slack of a rise and of a fall at the port for max and for min, then the
# latest and earliest arrival of a rise and of a fall. A port held by case
# analysis reads 'const'.
proc write_ports {out clock} {
    set count 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $::clock_ports} continue
        set direction [get_property $port direction]
        # The supply ports of the database are no signals.
        if {$direction ni {input output}} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { error "no pin for port $name" }
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            puts $out "$name $clock $direction const"
            continue
        }
        set values {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend values [ps_or_none [get_property $port $property]]
        }
        foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
            lappend values [expr {$direction eq "output" ? [ps_or_none [get_property $pin $property]] : "-"}]
        }
        puts $out "$name $clock $direction [join $values { }]"
        incr count
    }
    if {!$count} { error "no port to measure" }
    return $count
}

# Every port bit against each clock in turn, with no port delay but 0: input
# setup and hold, output clock-to-output at its latest and earliest.
proc measure_ports {path} {
    set inputs [lmap port [all_inputs] {
        if {[get_full_name $port] in $::clock_ports} continue
        set port
    }]
    set out [open $path w]
    foreach clock $::clock_ports {
        set_input_delay 0 -clock $clock $inputs
        set_output_delay 0 -clock $clock [all_outputs]
        set count [write_ports $out $clock]
        unset_input_delay -clock $clock $inputs
        unset_output_delay -clock $clock [all_outputs]
    }
    close $out
    return $count
}

# Every port bit under the constraints as read, port budgets included.
proc measure_constrained_ports {path} {
    set out [open $path w]
    set count [write_ports $out sdc]
    close $out
    return $count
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
