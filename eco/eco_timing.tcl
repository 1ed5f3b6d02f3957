# ==============================================================================
# eco_timing.tcl  Worst slack through each listed net, one mode and corner
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set mode    $::env(TIMING_MODE)
set corner  $::env(TIMING_CORNER)
set project [file normalize [file join [file dirname [info script]] ..]]

suppress_message STA 1212

# One corner a session, with the sign-off command's parasitics of the same
# database and the clock gates timed as it times them (flow/icg_liberty.sh).
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
set timed [exec $project/flow/icg_liberty.sh $::env(TIMING_WORK)/liberty_${mode}_$corner \
               {*}[concat $::env($libraries) $::env(ADDITIONAL_LIBS)] 2>@ stderr]
foreach lib $timed {
    read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)

set ::clock_tree_built 1
read_sdc [file join $project constraints $mode.sdc]

# ------------------------------------------------------------------------------
# Slack through each net
# ------------------------------------------------------------------------------
# A net with no timed path through it (a tie net, or one that case analysis
# holds) is written as "-", never as a number.

proc worst {net delay} {
    set ends [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
        return -
    }
    set slack [get_property [lindex $ends 0] slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return -
    }
    return [format %.2f $slack]
}

# The list holds DEF names, in which a bracket is escaped. The timer's
# patterns take a bracket as a class, so each one is matched by '?' and the
# full name is compared.
proc find_net {name} {
    set plain [string map {"\\" ""} $name]
    foreach net [get_nets -quiet [string map {"[" "?" "]" "?"} $plain]] {
        if {[get_full_name $net] eq $plain} {
            return $net
        }
    }
    return ""
}

set list [open $::env(TIMING_NETS)]
set out  [open $::env(TIMING_OUT) w]
puts $out "# net\tsetup_ps\thold_ps ($mode $corner)"
set missing 0
while {[gets $list name] >= 0} {
    if {$name eq ""} continue
    set net [find_net $name]
    if {$net eq ""} {
        puts $out "$name\tmissing\tmissing"
        incr missing
        continue
    }
    puts $out "$name\t[worst $net max]\t[worst $net min]"
}
close $list
close $out
if {$missing > 0} {
    error "eco_timing: $missing listed nets are not in the database"
}
