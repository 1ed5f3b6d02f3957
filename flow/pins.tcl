# ==============================================================================
# pins.tcl  Port pins placed by edge and order
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]
read_plan [file join [file dirname [info script]] floorplan_settings.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Pin length from the layer's minimum area, rounded up to an even grid step.
proc pin_shape {block layer} {
    set width  [$layer getWidth]
    set length [expr {max(2 * $width, int(ceil([$layer getArea] * [$block getDbUnitsPerMicron] ** 2 / $width)))}]
    set length [expr {$length + $length % 2}]
    return [list $width $length]
}

# Nearest track of a layer to a coordinate, along x or y.
proc snap_to_track {block layer axis value} {
    set grid [$block findTrackGrid $layer]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set k [expr {max(0, min($count - 1, round(double($value - $origin) / $step)))}]
    return [expr {$origin + $k * $step}]
}

set placed {}
foreach edge [dict keys $::plan(pin_plan)] {
    set layers {}
    foreach name [dict get $::plan(pin_plan) $edge layers] {
        lappend layers [$tech findLayer $name]
    }
    set slot 0
    foreach group [plan_edge_groups $block $edge] {
        lassign $group from to names
        set count [llength $names]
        set i 0
        foreach name $names {
            set fraction [expr {$count > 1 ? $from + ($to - $from) * $i / ($count - 1.0) : ($from + $to) / 2.0}]
            set layer [lindex $layers [expr {$slot % [llength $layers]}]]
            lassign [pin_shape $block $layer] width length
            if {$edge in {north south}} {
                set x [expr {[$core xMin] + $fraction * ([$core xMax] - [$core xMin])}]
                set x [snap_to_track $block $layer x $x]
                set y [expr {$edge eq "north" ? [$die yMax] - $length / 2 : [$die yMin] + $length / 2}]
                set size [list $width $length]
            } else {
                set y [expr {[$core yMax] - $fraction * ([$core yMax] - [$core yMin])}]
                set y [snap_to_track $block $layer y $y]
                set x [expr {$edge eq "west" ? [$die xMin] + $length / 2 : [$die xMax] - $length / 2}]
                set size [list $length $width]
            }
            place_pin -pin_name $name -layer [$layer getName] \
                -location [list [um $block $x] [um $block $y]] \
                -pin_size [list [um $block [lindex $size 0]] [um $block [lindex $size 1]]] \
                -force_to_die_boundary
            lappend placed $name
            incr i
            incr slot
        }
    }
}

# ------------------------------------------------------------------------------
# Every signal port must have a place in the plan
# ------------------------------------------------------------------------------

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins: ports with no place in the pin plan: [lrange $missing 0 19]"
}
puts "pins: placed [llength $placed] ports"
