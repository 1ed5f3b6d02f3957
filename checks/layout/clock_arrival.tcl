# ==============================================================================
# clock_arrival.tcl  Insertion delay and port-register skew, one mode and corner
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set odb     $::env(CHECK_ODB)
set spef    $::env(CHECK_SPEF)
set project [file normalize [file join [file dirname [info script]] .. ..]]

# The macros have one view, which every corner reads.
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
set files $::env($libraries)
if {$corner eq "typical"} {
    lappend files {*}$::env(ADDITIONAL_LIBS)
}
foreach file $files {
    read_liberty $file
}
read_db $odb
read_spef $spef

set ::clock_tree_built 1
read_sdc [file join $project constraints $mode.sdc]

# OpenSTA passes no clock edge through a clock gate whose SE or ENA is held
# at 1, so in shift mode the registers behind the gates would look unclocked.
# The port's constant is replaced by 1 on every flop's SE and 0 on every
# gate's SE, which leaves the gates timed through ENA, on the same clock path
# through the cell.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    foreach inst [get_cells *] {
        set cell [get_property $inst ref_name]
        if {![regexp {^(ICG|SDF)} $cell]} continue
        foreach inst_pin [get_pins -of_objects $inst] {
            if {[get_property $inst_pin lib_pin_name] ne "SE"} continue
            set_case_analysis [expr {[string match ICG* $cell] ? 0 : 1}] $inst_pin
        }
    }
}

# ------------------------------------------------------------------------------
# Register clock pins by clock
# ------------------------------------------------------------------------------
# Each register's arrival is the mean of its early and late rise at the clock
# pin. Clock gates and macros are left out, as they are no sinks of the tree.

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {[catch {expr {($early + $late) / 2.0}} time]} {
        return "none"
    }
    return $time
}

set arrivals {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(DFF|SDF)} $cell]} continue
    set clocks [get_property $pin clocks]
    set time [arrival $pin]
    if {[llength $clocks] != 1 || ![string is double -strict $time] || abs($time) > 1e6} {
        incr unclocked
        continue
    }
    dict lappend arrivals [get_property [lindex $clocks 0] full_name] [list [get_full_name $pin] $time]
}

# ------------------------------------------------------------------------------
# Registers on port paths
# ------------------------------------------------------------------------------

# A register is on a port path when a timed path joins it to the port. Each
# port's paths are found once, one per register.

set clock_ports {core_clk cfg_clk}
set port_registers {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set side endpoint
    } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set side startpoint
    }
    foreach path $paths {
        set pin [get_property $path $side]
        if {[get_property $pin is_port]} continue
        set inst [get_cells -of_objects $pin]
        if {![regexp {^(DFF|SDF)} [get_property $inst ref_name]]} continue
        dict set port_registers [get_full_name $inst]/CLK $name
    }
}

# ------------------------------------------------------------------------------
# Figures and verdict
# ------------------------------------------------------------------------------
# A port register may stand 5% of its period or 30 ps from the clock's mean,
# whichever is larger.

set failed 0
puts [format "%-9s %-7s %-5s %-8s %8s %8s %8s %8s %6s %10s %8s" mode corner verdict clock min_ps mean_ps max_ps skew_ps ports worst_ps bound_ps]
dict for {clock entries} $arrivals {
    set times [lmap entry $entries { lindex $entry 1 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set period [get_property [get_clocks $clock] period]
    set bound [expr {max(0.05 * $period, 30.0)}]

    set worst 0.0
    set worst_pin ""
    set count 0
    foreach entry $entries {
        lassign $entry pin time
        if {![dict exists $port_registers $pin]} continue
        incr count
        set off [expr {$time - $mean}]
        if {abs($off) > abs($worst)} { set worst $off; set worst_pin $pin }
    }
    set verdict [expr {abs($worst) > $bound ? "FAIL" : "pass"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "%-9s %-7s %-5s %-8s %8.1f %8.1f %8.1f %8.1f %6d %+10.1f %8.1f" $mode $corner $verdict $clock \
              [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
              [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $count $worst $bound]
    if {$worst_pin ne ""} {
        puts "  farthest port register $worst_pin ([dict get $port_registers $worst_pin])"
    }
}
if {![dict size $arrivals]} {
    puts "no register clock pin was found"
    set failed 1
}
if {$unclocked} {
    puts "$unclocked registers have no single clock arriving"
    set failed 1
}
puts [expr {$failed ? "CLOCK ARRIVAL FAIL $mode $corner" : "CLOCK ARRIVAL PASS $mode $corner"}]
exit $failed
