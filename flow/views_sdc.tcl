# ==============================================================================
# views_sdc.tcl  Mode SDC of the block at one corner, standing alone
# ==============================================================================

# The sign-off SDCs in constraints/ place each port budget at the register
# that sits nearest the block's mean clock arrival, through the sign-off
# command's SDC helper (at_mean_arrival, '-reference_pin'). A chip team has
# no such helper. This script reads the final database at one corner, lets
# the helper choose the reference register as sign-off does, and writes the
# mode's SDC with each budget counted from that register's clock arrival as
# a number: the late arrival for -max, the early one for -min, which is how
# OpenSTA reads a reference pin. The rest of the file is the source's text.

set views  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)
set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)
set source $::env(VIEWS_SDC)
set target ${views}_${mode}_$corner.sdc

suppress_message STA 1212

# One corner a session, as for the models.
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
# The clock gates' timing arcs without their enable condition, as the
# sign-off command times them (flow/icg_liberty.sh).
set timed [exec $::env(VIEWS_FLOW)/icg_liberty.sh $::env(VIEWS_DIR)/work/liberty_${mode}_$corner \
               {*}[concat $::env($libraries) $::env(ADDITIONAL_LIBS)] 2>@ stderr]
foreach lib $timed {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef ${views}_$corner.spef

set ::clock_tree_built 1
read_sdc $source

# ------------------------------------------------------------------------------
# Reference registers and their arrivals
# ------------------------------------------------------------------------------

if {![array exists ::clock_arrival::chosen]} {
    error "[file tail $source] chose no reference register through at_mean_arrival"
}
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    if {[dict exists $references $clock]} { error "two reference registers for $clock" }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no clock arrival at $label"
    }
    dict set references $clock [list $label [mean_clock_arrival $clock] $late $early]
}

# ------------------------------------------------------------------------------
# The source, with the helper resolved
# ------------------------------------------------------------------------------

set in [open $source]
set lines [split [read $in] \n]
close $in

# The source's own title block gives way to the view's banner.
while {[llength $lines] && [regexp {^#} [lindex $lines 0]]} { set lines [lrange $lines 1 end] }

set variables {}
set budgets 0
set out {}
foreach line $lines {
    # OpenSTA's set_cmd_units is not SDC: set_units states the same units.
    if {[regexp {^\s*set_cmd_units\s+(.*)$} $line -> units]} {
        lappend out "set_units $units"
        continue
    }
    # The helper itself
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
        lappend out "# The block's clock tree is built: its clocks are propagated."
        lappend out "set_propagated_clock \[all_clocks\]"
        lappend out ""
        continue
    }
    # set core [at_mean_arrival core_clk]
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        if {![dict exists $references $clock]} { error "no reference register for $clock" }
        lassign [dict get $references $clock] label mean late early
        dict set variables $variable $clock
        lappend out [format "# %s: mean register arrival %.3f ps at %s; the budgets count from the" $clock $mean $corner]
        lappend out "# clock pin of the register nearest that mean, $label,"
        lappend out "# late for -max and early for -min."
        lappend out [format "set %s_late  %.3f" $clock $late]
        lappend out [format "set %s_early %.3f" $clock $early]
        lappend out ""
        continue
    }
    # set_input_delay {*}$core -max 380 $ports
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(\[expr \{[^\}]*\}\]|[-\d.]+)(\s+.*)$} \
             $line -> indent command space variable side budget rest]} {
        if {![dict exists $variables $variable]} { error "\$$variable is not set by at_mean_arrival: $line" }
        set clock [dict get $variables $variable]
        set arrival [expr {$side eq "max" ? "late" : "early"}]
        if {[regexp {^\[expr \{(.*)\}\]$} $budget -> inner]} { set budget $inner }
        set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
        lappend out "$indent$command$space-clock $clock -$side \[expr {$budget $sign \$${clock}_$arrival}\]$rest"
        incr budgets
        continue
    }
    lappend out $line
}

# Nothing of the helper may be left.
foreach line $out {
    if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|^\s*source\M} $line]} {
        error "unresolved line in the view: $line"
    }
}
if {!$budgets} { error "no port budget found in [file tail $source]" }

set banner [list \
    "# ==============================================================================" \
    "# [file tail $target]  [string totitle $mode] mode of dunedin_ime at $corner" \
    "# ==============================================================================" \
    "#" \
    "# Generated by flow/views_sdc.tcl (make views) from constraints/$mode.sdc and" \
    "# the final database with its $corner parasitics. Do not edit: the budgets" \
    "# count from clock arrivals of this layout at $corner, so each corner has its" \
    "# own file, and a new layout needs new files." \
    "#" \
    "# Reads alone, with the netlist, the $corner Liberty views and the $corner SPEF."]
set file [open $target w]
puts $file [join [concat $banner $out] \n]
close $file
puts "views_sdc: [file tail $target], $budgets port budgets resolved, references [dict keys $references]"
