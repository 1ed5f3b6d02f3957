# ==============================================================================
# report_hold.tcl  Hold buffers by the pins that they protect
# ==============================================================================

# Hold buffers are the cells that repair names hold*. Each is classed by the
# pins that its output reaches through buffers: scan SI, functional D, macro
# pins, ports or other logic. Shift links are classed by where the two flops
# hang in the clock tree.

set odb_file [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc sink_classes {net depth} {
    set found {}
    if {$net eq "NULL" || $depth > 40} { return $found }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|HB)} $master] && ![string match clk* [$inst getName]]} {
            lappend found {*}[sink_classes [output_net $inst] [expr {$depth + 1}]]
        } elseif {[[$inst getMaster] isBlock]} {
            lappend found macro
        } elseif {[string match SDF* $master]} {
            lappend found [expr {$pin in {SI D} ? $pin : "flop"}]
        } else {
            lappend found logic
        }
    }
    if {[llength [$net getBTerms]]} { lappend found port }
    return $found
}

proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set source [driver $net]
        if {$source eq ""} { return "" }
        if {[string match ICG* [[$source getMaster] getName]]} { return [$source getName] }
        set net [input_net $source]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Buffers by class
# ------------------------------------------------------------------------------

set classes [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    dict incr classes [join [lsort -unique [sink_classes [output_net $inst] 0]] +]
}
puts "report_hold: $total hold buffers"
foreach key [lsort [dict keys $classes]] {
    puts [format "report_hold: class %-24s %6d" $key [dict get $classes $key]]
}

# ------------------------------------------------------------------------------
# Shift links
# ------------------------------------------------------------------------------

set links [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    set buffers 0
    set source ""
    while {$net ne "NULL" && $buffers < 50} {
        set source [driver $net]
        if {$source eq "" || ![regexp {^(BUF|HB)} [[$source getMaster] getName]]} break
        incr buffers
        set net [input_net $source]
    }
    if {$source eq "" || ![string match SDF* [[$source getMaster] getName]]} continue
    if {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        set kind same_leaf
    } elseif {[clock_group $source] eq [clock_group $inst]} {
        set kind same_group
    } else {
        set kind other_group
    }
    dict incr links $kind.links
    dict incr links $kind.buffers $buffers
}
foreach kind {same_leaf same_group other_group} {
    set count   [expr {[dict exists $links $kind.links] ? [dict get $links $kind.links] : 0}]
    set buffers [expr {[dict exists $links $kind.buffers] ? [dict get $links $kind.buffers] : 0}]
    puts [format "report_hold: shift links %-12s %6d with %6d buffers" $kind $count $buffers]
}
