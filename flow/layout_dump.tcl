# ==============================================================================
# layout_dump.tcl  Instance boxes for the layout picture
# ==============================================================================

read_db $::env(PICTURE_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(PICTURE_DUMP) w]

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" \
    [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# One line for each placed instance: kind, box in um and name
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    } else {
        set kind cell
    }
    puts $out [format "%s %.3f %.3f %.3f %.3f %s" $kind \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getName]]
}

close $out
