# ==============================================================================
# cells.tcl  Threshold-voltage mix of the final layout
# ==============================================================================

set odb   $::env(CHECK_ODB)
set limit 28.0

read_db $odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Count by flavour
# ------------------------------------------------------------------------------
# Fillers, taps and macros carry no logic and are left out. Their flavour
# follows the master's suffix (_L, _R, _SL).

set counts [dict create L 0 R 0 SL 0]
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        puts "unknown master $name ([$inst getName])"
        exit 1
    }
    dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "no standard cell found in $odb"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]

puts [format "%-8s %8s %8s" flavour cells share]
foreach flavour {L R SL} {
    set count [dict get $counts $flavour]
    puts [format "%-8s %8d %7.1f%%" [dict get {L LVT R RVT SL SLVT} $flavour] $count [expr {100.0 * $count / $total}]]
}
puts [format "%-8s %8d" logic $total]
puts [format "%-8s %8d" physical $physical]

set failed [expr {$share > $limit}]
puts [format "SLVT SHARE %s %.1f%% of %d cells, limit %.0f%%" [expr {$failed ? "FAIL" : "PASS"}] $share $total $limit]
exit $failed
