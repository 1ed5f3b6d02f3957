# ==============================================================================
# post_cts.tcl  After the tree: macro clock pins, cfg_clk balance, port
#               budgets from the built tree, timing repair
# ==============================================================================

# ORFS sources this file inside a procedure, and the balance procedures
# below share these variables.
global block dbu bx by port_net balance_master added

set block [ord::get_db_block]
write_db $::env(RESULTS_DIR)/4_0_tree.odb

proc ime_is_register {inst} {
    return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc ime_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The clock port that a tree net hangs from through buffers only, or "" where
# a clock gate or anything else stands between.
proc ime_tree_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [ime_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ------------------------------------------------------------------------------
# Leaf nets are tree nets that reach register clock pins and hang from the
# port without a gate between. A macro pin joins the nearest leaf net. Where
# that leaf is far off, which is the case for the write buffers because most
# flops near them sit behind clock gates, the pin gets a buffer of its own
# beside it, of the leaves' size and fed from the net that feeds the leaves,
# so that it sees the leaves' insertion delay without their long wire.

set leaves {}
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver [ime_driver $net]
    if {$driver eq ""} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [ime_is_register [$iterm getInst]]} { incr sinks }
    }
    if {!$sinks} continue
    set port [ime_tree_port $net]
    if {$port eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    dict lappend leaves $port [list $net $x $y]
    dict set leaf_nets [$net getName] $port
}
foreach port [dict keys $leaves] {
    puts "post_cts: $port has [llength [dict get $leaves $port]] ungated leaf nets"
}

# Nets that feed leaf buffers, with the place of each leaf buffer
set feeders {}
foreach port [dict keys $leaves] {
    foreach leaf [dict get $leaves $port] {
        lassign $leaf net x y
        set buffer [[ime_driver $net] getInst]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict lappend feeders $port [list [$iterm getNet] $x $y [[$buffer getMaster] getName]]
            }
        }
    }
}

set dbu        [$block getDbUnitsPerMicron]
set leaf_reach [expr {20 * $dbu}]
set own_buffer 0
set own_buffers {}
foreach entry $::ime_macro_clock_pins {
    lassign $entry inst_name pin_name port
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box   [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $leaves $port]} { error "post_cts: no ungated leaf net of $port for $inst_name/$pin_name" }

    set best ""
    foreach leaf [dict get $leaves $port] {
        lassign $leaf net x y
        set d [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $d < $best_d} { set best $net; set best_d $d }
    }
    if {$best_d <= $leaf_reach} {
        $iterm connect $best
        puts [format "post_cts: %s/%s on %s, %.1f um from its buffer" $inst_name $pin_name [$best getName] \
                  [expr {$best_d / double($dbu)}]]
        continue
    }

    set best ""
    foreach feeder [dict get $feeders $port] {
        lassign $feeder net x y master
        set d [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $d < $best_d} { set best $net; set best_d $d; set best_master $master }
    }
    set name   "clkbuf_macro_$own_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $best_master] $name]
    set leaf   [odb::dbNet_create $block "clknet_macro_$own_buffer"]
    $leaf setSigType CLOCK
    set mbox [$inst getBBox]
    set side [expr {$px < ([$mbox xMin] + [$mbox xMax]) / 2 ? -3 : 3}]
    $buffer setLocation [expr {$px + $side * $dbu}] $py
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    incr own_buffer
    lappend own_buffers $name
    puts [format "post_cts: %s/%s on its own %s fed from %s, whose nearest leaf buffer is %.1f um off" \
              $inst_name $pin_name $best_master [$best getName] [expr {$best_d / double($dbu)}]]
}

# The long wire to an own buffer makes it late. Its input moves up the tree a
# level at a time, about 40 ps each, until it arrives ahead of the registers'
# mean at the slow corner, and then stays on the level that came nearest.
# The first arrival query after the edits reads the tree as it stood before
# them, so it is made once and not used.
# A pin's arrival is taken midway between its early and late rise, as the
# mean is, since the 5% derates set the two about 40 ps apart.
proc ime_arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc ime_climb {iterm probe clock} {
    set tried {}
    for {set level 0} {$level < 5} {incr level} {
        estimate_parasitics -placement
        set target  [mean_clock_arrival $clock slow]
        set arrival [ime_arrival $probe]
        set net     [$iterm getNet]
        puts [format "post_cts: %s on %s arrives at %.1f ps, %s mean %.1f ps" [get_full_name $probe] \
                  [$net getName] $arrival $clock $target]
        lappend tried [list [expr {abs($arrival - $target)}] $net]
        if {$arrival <= $target} break
        set driver [ime_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set upper ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set upper [$input getNet] }
        }
        if {$upper eq "" || [llength [$upper getBTerms]]} break
        $iterm disconnect
        $iterm connect $upper
    }
    set best [lindex [lsort -real -index 0 $tried] 0 1]
    if {[$iterm getNet] ne $best} {
        $iterm disconnect
        $iterm connect $best
    }
    puts "post_cts: [get_full_name $probe] stays on [$best getName]"
}

