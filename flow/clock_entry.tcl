# ==============================================================================
# clock_entry.tcl  Root clock gates placed beside the clock pins
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]
read_plan [file join [file dirname [info script]] floorplan_settings.tcl]

set block [ord::get_db_block]
set reach [dbu $block $::plan(clock_gate_reach)]

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# Taps and macros are the only placed cells at this point. Occupied spans are
# kept per row height, and each gate takes the free legal spot nearest its pin.

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base   [[[lindex [$block getRows] 0] getBBox] yMin]
set occupied [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set first [expr {$row_base + (([$box yMin] - $row_base) / $row_height) * $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}

proc is_free {occupied y x0 x1} {
    if {![dict exists $occupied $y]} {
        return 1
    }
    foreach span [dict get $occupied $y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Root gates
# ------------------------------------------------------------------------------

set gates [plan_root_clock_gates $block]
foreach pair $gates {
    lassign $pair gate port
    lassign [plan_pin_centre [$block findBTerm $port]] pin_x pin_y
    set width [[$gate getMaster] getWidth]

    set rows {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set distance [expr {abs(([$rbox yMin] + [$rbox yMax]) / 2 - $pin_y)}]
        if {$distance > $reach} continue
        lappend rows [list $distance $row]
    }

    set done 0
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry row_distance row
        set rbox [$row getBBox]
        set site [[$row getSite] getWidth]
        set first [expr {round(double($pin_x - $width / 2 - [$rbox xMin]) / $site)}]
        for {set step 0} {$step * $site + $row_distance <= $reach && !$done} {incr step} {
            foreach k [list [expr {$first + $step}] [expr {$first - $step}]] {
                set x [expr {[$rbox xMin] + $k * $site}]
                if {$x < [$rbox xMin] || $x + $width > [$rbox xMax]} continue
                if {![is_free $occupied [$rbox yMin] $x [expr {$x + $width}]]} continue
                $gate setOrient [$row getOrient]
                $gate setLocation $x [$rbox yMin]
                $gate setPlacementStatus FIRM
                dict lappend occupied [$rbox yMin] [list $x [expr {$x + $width}]]
                set done 1
                break
            }
        }
        if {$done} break
    }
    if {!$done} {
        error "clock_entry: no free site for [$gate getName] within $::plan(clock_gate_reach) um of $port"
    }
    lassign [$gate getLocation] x y
    puts "clock_entry: [$gate getName] at [um $block $x] [um $block $y] beside $port"
}
puts "clock_entry: [llength $gates] root clock gates placed"
