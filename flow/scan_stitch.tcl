# ==============================================================================
# scan_stitch.tcl  Eight scan chains stitched by placement
# ==============================================================================

# Chain 0 holds the cfg_clk flops and chains 1 to 7 share the core_clk flops,
# so no chain crosses a clock and none needs a lockup latch. SDFH has only
# QN, so every chain inverts from flop to flop.

set block [ord::get_db_block]
set band  [expr {10 * [$block getDbUnitsPerMicron]}]

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------
# Each clock net is followed through clock gates, buffers and inverters.

proc clock_sinks {net} {
    set flops {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

# A chain runs down the west half of its strip and back up the east half, in
# 10 um bands walked alternately east and west, so that both of its ends lie
# at the north edge beside the scan pins.
proc loop_order {flops band} {
    set xs {}
    foreach flop $flops {
        lappend xs [lindex [$flop getLocation] 0]
    }
    set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set down {}
    set up {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        if {$x < $middle} {
            lappend down [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $flop]
        } else {
            lappend up [list $row [expr {$row % 2 ? -$x : $x}] $flop]
        }
    }
    set ordered {}
    foreach half [list $down $up] {
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

# Flops sorted west to east and cut into equal strips.
proc strips {flops count} {
    set keyed {}
    foreach flop $flops {
        lappend keyed [list [lindex [$flop getLocation] 0] $flop]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    set total [llength $sorted]
    set result {}
    for {set k 0} {$k < $count} {incr k} {
        lappend result [lrange $sorted [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    }
    return $result
}

set core_flops [clock_sinks [[$block findBTerm core_clk] getNet]]
set cfg_flops  [clock_sinks [[$block findBTerm cfg_clk] getNet]]

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[llength $core_flops] + [llength $cfg_flops] != $scan_flops} {
    error "scan_stitch: traced [llength $core_flops] core_clk and [llength $cfg_flops] cfg_clk flops of $scan_flops"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set chains [list [loop_order $cfg_flops $band]]
foreach strip [strips $core_flops 7] {
    lappend chains [loop_order $strip $band]
}

proc output_net {block inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $net
    }
    return $net
}

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set k 0} {$k < 8} {incr k} {
    set chain [lindex $chains $k]
    if {![llength $chain]} {
        error "scan_stitch: chain $k is empty"
    }
    # The port gets a buffer of its own, as every other input has from
    # buffer_ports, which skips ports without loads. Run full-3 left
    # scan_in[7] on the first flop's SI pin with no buffer between.
    set port_net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set in_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$k"]
    set previous [odb::dbNet_create $block "scan_in_${k}_buffered"]
    lassign [[lindex $chain 0] getLocation] x y
    $in_buffer setLocation $x $y
    $in_buffer setPlacementStatus PLACED
    [$in_buffer findITerm A] connect $port_net
    [$in_buffer findITerm Y] connect $previous
    foreach flop $chain {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [output_net $block $flop]
    }

    # The RTL ties scan_out low until now. The tie goes with its net.
    set port [$block findBTerm "scan_out\[$k\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $tied
                break
            }
        }
    }

    # The last flop's output also drives logic, so the port gets a buffer of
    # its own and its load stays off the functional net.
    set last   [lindex $chain end]
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$k"]
    set name   "scan_out\[$k\]"
    if {[$block findNet $name] ne "NULL"} {
        set name "scan_out_${k}_port"
    }
    set out [odb::dbNet_create $block $name]
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out
    $port connect $out
    puts [format "scan_stitch: chain %d  %5d flops" $k [llength $chain]]
}

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------
# Left to repair, the scan_en net got buffers with up to 85 loads spread over
# the write buffer, and sign-off found 354 ps of slew there against 320 ps.
# The tree is built here by region instead: leaves of at most 24 loads in
# 16 um squares, branches of at most 12 leaves in 48 um squares, and trunks
# of at most 12 branches in 110 um squares, fed from the port buffer.

proc scan_en_level {block loads size limit master prefix} {
    set dbu  [$block getDbUnitsPerMicron]
    set side [expr {$size * $dbu}]
    set bins [dict create]
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend bins "[expr {$x / $side}],[expr {$y / $side}]" [list $x $y $iterm]
    }
    set outputs {}
    set index 0
    foreach key [lsort [dict keys $bins]] {
        set members [lsort -integer -index 0 [lsort -integer -index 1 [dict get $bins $key]]]
        for {set start 0} {$start < [llength $members]} {incr start $limit} {
            set group [lrange $members $start [expr {$start + $limit - 1}]]
            set sx 0
            set sy 0
            foreach entry $group {
                incr sx [lindex $entry 0]
                incr sy [lindex $entry 1]
            }
            set name   "${prefix}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set net    [odb::dbNet_create $block $name]
            $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            $buffer setPlacementStatus PLACED
            foreach entry $group {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm Y] connect $net
            lappend outputs [$buffer findITerm A]
            incr index
        }
    }
    return $outputs
}

# Placement has already buffered the net. Those buffers go, and the port's
# own input buffer feeds the new tree.
set scan_en_net [[$block findBTerm scan_en] getNet]
set port_loads [$scan_en_net getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set scan_en_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set loads {}
set old_buffers {}
set nets [list $scan_en_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match INV* $master]} {
            error "scan_stitch: an inverter ([$inst getName]) on the scan_en tree"
        } else {
            lappend loads $iterm
        }
    }
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}
set level_loads [llength $loads]
puts "scan_stitch: [llength $old_buffers] placement buffers taken off scan_en"
set loads [scan_en_level $block $loads 16  24 [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]  scan_en_leaf]
set leaf_count [llength $loads]
set loads [scan_en_level $block $loads 48  12 [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]  scan_en_branch]
set branch_count [llength $loads]
set loads [scan_en_level $block $loads 110 12 [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] scan_en_trunk]
foreach iterm $loads { $iterm connect $scan_en_net }
puts "scan_stitch: scan_en drives $level_loads pins through $leaf_count leaves, $branch_count branches and [llength $loads] trunks"

# Port buffers from global placement arrive without supplies.
global_connect