mean_clock_arrival core_clk slow
foreach name $own_buffers {
    ime_climb [[$block findInst $name] findITerm A] [get_pins $name/Y] core_clk
}

# ------------------------------------------------------------------------------
# cfg_clk balanced to core_clk
# ------------------------------------------------------------------------------
# Paths between the two clocks are single-cycle, so their registers must be
# clocked together. The cfg_clk tree is much the smaller, and buffers at its
# port bring its mean register arrival up to core_clk's at the slow corner.
# The first buffer can shorten the tree, since it drives the root's wire
# harder than the port's BUFx2, so the step is judged from the third.

set cfg_port  [$block findBTerm cfg_clk]
set pbox [lindex [[lindex [$cfg_port getBPins] 0] getBoxes] 0]
set bx [expr {([$pbox xMin] + [$pbox xMax]) / 2.0 / $dbu}]
set by [expr {[$pbox yMin] / double($dbu) - 3.0}]

set balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_net [$cfg_port getNet]
set added 0

proc ime_add_balance_buffer {} {
    global block port_net balance_master added bx by dbu
    set loads [$port_net getITerms]
    set buffer [odb::dbInst_create $block $balance_master cfg_clk_balance_$added]
    set net    [odb::dbNet_create $block cfg_clk_balance_$added]
    $net setSigType CLOCK
    $buffer setLocation [expr {round($bx * $dbu)}] [expr {round($by * $dbu)}]
    $buffer setPlacementStatus PLACED
    foreach iterm $loads { $iterm connect $net }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    incr added
}

proc ime_clock_gap {} {
    global added
    estimate_parasitics -placement
    set core_mean [mean_clock_arrival core_clk slow]
    set cfg_mean  [mean_clock_arrival cfg_clk slow]
    puts [format "post_cts: mean arrival at SS, core_clk %.1f ps, cfg_clk %.1f ps after %d buffers" \
              $core_mean $cfg_mean $added]
    return [expr {$core_mean - $cfg_mean}]
}

# Two buffers give the step, the rest go in at once and the last one or two
# are trimmed by measuring again.
set gap [ime_clock_gap]
if {$gap > 0} {
    ime_add_balance_buffer
    ime_add_balance_buffer
    set before [ime_clock_gap]
    ime_add_balance_buffer
    set gap [ime_clock_gap]
    set step [expr {$before - $gap}]
    if {$step <= 0} { error "post_cts: a balance buffer on cfg_clk did not delay it" }
    set more [expr {int(round($gap / $step))}]
    for {set i 0} {$i < $more && $added < 40} {incr i} { ime_add_balance_buffer }
    set gap [ime_clock_gap]
    while {$gap > $step / 2.0 && $added < 40} {
        ime_add_balance_buffer
        set gap [ime_clock_gap]
    }
}
if {abs($gap) > $step} {
    error "post_cts: cfg_clk mean arrival is [format %.1f $gap] ps off core_clk's after $added buffers"
}

# ------------------------------------------------------------------------------
# Late port registers
# ------------------------------------------------------------------------------
# A free-running register among gated groups hangs on a distant ungated leaf,
# and the trial tree clocked two port registers (the write ingress ready and
# the credit return) 80 ps after the mean, past the 30 ps allowed at the
# ports. Each port register more than 20 ps late climbs the tree as the
# macros' buffers do.

set late 0
set port_clock_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk cfg_clk}} continue
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set side endpoint
    } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set side startpoint
    }
    foreach path $paths {
        set pin [get_property $path $side]
        if {[get_property $pin is_port]} continue
        set inst [get_cells -of_objects $pin]
        if {![regexp {^(DFF|SDF)} [get_property $inst ref_name]]} continue
        foreach inst_pin [get_pins -of_objects $inst] {
            if {[get_property $inst_pin lib_pin_name] eq "CLK"} {
                dict set port_clock_pins [get_full_name $inst_pin] $inst_pin
            }
        }
    }
}
foreach clock {core_clk cfg_clk} {
    set mean($clock) [mean_clock_arrival $clock slow]
}
dict for {name clock_pin} $port_clock_pins {
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_full_name [lindex $clocks 0]]
    set arrival [ime_arrival $clock_pin]
    if {$arrival - $mean($clock) <= 20.0} continue
    incr late
    ime_climb [sta::sta_to_db_pin $clock_pin] $clock_pin $clock
}
puts "post_cts: $late port registers were more than 20 ps late"

# ------------------------------------------------------------------------------
# Port budgets from the built tree, then repair
# ------------------------------------------------------------------------------
# SDC_FILE is unset in this stage, so the configuration passes the flow's SDC
# as IME_SDC. Sourced after clock_tree_built, the port delays count from the
# register nearest the mean arrival of the built tree.

source $::env(IME_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
