# ==============================================================================
# post_cts.tcl  After the tree: macro clock pins, cfg_clk balance, port
#               budgets from the built tree, timing repair
# ==============================================================================

# ORFS sources this file inside a procedure, and the balance procedures
# below share these variables.
global block dbu bx by port_net balance_master added delay_master delay_count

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
# port without a gate between. Every macro clock pin gets a buffer of its own
# beside it, of the leaves' size and fed from a net that feeds leaves, and is
# then moved up or down the tree to arrive ahead of the registers (below).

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
set own_buffer 0
set own_buffers {}
set own_macro {}
foreach entry $::ime_macro_clock_pins {
    lassign $entry inst_name pin_name port
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box   [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $leaves $port]} { error "post_cts: no ungated leaf net of $port for $inst_name/$pin_name" }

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
    dict set own_macro $name [[$inst getMaster] getName]
    puts [format "post_cts: %s/%s on its own %s fed from %s, whose nearest leaf buffer is %.1f um off" \
              $inst_name $pin_name $best_master [$best getName] [expr {$best_d / double($dbu)}]]
}

# Every macro input has a hold time of 50 ps at every corner in the macros'
# Liberty, and in run full-2 the macros were clocked 30 to 60 ps after the
# registers that feed them, so about 1,900 of the 10,830 hold buffers drove
# macro pins alone. Their outputs launch 218 ps after the clock. So each own
# buffer's input moves up the tree a level at a time, about 40 ps each, until
# the buffer arrives ahead of the registers' mean at the slow corner, and
# then stays on the level that came nearest.
# The first arrival query after the edits reads the tree as it stood before
# them, so it is made once and not used.
# A pin's arrival is taken midway between its early and late rise, as the
# mean is, since the 5% derates set the two about 40 ps apart.
proc ime_arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc ime_climb {items clock {ahead 0.0}} {
    set active $items
    set tried [dict create]
    for {set level 0} {$level < 6 && [llength $active]} {incr level} {
        estimate_parasitics -placement
        set target [expr {[mean_clock_arrival $clock slow] - $ahead}]
        set next {}
        foreach item $active {
            lassign $item iterm probe item_ahead
            if {$item_ahead ne ""} {
                set target [expr {[mean_clock_arrival $clock slow] - $item_ahead}]
            } else {
                set target [expr {[mean_clock_arrival $clock slow] - $ahead}]
            }
            set arrival [ime_arrival $probe]
            set net     [$iterm getNet]
            puts [format "post_cts: %s on %s arrives at %.1f ps, target %.1f ps" [get_full_name $probe] \
                      [$net getName] $arrival $target]
            dict lappend tried $iterm [list [expr {abs($arrival - $target)}] $net]
            if {$arrival <= $target} continue
            set driver [ime_driver $net]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            set upper ""
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set upper [$input getNet] }
            }
            if {$upper eq "" || [llength [$upper getBTerms]]} continue
            $iterm disconnect
            $iterm connect $upper
            lappend next $item
        }
        set active $next
    }
    foreach item $items {
        lassign $item iterm probe
        set best [lindex [lsort -real -index 0 [dict get $tried $iterm]] 0 1]
        if {[$iterm getNet] ne $best} {
            $iterm disconnect
            $iterm connect $best
        }
        puts "post_cts: [get_full_name $probe] stays on [$best getName]"
    }
}

