# ==============================================================================
# ci_checks.tcl  Placement gate on constraints, macros and supplies
# ==============================================================================

set mode     $::env(CHECK_MODE)
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set sdc_file [file join [file dirname [info script]] .. constraints $mode.sdc]
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_file $::env(CHECK_SDC)
}
set failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc pass {message} {
    puts "ok    $message"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
set block [ord::get_db_block]
puts "ci_checks: $mode mode on $odb_file"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# OpenSTA only warns when a pattern matches nothing, so each object query is
# wrapped to stop on the first empty pattern instead.

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::original_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set flags [lrange $args 0 end-1]
        if {[llength $args] && "-of_objects" ni $flags && "-quiet" ni $flags} {
            foreach pattern [lindex $args end] {
                if {![llength [::original_COMMAND -quiet {*}$flags $pattern]]} {
                    error "COMMAND $pattern matches nothing"
                }
            }
        }
        return [::original_COMMAND {*}$args]
    }]
}

if {[catch {read_sdc $sdc_file} message]} {
    fail "[file tail $sdc_file]: $message"
} else {
    pass "[file tail $sdc_file] read, every object query matched"
}

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# in shift mode the registers behind the gates would look unclocked. The gates
# are opened by ENA instead for this check only; sign-off times them unaided.
if {$mode eq "shift"} {
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set_case_analysis 0 [get_pins [$inst getName]/SE]
        }
    }
}

set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach problem $problems {
    fail "check_setup: [lindex $problem 0]"
    foreach object [lrange $problem 1 10] {
        puts "        $object"
    }
}
if {![llength $problems]} {
    pass "check_setup clean: no unconstrained endpoint, unclocked register or missing port delay"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set before $failures
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        fail "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < [$box xMax] && [$box xMin] < [$rbox xMax] && [$rbox yMin] < [$box yMax] && [$box yMin] < [$rbox yMax]} {
            fail "$name sits on the cell row [$row getName]"
            break
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] && [$mbox xMin] < [$box xMax] && [$box yMin] < [$mbox yMax] && [$mbox yMin] < [$box yMax]} {
            fail "fixed cell [$inst getName] overlaps [$macro getName]"
        }
    }
}
if {$failures == $before} {
    pass "[llength $macros] macros fixed inside the core, on grid, clear of rows and of each other"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set before $failures
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            if {!$open_pins} {
                puts "        first: [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr open_pins
        }
    }
}
if {$open_pins} {
    fail "$open_pins supply pins are unconnected"
}
# Cells are not on their rows before detailed placement, so only fixed
# instances (macros, taps, root clock gates) are held to the grid there.
set grid_flags [expr {[string match *3_3_place_gp* $odb_file] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_flags} message]} {
        fail "check_power_grid $net: $message"
    }
}
if {$failures == $before} {
    pass "every supply pin connected, VDD and VSS grids whole"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "ci_checks: $mode mode, $failures failures"
    exit 1
}
puts "ci_checks: $mode mode clean"
