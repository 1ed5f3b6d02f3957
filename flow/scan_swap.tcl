# ==============================================================================
# scan_swap.tcl  Plain flops swapped for their scan twins
# ==============================================================================

# scan_replace fails on this kit, so each DFFHQNxN becomes SDFHxN of the same
# threshold flavour by hand. SE goes to scan_en. SI stays open until the
# chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en connect $scan_en_net
}

set swapped [dict create]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
        lappend flops [list $inst SDFH${drive}_ASAP7_75t_$flavour]
    }
}

foreach pair $flops {
    lassign $pair inst twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: no master $twin_name for [$inst getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_en_net
    dict incr swapped $twin_name
}

dict for {master count} $swapped {
    puts [format "scan_swap: %6d x %s" $count $master]
}
puts "scan_swap: [llength $flops] flops swapped"

set others {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        lappend others [$inst getName]
    }
}
if {[llength $others]} {
    puts "scan_swap: [llength $others] flops have no scan twin, for example [lindex $others 0]"
}
