# ==============================================================================
# route_masters.tcl  Masters of the ECO stage's swaps as the router saw them
# ==============================================================================

read_db $::env(ROUTE_MASTERS_ODB)
set block [ord::get_db_block]

set swaps [open $::env(ROUTE_MASTERS_SWAPS)]
set out   [open $::env(ROUTE_MASTERS_OUT) w]
set count 0
while {[gets $swaps line] >= 0} {
    # split keeps the backslashes of escaped names, which a list read drops
    set fields [split $line " "]
    set name   [lindex $fields 0]
    set inst   [$block findInst $name]
    if {$inst eq "NULL"} {
        error "route_masters: $name is not in [file tail $::env(ROUTE_MASTERS_ODB)]"
    }
    puts $out "$name [[$inst getMaster] getName] [lindex $fields 1]"
    incr count
}
close $swaps
close $out
puts "route_masters: $count swapped cells listed"
