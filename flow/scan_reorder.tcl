# ==============================================================================
# scan_reorder.tcl  Scan chains reordered by clock leaf after the tree
# ==============================================================================

# The chains are stitched at placement, before the tree exists, so a chain
# steps between clock leaves and between clock-gate groups at random. Run
# full-2 needed 1.9 hold buffers on every shift link between two groups and
# 0.3 on every link between two leaves of one group, against none between
# flops on one leaf. Each chain keeps its flops, and they are put in order of
# group, then leaf, then their place in the stitched chain.

set block [ord::get_db_block]

proc ime_scan_output {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

# SI pins reached from a net through buffers only
proc ime_scan_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[string match BUF* $master] && ![string match scan_out_buffer* [$inst getName]]} {
                lappend nets [ime_scan_output $inst Y]
            }
        }
    }
    return $found
}

# The clock gate that a flop hangs from, or the port
proc ime_scan_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        set net $next
    }
    return ""
}

set links_before [dict create same_leaf 0 same_group 0 other_group 0]
set links_after  [dict create same_leaf 0 same_group 0 other_group 0]

proc ime_scan_count {counts chain} {
    set previous ""
    foreach flop $chain {
        if {$previous ne ""} {
            if {[[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
                dict incr counts same_leaf
            } elseif {[ime_scan_group $previous] eq [ime_scan_group $flop]} {
                dict incr counts same_group
            } else {
                dict incr counts other_group
            }
        }
        set previous $flop
    }
    return $counts
}

for {set k 0} {$k < 8} {incr k} {

    # Chain as stitched
    set head_net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set first [ime_scan_next $head_net]
    if {[llength $first] != 1} { error "scan_reorder: scan_in\[$k\] reaches [llength $first] SI pins" }
    set head_net [[[lindex $first 0] findITerm SI] getNet]
    set chain {}
    set seen [dict create]
    set flop [lindex $first 0]
    while {$flop ne ""} {
        if {[dict exists $seen [$flop getName]]} { error "scan_reorder: chain $k loops at [$flop getName]" }
        dict set seen [$flop getName] 1
        lappend chain $flop
        set next [ime_scan_next [ime_scan_output $flop QN]]
        if {[llength $next] > 1} { error "scan_reorder: [$flop getName] feeds [llength $next] SI pins" }
        set flop [lindex $next 0]
    }
    set tail_buffer [$block findInst "scan_out_buffer_$k"]
    if {$tail_buffer eq "NULL"} { error "scan_reorder: scan_out_buffer_$k is missing" }
    if {[[$tail_buffer findITerm A] getNet] ne [ime_scan_output [lindex $chain end] QN]} {
        error "scan_reorder: chain $k does not end on scan_out_buffer_$k"
    }
    set links_before [ime_scan_count $links_before $chain]

    # Order of group, leaf and stitched place
    set place 0
    set leaf_places [dict create]
    set group_places [dict create]
    foreach flop $chain {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        set group [ime_scan_group $flop]
        dict lappend leaf_places $leaf $place
        dict lappend group_places $group $place
        set flop_leaf([$flop getName]) $leaf
        set flop_group([$flop getName]) $group
        set flop_place([$flop getName]) $place
        incr place
    }
    set keyed {}
    foreach flop $chain {
        set name [$flop getName]
        set group_key [tcl::mathop::+ {*}[dict get $group_places $flop_group($name)]]
        set group_key [expr {double($group_key) / [llength [dict get $group_places $flop_group($name)]]}]
        set leaf_key [tcl::mathop::+ {*}[dict get $leaf_places $flop_leaf($name)]]
        set leaf_key [expr {double($leaf_key) / [llength [dict get $leaf_places $flop_leaf($name)]]}]
        lappend keyed [list $group_key $leaf_key $flop_place($name) $flop]
    }
    set ordered {}
    foreach entry [lsort -real -index 0 [lsort -real -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }

    # Stitch again
    foreach flop $ordered {
        [$flop findITerm SI] disconnect
    }
    set previous $head_net
    foreach flop $ordered {
        [$flop findITerm SI] connect $previous
        set previous [ime_scan_output $flop QN]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            [$flop findITerm QN] connect $previous
        }
    }
    [$tail_buffer findITerm A] disconnect
    [$tail_buffer findITerm A] connect $previous
    set links_after [ime_scan_count $links_after $ordered]
}

# Buffers left without loads
set removed 1
set dropped 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [ime_scan_output $inst Y]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} continue
        odb::dbInst_destroy $inst
        if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
        incr removed
        incr dropped
    }
}

puts "scan_reorder: links before $links_before"
puts "scan_reorder: links after  $links_after"
puts "scan_reorder: $dropped buffers left without loads removed"
