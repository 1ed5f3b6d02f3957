# ==============================================================================
# check_floorplan.tcl  Floorplan database against the floorplan settings
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set odb_file  $::env(CHECK_ODB)
set plan_file $::env(CHECK_SETTINGS)
set limits    [file join [file dirname [info script]] .. signoff dunedin_ime.limits.toml]
if {[info exists ::env(CHECK_LIMITS)]} {
    set limits $::env(CHECK_LIMITS)
}

read_plan $plan_file
read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc pass {message} {
    puts "ok    $message"
}

proc box_um {block box} {
    return [list [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]]
}

puts "check_floorplan: $odb_file against $plan_file"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
# At the floorplan the standard cells are still unplaced and utilization must
# sit within the tolerance of the plan. Once placed, repair may add up to the
# planned growth.

set core [$block getCoreArea]
set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set cell_area [expr {$cell_area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set utilization [expr {$cell_area / $core_area}]
set stage [expr {$unplaced ? "floorplan" : "placed"}]
set low  [expr {$::plan(utilization) - $::plan(utilization_tolerance)}]
set high [expr {$::plan(utilization) + $::plan(utilization_tolerance)}]
if {$stage eq "placed"} {
    set high [expr {$high + $::plan(utilization_growth)}]
}
set text [format "utilization %.1f%% at %s (allowed %.1f%% to %.1f%%)" \
    [expr {100 * $utilization}] $stage [expr {100 * $low}] [expr {100 * $high}]]
if {$utilization < $low || $utilization > $high} {
    fail $text
} else {
    pass $text
}

set width  [um $block [$core dx]]
set height [um $block [$core dy]]
if {abs($width - $::plan(core_width)) > 0.01 || abs($height - $::plan(core_height)) > 0.01} {
    fail [format "core is %.3f x %.3f um, the plan derives %.3f x %.3f um" $width $height $::plan(core_width) $::plan(core_height)]
} else {
    pass [format "core %.3f x %.3f um (aspect %.2f)" $width $height [expr {$height / $width}]]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set grid [$tech getManufacturingGrid]
set halo [dbu $block $::plan(macro_halo)]
set macros {}
foreach pair [plan_macros $block $::plan(bank_master) $::plan(bank_count)] {
    lappend macros [list {*}$pair $::plan(bank_orientation)]
}
foreach pair [plan_macros $block $::plan(sram_master) $::plan(sram_count)] {
    lappend macros [list {*}$pair [lindex $::plan(sram_orientations) [lindex $pair 0]]]
}

set before $failures
set rows [$block getRows]
foreach entry $macros {
    lassign $entry index inst orientation
    set name [$inst getName]
    set box [$inst getBBox]

    if {[$inst getOrient] ne $orientation} {
        fail "$name is [$inst getOrient], planned $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name at {[box_um $block $box]} is outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$name origin is off the manufacturing grid"
    }

    set halo_box [$inst getHalo]
    if {$halo_box eq "NULL"} {
        fail "$name has no halo"
    } elseif {min([$halo_box xMin], [$halo_box yMin], [$halo_box xMax], [$halo_box yMax]) < $halo} {
        fail "$name halo is under $::plan(macro_halo) um on some side"
    }
    set kept 1
    foreach row $rows {
        set rbox [$row getBBox]
        if {[$rbox xMin] < [$box xMax] + $halo && [$rbox xMax] > [$box xMin] - $halo
            && [$rbox yMin] < [$box yMax] + $halo && [$rbox yMax] > [$box yMin] - $halo} {
            set kept 0
            break
        }
    }
    if {!$kept} {
        fail "$name has a cell row inside its $::plan(macro_halo) um keep-out"
    }

    foreach other $macros {
        set peer [lindex $other 1]
        if {[string compare [$peer getName] $name] <= 0} continue
        set obox [$peer getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "$name overlaps [$peer getName]"
        }
    }
}
if {$failures == $before} {
    pass "[llength $macros] macros inside the core, fixed, apart, with halos and planned orientations"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set before $failures
set planned {}
foreach edge [dict keys $::plan(pin_plan)] {
    set layers [dict get $::plan(pin_plan) $edge layers]
    set names {}
    foreach group [plan_edge_groups $block $edge] {
        lappend names {*}[lindex $group 2]
    }
    lappend planned {*}$names

    set found {}
    foreach name $names {
        set bterm [$block findBTerm $name]
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            fail "$name has no pin"
            continue
        }
        set shape [lindex [[lindex $bpins 0] getBoxes] 0]
        set layer [[$shape getTechLayer] getName]
        switch $edge {
            west  { set on_edge [expr {[$shape xMin] == [$die xMin]}]; set key [expr {-[$shape yMin]}] }
            east  { set on_edge [expr {[$shape xMax] == [$die xMax]}]; set key [expr {-[$shape yMin]}] }
            north { set on_edge [expr {[$shape yMax] == [$die yMax]}]; set key [$shape xMin] }
            south { set on_edge [expr {[$shape yMin] == [$die yMin]}]; set key [$shape xMin] }
        }
        if {!$on_edge} {
            fail "$name is not on the $edge edge"
        }
        if {$layer ni $layers} {
            fail "$name is on $layer, the $edge edge uses $layers"
        }
        lappend found [list $key $name]
    }
    set order {}
    foreach pair [lsort -integer -index 0 $found] {
        lappend order [lindex $pair 1]
    }
    if {$order ne $names} {
        for {set i 0} {$i < [llength $names]} {incr i} {
            if {[lindex $order $i] ne [lindex $names $i]} break
        }
        fail "$edge pins out of order at position $i: found [lindex $order $i], planned [lindex $names $i]"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $planned} {
        fail "[$bterm getName] has no place in the pin plan"
    }
}
if {$failures == $before} {
    pass "[llength $planned] pins on their planned edges, layers and order"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set before $failures
set top_signal ""
set top_supply ""
if {[file exists $limits]} {
    set text [read [set channel [open $limits]]]
    close $channel
    regexp {top_layer\s*=\s*"([^"]+)"} $text -> top_signal
    regexp {top_supply_layer\s*=\s*"([^"]+)"} $text -> top_supply
}
if {$top_signal eq ""} {
    fail "no routing.top_layer in $limits"
} else {
    set top_level [[$tech findLayer $top_signal] getRoutingLevel]
    foreach layer $::plan(signal_layers) {
        if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
            fail "signal layer $layer is above $top_signal"
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                    fail "[$bterm getName] has a pin on [[$shape getTechLayer] getName]"
                }
            }
        }
    }
}
foreach layer $::plan(supply_only_layers) {
    if {$layer in $::plan(signal_layers)} {
        fail "$layer is listed for both signals and supplies"
    }
}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        fail "no $net supply pin"
        continue
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    if {$top_supply ne "" && $top_supply ni $layers} {
        fail "$net pins are on [lsort -unique $layers], not $top_supply"
    }
}
if {$failures == $before} {
    pass "signals up to $top_signal, supply pins on $top_supply"
}

