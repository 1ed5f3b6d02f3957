# ==============================================================================
# eco_apply.tcl  ECO swaps applied to the routed database
# ==============================================================================

read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]

set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
    # split keeps the backslashes of escaped names, which a list read drops
    set fields [split $line " "]
    set name   [lindex $fields 0]
    set master [lindex $fields 1]
    set inst       [$block findInst $name]
    set new_master [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new_master eq "NULL"} {
        error "eco_apply: cannot swap $name to $master"
    }
    $inst swapMaster $new_master
    incr count
}
close $swaps

write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco_apply: $count cells swapped"
