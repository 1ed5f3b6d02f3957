# ==============================================================================
# report_macro_inputs.tcl  Setup and hold at the macro inputs, one mode and corner
# ==============================================================================

# The Liberty of both macro masters is typical-only, and the mode SDCs derate
# their setup and hold checks by 10% (set_timing_derate -cell_check). This
# report times every data input of the ten macros twice in one session: first
# with the SDC as it stands, then with the check derate of both masters set
# back to 1.0, which is the SDC without its -cell_check lines. For each it
# writes the worst setup and hold slack over the macro inputs and the tool's
# own lines for one input's checks (REPORT_PIN), with the library setup and
# hold time. It fails where a macro input has no slack, where the named pin
# is missing, or where the pin's hold time with the SDC is not 1.10 times
# the one without the check derate (an SDC without the -cell_check lines).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set mode    $::env(REPORT_MODE)
set corner  $::env(REPORT_CORNER)
set sdc     $::env(REPORT_SDC)
set project [file normalize [file join [file dirname [info script]] ..]]

suppress_message STA 1212

# One corner a session, with the sign-off command's parasitics of the same
# database and the clock gates timed as it times them (flow/icg_liberty.sh).
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
set timed [exec $project/flow/icg_liberty.sh $::env(REPORT_WORK)/liberty_${mode}_$corner \
               {*}[concat $::env($libraries) $::env(ADDITIONAL_LIBS)] 2>@ stderr]
foreach lib $timed {
    read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_spef $::env(REPORT_SPEF)

set ::clock_tree_built 1
read_sdc $sdc

set masters {fakeregfile_128x64 fakeram7_64x256}

# ------------------------------------------------------------------------------
# Macro data inputs
# ------------------------------------------------------------------------------

# Inputs tied to a constant have no path and are counted apart.
set pins {}
set macros 0
set constant 0
foreach master $masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        incr macros
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[lsearch -exact {clk wclk rclk} [get_property $pin lib_pin_name]] >= 0} continue
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
                incr constant
                continue
            }
            lappend pins $pin
        }
    }
}
if {$macros != 10} { error "report_macro_inputs: $macros macros found, 10 expected" }
if {![llength $pins]} { error "report_macro_inputs: no macro data inputs found" }

set named [get_pins -quiet $::env(REPORT_PIN)]
if {[llength $named] != 1} { error "report_macro_inputs: pin $::env(REPORT_PIN) not found" }

set out [open $::env(REPORT_OUT) w]

# Worst setup and hold slack over the macro inputs, with the pin of each.
# A pin without a slack (no timed path) fails the report.
proc worst_slacks {label} {
    global pins out mode corner
    set worst(max) {1e30 -}
    set worst(min) {1e30 -}
    set negative(max) 0
    set negative(min) 0
    set untimed {}
    foreach pin $pins {
        foreach delay {max min} {
            set slack [get_property $pin slack_$delay]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                if {$delay eq "min"} { lappend untimed [get_full_name $pin] }
                continue
            }
            if {$slack < 0} { incr negative($delay) }
            if {$slack < [lindex $worst($delay) 0]} { set worst($delay) [list $slack [get_full_name $pin]] }
        }
    }
    foreach delay {max min} name {setup hold} {
        lassign $worst($delay) slack pin
        puts $out [format "%-12s %-5s %-2s %-5s worst %+8.2f ps at %s, %d of %d inputs negative" \
                       $label $mode $corner $name $slack $pin $negative($delay) [llength $pins]]
    }
    return $untimed
}

# The tool's lines for the named pin's checks, and its library hold time.
proc pin_checks {label} {
    global named out
    set hold_time {}
    foreach delay {max min} {
        sta::redirect_string_begin
        report_checks -to $named -path_delay $delay -format full -digits 2 -fields {input_pin}
        set text [sta::redirect_string_end]
        puts $out "---- $label, [expr {$delay eq {max} ? {setup} : {hold}}] check at [get_full_name $named]"
        puts $out $text
        if {$delay eq "min"} {
            if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $text -> hold_time]} {
                error "report_macro_inputs: no library hold time line for [get_full_name $named]"
            }
        }
    }
    return $hold_time
}

puts $out "# macro inputs, $mode $corner, [llength $pins] data inputs of $macros macros timed, $constant tied to a constant"
puts $out "# sdc: [file tail $sdc]"
set untimed [worst_slacks "with_sdc"]
set hold_with [pin_checks "with_sdc"]

foreach master $masters {
    set_timing_derate -early 1.0 -cell_check [get_lib_cells */$master]
    set_timing_derate -late  1.0 -cell_check [get_lib_cells */$master]
}
worst_slacks "check_1.0"
set hold_without [pin_checks "check_1.0"]

set ratio [expr {$hold_with / $hold_without}]
puts $out [format "# library hold time at %s: %.2f ps with the SDC, %.2f ps with the check derate at 1.0 (ratio %.3f)" \
               [get_full_name $named] $hold_with $hold_without $ratio]
close $out

if {[llength $untimed]} {
    error "report_macro_inputs: [llength $untimed] macro inputs have no hold slack, first [lindex $untimed 0]"
}
if {abs($ratio - 1.10) > 0.001} {
    error "report_macro_inputs: the SDC's hold time at [get_full_name $named] is $ratio times the one without the check derate, not 1.10"
}
puts "report_macro_inputs: $mode $corner written to $::env(REPORT_OUT)"
