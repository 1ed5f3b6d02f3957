# ==============================================================================
# report_size.tcl  Synthesized cell counts and area for the core size
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]
read_plan [file join [file dirname [info script]] floorplan_settings.tcl]

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db    [ord::get_db]

proc area {block master} {
    return [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}

set counts [dict create flops 0 gates 0 logic 0 macros 0]
set areas  [dict create flops 0.0 scan 0.0 gates 0.0 logic 0.0 macros 0.0]
set flavours [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master getType] eq "BLOCK"} {
        set kind macros
    } elseif {[string match DFF* $name] || [string match SDF* $name]} {
        set kind flops
        set twin $master
        if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
            set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
        }
        dict set areas scan [expr {[dict get $areas scan] + [area $block $twin]}]
    } elseif {[string match ICG* $name]} {
        set kind gates
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [area $block $master]}]
    if {$kind ne "macros" && [regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
    }
}

set cells [expr {[dict get $counts flops] + [dict get $counts gates] + [dict get $counts logic]}]
set plain [expr {[dict get $areas flops] + [dict get $areas gates] + [dict get $areas logic]}]
set scan  [expr {[dict get $areas scan] + [dict get $areas gates] + [dict get $areas logic]}]

puts ""
puts "| group        | cells  | area (um2) |"
puts "|--------------|--------|------------|"
foreach kind {flops gates logic macros} label {"flops" "clock gates" "logic" "macros"} {
    puts [format "| %-12s | %6d | %10.1f |" $label [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "| %-12s | %6d | %10.1f |" "cells" $cells $plain]
puts [format "| %-12s | %6s | %10.1f |" "cells, scan" "" $scan]
puts ""
foreach flavour {L R SL} {
    set share [expr {[dict exists $flavours $flavour] ? 100.0 * [dict get $flavours $flavour] / $cells : 0}]
    puts [format "Vt %-2s %5.1f%% of cells" $flavour $share]
}
puts ""
set utilization [expr {($scan + $::plan(macro_area)) / ($::plan(core_width) * $::plan(core_height))}]
puts [format "cell_area for the settings: %.1f um2" $scan]
puts [format "at the current core (%.3f x %.3f um) this netlist starts at %.1f%%" \
    $::plan(core_width) $::plan(core_height) [expr {100 * $utilization}]]