# The registers that feed a write buffer are not at the mean. They are the
# write ingress's staging registers, on an early gated branch, and a trial
# at 50 ps ahead of the mean still left 2,363 hold buffers on the two write
# buffers' 512 data inputs. So a write buffer is placed 80 ps ahead of the
# mean arrival of the registers in the fan-in of its inputs (every fourth
# input sampled); its data inputs had 471 ps of setup in full-2. A bank stays
# 50 ps ahead of the mean, since its write data had 98 ps.
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk slow]
set items {}
foreach name $own_buffers {
    if {[dict get $own_macro $name] eq "fakeregfile_128x64"} {
        lappend items [list [[$block findInst $name] findITerm A] [get_pins $name/Y] 50.0]
        continue
    }
    set macro_inst ""
    foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { set macro_inst [$iterm getInst] }
    }
    set inputs {}
    set index 0
    foreach iterm [$macro_inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        if {[incr index] % 4} continue
        set pin_name [string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]
        lappend inputs {*}[get_pins "[$macro_inst getName]/$pin_name"]
    }
    if {![llength $inputs]} { error "post_cts: no data inputs found on [$macro_inst getName]" }
    set total 0.0
    set count 0
    set seen {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port]} continue
        set register [get_cells -of_objects $start]
        if {![regexp {^(SDF|DFF)} [get_property $register ref_name]]} continue
        if {[dict exists $seen [get_full_name $register]]} continue
        dict set seen [get_full_name $register] 1
        foreach register_pin [get_pins -of_objects $register] {
            if {[get_property $register_pin lib_pin_name] ne "CLK"} continue
            set total [expr {$total + [ime_arrival $register_pin]}]
            incr count
        }
    }
    set fan_in [expr {$count ? $total / $count : $core_mean}]
    set ahead  [expr {$core_mean - $fan_in + 80.0}]
    puts [format "post_cts: %s feeds %s, whose %d fan-in registers arrive at %.1f ps, %.1f ps from the mean" \
              $name [$macro_inst getName] $count $fan_in [expr {$fan_in - $core_mean}]]
    lappend items [list [[$block findInst $name] findITerm A] [get_pins $name/Y] $ahead]
}
mean_clock_arrival core_clk slow
ime_climb $items core_clk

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
# Port registers
# ------------------------------------------------------------------------------
# The port registers that run on a free clock sit among gated groups, and the
# builder hangs them on whatever ungated leaf is near. In run full-2 they
# arrived up to 62 ps after the mean at SS (u_slot_alloc.free_q[83]), against
# 47 ps allowed, and registers moved onto trunk nets had 74 ps of clock slew.
# They get leaves of their own instead: clusters of at most 16 within 12 um,
# each on a buffer at its centre. The buffer hangs on the nearest ungated
# leaf net, which makes it about 20 ps late, and moves up the tree while it
# is late, keeping the level nearest the mean. A level up is about 65 ps
# earlier. A gated port register stays in its group's tree, and the scan
# ports, whose paths reach every flop, are left out.

set port_clock_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk cfg_clk scan_en} || [string match scan_* $name]} continue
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
        dict set port_clock_pins [[sta::sta_to_db_inst $inst] getName] 1
    }
}

# Other free registers more than 25 ps off the mean join them. Run full-2's
# worst setup path started at key_start, 85 ps after the key group that it
# drives, behind the builder's delay buffers.
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk slow]
set cluster_reach [expr {12 * $dbu}]
set cluster_size  16
set free_registers {}
set off_mean 0
foreach inst [$block getInsts] {
    if {![ime_is_register $inst]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [ime_tree_port $net] ne "core_clk"} continue
    if {![dict exists $port_clock_pins [$inst getName]]} {
        set arrival [ime_arrival [get_pins "[$inst getName]/CLK"]]
        if {abs($arrival - $core_mean) <= 25.0} continue
        incr off_mean
    }
    lassign [$inst getLocation] x y
    lappend free_registers [list $x $y $inst]
}
puts "post_cts: [dict size $port_clock_pins] port registers; [llength $free_registers] free core_clk registers get own leaves, $off_mean of them as more than 25 ps off the mean"

# Greedy clusters from the west, each seeded by the first register left
set clusters {}
set left [lsort -integer -index 0 [lsort -integer -index 1 $free_registers]]
while {[llength $left]} {
    lassign [lindex $left 0] sx sy
    set near {}
    set rest {}
    foreach entry $left {
        lassign $entry x y
        set d [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$d <= 2 * $cluster_reach} { lappend near [list $d $entry] } else { lappend rest $entry }
    }
    set near [lsort -integer -index 0 $near]
    set members {}
    foreach item [lrange $near 0 [expr {$cluster_size - 1}]] { lappend members [lindex $item 1] }
    foreach item [lrange $near $cluster_size end] { lappend rest [lindex $item 1] }
    lappend clusters $members
    set left [lsort -integer -index 0 [lsort -integer -index 1 $rest]]
}