# ------------------------------------------------------------------------------
# Scan and clock entry
# ------------------------------------------------------------------------------

set before $failures
foreach base $::plan(scan_ports) {
    if {[catch {plan_port_bits $block $base} message]} {
        fail $message
    }
}
set scan_en [$block findBTerm scan_en]
set plain 0
set unhooked 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        incr plain
    } elseif {[string match SDF* $master] && $scan_en ne "NULL"} {
        set se [$inst findITerm SE]
        if {[$se getNet] eq "NULL"} {
            incr unhooked
        }
    }
}
if {$plain} {
    fail "$plain flops have no scan twin"
}
if {$unhooked} {
    fail "$unhooked scan flops have SE open"
}

set reach [dbu $block $::plan(clock_gate_reach)]
set gates [plan_root_clock_gates $block]
foreach pair $gates {
    lassign $pair gate port
    lassign [plan_pin_centre [$block findBTerm $port]] pin_x pin_y
    set box [$gate getBBox]
    set distance [expr {max(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x), abs(([$box yMin] + [$box yMax]) / 2 - $pin_y))}]
    if {![$gate isPlaced] || $distance > $reach} {
        fail "root clock gate [$gate getName] is [format %.1f [um $block $distance]] um from $port"
    }
}
if {$failures == $before} {
    pass "scan ports present, every flop scan-ready, [llength $gates] root clock gates at the clock entry"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: clean"
