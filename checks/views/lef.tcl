# ==============================================================================
# lef.tcl  Abstract of the block against the kit's technology LEF
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

judge lef {
    need_file $::env(VIEW_LEF)
    read_lef $::env(TECH_LEF)
    read_lef $::env(VIEW_LEF)
    set master [[ord::get_db] findMaster dunedin_ime]
    if {$master eq "NULL"} { error "[file tail $::env(VIEW_LEF)] has no macro dunedin_ime" }
    if {[$master getType] ne "BLOCK"} { lappend ::failures "class [$master getType], not BLOCK" }
    set width  [$master getWidth]
    set height [$master getHeight]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]

    # Signal pins
    set counts {}
    set absent {}
    set astray {}
    foreach bit [port_bits [netlist_ports $::env(VIEW_NETLIST) dunedin_ime]] {
        lassign $bit name direction
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL" || [string tolower [$mterm getIoType]] ne $direction} {
            lappend absent $name
            continue
        }
        set edge ""
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                if {[$box xMin] <= 0}       { set edge west }
                if {[$box xMax] >= $width}  { set edge east }
                if {[$box yMin] <= 0}       { set edge south }
                if {[$box yMax] >= $height} { set edge north }
                if {$edge ne ""} break
            }
            if {$edge ne ""} break
        }
        if {$edge eq ""} {
            lappend astray $name
            continue
        }
        dict incr counts "$edge [$layer getName]"
    }
    if {[llength $absent]} { lappend ::failures "[llength $absent] pins missing or turned ([lrange $absent 0 4])" }
    if {[llength $astray]} { lappend ::failures "[llength $astray] pins off the outline ([lrange $astray 0 4])" }
    foreach key [lsort [dict keys $counts]] {
        puts [format "pins  %-6s %-3s %4d" {*}$key [dict get $counts $key]]
    }

    # Supply pins
    foreach {name use} {VDD POWER VSS GROUND} {
        set mterm [$master findMTerm $name]
        set straps 0
        if {$mterm ne "NULL" && [$mterm getSigType] eq $use} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} { incr straps }
                }
            }
        }
        if {!$straps} { lappend ::failures "no $use pin $name on M9" }
        puts "supply $name $straps straps on M9"
    }

    # Obstructions on every routing layer up to M9
    set covered {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL"} { dict set covered [[$box getTechLayer] getName] 1 }
    }
    set open {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 9} continue
        if {![dict exists $covered [$layer getName]]} { lappend open [$layer getName] }
    }
    if {[llength $open]} { lappend ::failures "no obstruction on [join $open {, }]" }

    set ::summary [format "%.3f x %.3f um, %d signal pins on the outline, VDD and VSS on M9, obstructions M1 to M9" \
        [expr {double($width) / $micron}] [expr {double($height) / $micron}] [tcl::mathop::+ 0 {*}[dict values $counts]]]
}
