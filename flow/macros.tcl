# ==============================================================================
# macros.tcl  Keystream banks and write buffers, placed by plan
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]
read_plan [file join [file dirname [info script]] floorplan_settings.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lx [um $block [$core xMin]]
set core_ly [um $block [$core yMin]]
set core_ux [um $block [$core xMax]]
set core_uy [um $block [$core yMax]]
set field_ux [expr {$core_ux - $::plan(east_strip)}]
set halo [dbu $block $::plan(macro_halo)]

# ------------------------------------------------------------------------------
# Keystream banks
# ------------------------------------------------------------------------------
# Four columns of two under the north strip, pins to the west, each column
# with its pin channel on its west side.

set banks [plan_macros $block $::plan(bank_master) $::plan(bank_count)]
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width  [um $block [$bank_master getWidth]]
set bank_height [um $block [$bank_master getHeight]]
set columns [expr {$::plan(bank_count) / 2}]
set bank_top [expr {$core_uy - $::plan(north_strip)}]

foreach pair $banks {
    lassign $pair index inst
    set column [expr {$index / 2}]
    set x [expr {$field_ux - ($columns - $column) * $bank_width - ($columns - 1 - $column) * $::plan(bank_channel)}]
    if {$index % 2 == 0} {
        set y [expr {$bank_top - $bank_height}]
    } else {
        set y [expr {$bank_top - 2 * $bank_height - $::plan(bank_gap)}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $::plan(bank_orientation)
}

# ------------------------------------------------------------------------------
# Write buffers
# ------------------------------------------------------------------------------
# Side by side on the south edge, facing each other across the channel.

set srams [plan_macros $block $::plan(sram_master) $::plan(sram_count)]
set sram_master [[lindex $srams 0 1] getMaster]
set sram_width [um $block [$sram_master getWidth]]

foreach pair $srams {
    lassign $pair index inst
    set x [expr {$field_ux - ($::plan(sram_count) - $index) * $sram_width - ($::plan(sram_count) - 1 - $index) * $::plan(sram_channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $core_ly] \
        -orientation [lindex $::plan(sram_orientations) $index]
}

# ------------------------------------------------------------------------------
# Halos and status
# ------------------------------------------------------------------------------

foreach pair [concat $banks $srams] {
    set inst [lindex $pair 1]
    if {[$inst getHalo] eq "NULL"} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
    $inst setPlacementStatus LOCKED
    puts "macro [$inst getName] [$inst getOrient] at [um $block [lindex [$inst getLocation] 0]] [um $block [lindex [$inst getLocation] 1]]"
}