set port_buffers {}
set port_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach members $clusters {
    set sx 0
    set sy 0
    foreach entry $members {
        lassign $entry x y
        incr sx $x
        incr sy $y
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]

    set best ""
    foreach leaf [dict get $leaves core_clk] {
        lassign $leaf net x y
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $d < $best_d} { set best $net; set best_d $d }
    }
    set name   "clkbuf_port_$index"
    set buffer [odb::dbInst_create $block $port_master $name]
    set leaf   [odb::dbNet_create $block "clknet_port_$index"]
    $leaf setSigType CLOCK
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $leaf
    foreach entry $members {
        set clock_pin [[lindex $entry 2] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $leaf
    }
    lappend port_buffers $name
    incr index
}
puts "post_cts: [llength $port_buffers] port-register leaves"

# Leaf buffers that lost every register
set emptied 1
while {$emptied} {
    set emptied 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr emptied
    }
}

set items {}
foreach name $port_buffers {
    lappend items [list [[$block findInst $name] findITerm A] [get_pins $name/Y]]
}
mean_clock_arrival core_clk slow
ime_climb $items core_clk

# The free leaves arrive 25 to 65 ps ahead of the gated groups, which hold
# most registers and so set the mean. A leaf that is still early after the
# climb gets BUFx4 stages in front of its buffer, as cfg_clk does at its
# port: one stage gives the step, the rest go in at once, and the last is
# taken out again where it overshoots.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_count 0

proc ime_delay_stage {iterm} {
    global block delay_master delay_count
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set buffer [odb::dbInst_create $block $delay_master "clkbuf_port_delay_$delay_count"]
    set net    [odb::dbNet_create $block "clknet_port_delay_$delay_count"]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    incr delay_count
    return $buffer
}

proc ime_remove_stage {iterm} {
    set net    [$iterm getNet]
    set buffer [[ime_driver $net] getInst]
    set upper  [[$buffer findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

proc ime_gap {probe target} {
    return [expr {$target - [ime_arrival $probe]}]
}

estimate_parasitics -placement
set target [mean_clock_arrival core_clk slow]
set early {}
foreach item $items {
    lassign $item iterm probe
    set gap [ime_gap $probe $target]
    if {$gap > 12.0} { lappend early [list $iterm $probe $gap] }
}
foreach entry $early { ime_delay_stage [lindex $entry 0] }
estimate_parasitics -placement
set target [mean_clock_arrival core_clk slow]
set measured {}
foreach entry $early {
    lassign $entry iterm probe before
    set gap  [ime_gap $probe $target]
    set step [expr {max($before - $gap, 5.0)}]
    set more [expr {int(round($gap / $step))}]
    for {set i 0} {$i < $more && $i < 4} {incr i} { ime_delay_stage $iterm }
    lappend measured [list $iterm $probe $step]
}
estimate_parasitics -placement
set target [mean_clock_arrival core_clk slow]
foreach entry $measured {
    lassign $entry iterm probe step
    set gap [ime_gap $probe $target]
    if {$gap < -$step / 2.0} { ime_remove_stage $iterm }
}
estimate_parasitics -placement
set target [mean_clock_arrival core_clk slow]
set worst 0.0
foreach item $items {
    lassign $item iterm probe
    set gap [ime_gap $probe $target]
    if {abs($gap) > abs($worst)} { set worst $gap }
}
puts [format "post_cts: %d port-register leaves delayed by %d BUFx4 stages, worst %.1f ps from the mean %.1f ps" \
          [llength $early] $delay_count [expr {-$worst}] $target]

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

source [file join [file dirname $::env(POST_CTS_TCL)] scan_reorder.tcl]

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
