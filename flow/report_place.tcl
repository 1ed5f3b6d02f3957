# ==============================================================================
# report_place.tcl  Placed timing at the slow corner, functional mode
# ==============================================================================

# Only the slow libraries are read, so every figure here is the slow corner's.
# Parasitics are the placement estimate.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
set odb_file [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb_file

# After the clock tree, the stage's own SDC is read, as the flow wrote it with
# the port budgets counted from the built tree, and clocks are propagated.
if {[info exists ::env(REPORT_SDC)]} {
    read_sdc $::env(REPORT_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report_dir $::env(REPORTS_DIR)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts "\n== $odb_file, func mode, slow corner"
report_wns
report_tns
report_worst_slack -min

set cells 0
set flops 0
set area 0.0
set flavours [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        incr flops
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
puts [format "cells %d, flops %d, logic %d, cell area %.1f um2" $cells $flops [expr {$cells - $flops}] $area]
foreach flavour {L R SL} {
    set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
    puts [format "Vt %-2s %5.1f%%" $flavour [expr {100.0 * $count / $cells}]]
}

# ------------------------------------------------------------------------------
# Failing paths grouped by start and end block
# ------------------------------------------------------------------------------
# A block is the first level of the instance name (u_slot_alloc and so on),
# or the port name's prefix for paths from or to a port.

proc block_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([a-z]+)_} $name -> prefix] && [llength [get_ports -quiet $name]]} {
        return "port:$prefix"
    }
    set first [lindex [split $name "./"] 0]
    return $first
}

set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200000 -endpoint_path_count 1]
set groups [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set key "[block_of [get_property $path startpoint]] -> [block_of [get_property $path endpoint]]"
    if {![dict exists $groups $key]} {
        dict set groups $key [list $slack 0.0 0]
    }
    lassign [dict get $groups $key] worst total count
    dict set groups $key [list [expr {min($worst, $slack)}] [expr {$total + $slack}] [incr count]]
}
set ranked {}
dict for {key value} $groups {
    lappend ranked [list $key {*}$value]
}
puts "\n== Failing endpoints by start and end block (worst first)"
puts [format "%-58s %10s %12s %8s" "start -> end" "WNS (ps)" "TNS (ps)" "paths"]
foreach entry [lrange [lsort -real -index 1 $ranked] 0 14] {
    lassign $entry key worst total count
    puts [format "%-58s %10.1f %12.1f %8d" $key $worst $total $count]
}

# ------------------------------------------------------------------------------
# Key paths
# ------------------------------------------------------------------------------

set gate_enables {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_enables [get_pins [$inst getName]/ENA]
    }
}

set report [file join $report_dir place_key_paths.rpt]
set channel [open $report w]
close $channel
proc key_path {report title args} {
    puts "\n== $title"
    if {[catch {report_checks -path_delay max -format end {*}$args} message]} {
        puts "   (none: $message)"
        return
    }
    report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 {*}$args >> $report
}

key_path $report "slot grant loop from ri_valid" -from [get_ports ri_valid] -group_path_count 3
key_path $report "slot grant loop to ri_ready and ri_slot" -to [get_ports {ri_ready ri_slot[*]}] -group_path_count 3
key_path $report "AES round, S-box stage" -to [get_pins {g_unit*.u_sbox.data_out*/D}] -group_path_count 3 -endpoint_path_count 1
key_path $report "return crossing R2 to R3" -from [get_cells {u_return_path.r2_*}] -group_path_count 3 -endpoint_path_count 1
key_path $report "clock-gate enables" -to $gate_enables -group_path_count 6 -endpoint_path_count 1
key_path $report "worst core_clk paths" -group_path_count 10 -endpoint_path_count 1
puts "\nfull paths in $report"
