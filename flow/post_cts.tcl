# ==============================================================================
# post_cts.tcl  After the tree: macro clock pins, cfg_clk balance, port
#               budgets from the built tree, timing repair
# ==============================================================================

# ORFS sources this file inside a procedure, and the balance procedures
# below share these variables.
global block dbu bx by port_net balance_master added delay_master delay_count branch_master tap_net tap_x tap_y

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
# Arrival at the slow corner
# ------------------------------------------------------------------------------
# A pin's arrival is taken midway between its early and late rise, as the
# mean is, since the 5% derates set the two about 40 ps apart. Both come from
# the slow corner's own paths. The pin properties arrival_min_rise and
# arrival_max_rise take the fast corner's early and the slow corner's late
# rise, and their midpoint read run full-3's port leaves 100 ps early.
proc ime_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] eq "slow"} { lappend times [$path arrival] }
        }
        $paths finish
    }
    if {![llength $times]} { error "post_cts: no slow-corner clock arrival at [get_full_name $pin]" }
    return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]]
}

# The first arrival query after an edit reads the tree as it stood before
# it, so it is made once and not used.
proc ime_mean {} {
    estimate_parasitics -placement
    mean_clock_arrival core_clk slow
    return [mean_clock_arrival core_clk slow]
}

# ------------------------------------------------------------------------------
# Own branches
# ------------------------------------------------------------------------------
# The macros and the free port registers get branches of their own. Each
# branch is fed by a tap buffer beside the driver of the register tree's
# trunk, on the trunk's input net, so that its leaves arrive ahead of the
# registers' mean. Delay stages beside each leaf then bring it to its target.
# In run full-3 these leaves hung on the register tree's upper nets instead,
# which carried 14 loads and 89 ps of slew and put the port registers 122 ps
# after the mean.

set dbu [$block getDbUnitsPerMicron]
set trunk_net [$block findNet core_clk_regs]
if {$trunk_net eq "NULL"} { error "post_cts: the register tree's trunk core_clk_regs is missing" }
set trunk_driver [[ime_driver $trunk_net] getInst]
set tap_net [[$trunk_driver findITerm A] getNet]
lassign [$trunk_driver getLocation] tap_x tap_y
puts "post_cts: branches tap [$tap_net getName] beside [$trunk_driver getName]"

set branch_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_count 0

proc ime_buffer {name master input x y} {
    global block
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block "clknet_$name"]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    return $net
}

# One branch a quadrant of the core, at the centre of the leaves it feeds
proc ime_branches {prefix leaves} {
    global block branch_master tap_net tap_x tap_y
    set core [$block getCoreArea]
    set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set tap [ime_buffer "clkbuf_${prefix}_tap" $branch_master $tap_net $tap_x $tap_y]
    set groups {}
    foreach leaf $leaves {
        lassign $leaf iterm x y
        set quadrant [expr {$x < $mid_x ? "w" : "e"}][expr {$y < $mid_y ? "s" : "n"}]
        dict lappend groups $quadrant $leaf
    }
    dict for {quadrant members} $groups {
        set sx 0
        set sy 0
        foreach leaf $members {
            incr sx [lindex $leaf 1]
            incr sy [lindex $leaf 2]
        }
        set n [llength $members]
        set branch [ime_buffer "clkbuf_${prefix}_branch_$quadrant" $branch_master $tap [expr {$sx / $n}] [expr {$sy / $n}]]
        foreach leaf $members {
            set iterm [lindex $leaf 0]
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $branch
        }
        puts "post_cts: $prefix branch $quadrant feeds $n leaves"
    }
    return $tap
}

proc ime_delay_stage {iterm} {
    global block delay_master delay_count
    lassign [[$iterm getInst] getLocation] x y
    set net [ime_buffer "clkbuf_delay_$delay_count" $delay_master [$iterm getNet] $x $y]
    $iterm disconnect
    $iterm connect $net
    incr delay_count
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

# Items are {A pin of the leaf buffer, its output pin, ps ahead of the mean}.
# A leaf late by more than 12 ps moves from its branch to the tap. Then each
# early leaf gets BUFx4 stages of about 26 ps at the slow corner, measured
# again after each round, and a stage comes out where a leaf overshoots.
proc ime_balance {label items tap} {
    global delay_count
    set mean [ime_mean]
    set gaps {}
    foreach item $items {
        lassign $item iterm probe ahead
        lappend gaps [expr {$mean - $ahead - [ime_arrival $probe]}]
    }
    foreach item $items gap $gaps {
        lassign $item iterm probe ahead
        if {$gap < -12.0} {
            $iterm disconnect
            $iterm connect $tap
            puts [format "post_cts: %s %.1f ps late on its branch, moved to the tap" [get_full_name $probe] [expr {-$gap}]]
        }
    }
    set stages [dict create]
    for {set round 0} {$round < 5} {incr round} {
        set mean [ime_mean]
        set changed 0
        set gaps {}
        foreach item $items {
            lassign $item iterm probe ahead
            lappend gaps [expr {$mean - $ahead - [ime_arrival $probe]}]
        }
        foreach item $items gap $gaps {
            lassign $item iterm probe ahead
            set own [expr {[dict exists $stages $iterm] ? [dict get $stages $iterm] : 0}]
            if {$gap > 13.0} {
                set more [expr {min(4, max(1, int(round($gap / 26.0))))}]
                for {set i 0} {$i < $more} {incr i} { ime_delay_stage $iterm }
                dict set stages $iterm [expr {$own + $more}]
                set changed 1
            } elseif {$gap < -13.0 && $own > 0} {
                ime_remove_stage $iterm
                dict set stages $iterm [expr {$own - 1}]
                set changed 1
            }
        }
        if {!$changed} break
    }
    set mean [ime_mean]
    set worst 0.0
    foreach item $items {
        lassign $item iterm probe ahead
        set off [expr {[ime_arrival $probe] - ($mean - $ahead)}]
        if {abs($off) > abs($worst)} { set worst $off }
        puts [format "post_cts: %s %+.1f ps from its target, %d stages" [get_full_name $probe] $off \
                  [expr {[dict exists $stages $iterm] ? [dict get $stages $iterm] : 0}]]
    }
    puts [format "post_cts: %d %s leaves balanced, %d delay stages in all, worst %+.1f ps from target, mean %.1f ps" \
              [llength $items] $label $delay_count $worst $mean]
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# Every macro clock pin gets a BUFx12 of its own beside it. Every macro input
# has a hold time of 50 ps at every corner in the macros' Liberty, and in run
# full-3 the banks were clocked 28 to 45 ps after the registers' mean, which
# left 823 hold buffers on macro pins. A bank is placed 20 ps ahead of the
# mean, which keeps most of its write data's setup reserve (98 ps in run
# full-2, with the banks late). A write buffer is fed by the write ingress's
# staging registers, whose group is early, so it is placed 80 ps ahead of the
# mean arrival of the registers in the fan-in of its inputs (every fourth
# input sampled). Its data inputs had 471 ps of setup in run full-2.

set macro_leaves {}
set macro_of {}
set index 0
foreach entry $::ime_macro_clock_pins {
    lassign $entry inst_name pin_name port
    if {$port ne "core_clk"} { error "post_cts: $inst_name/$pin_name is on $port, not core_clk" }
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box   [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set mbox [$inst getBBox]
    set side [expr {$px < ([$mbox xMin] + [$mbox xMax]) / 2 ? -3 : 3}]
    set name "clkbuf_macro_$index"
    set buffer [odb::dbInst_create $block $branch_master $name]
    set leaf   [odb::dbNet_create $block "clknet_macro_$index"]
    $leaf setSigType CLOCK
    $buffer setLocation [expr {$px + $side * $dbu}] $py
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    lassign [$buffer getLocation] x y
    lappend macro_leaves [list [$buffer findITerm A] $x $y]
    dict set macro_of $name $inst
    incr index
}
set macro_tap [ime_branches macro $macro_leaves]

estimate_parasitics -placement
mean_clock_arrival core_clk slow
set core_mean [mean_clock_arrival core_clk slow]
set items {}
dict for {name macro_inst} $macro_of {
    if {[[$macro_inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend items [list [[$block findInst $name] findITerm A] [get_pins $name/Y] 20.0]
        continue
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
    set registers {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port]} continue
        set register [get_cells -of_objects $start]
        if {![regexp {^(SDF|DFF)} [get_property $register ref_name]]} continue
        dict set registers [get_full_name $register] $register
    }
    set clock_pins {}
    dict for {register_name register} $registers {
        foreach register_pin [get_pins -of_objects $register] {
            if {[get_property $register_pin lib_pin_name] eq "CLK"} { lappend clock_pins $register_pin }
        }
    }
    set total 0.0
    foreach register_pin $clock_pins { set total [expr {$total + [ime_arrival $register_pin]}] }
    set count [llength $clock_pins]
    set fan_in [expr {$count ? $total / $count : $core_mean}]
    set ahead  [expr {$core_mean - $fan_in + 80.0}]
    puts [format "post_cts: %s feeds %s, whose %d fan-in registers arrive at %.1f ps, %+.1f ps from the mean" \
              $name [$macro_inst getName] $count $fan_in [expr {$fan_in - $core_mean}]]
    lappend items [list [[$block findInst $name] findITerm A] [get_pins $name/Y] $ahead]
}
ime_balance macro $items $macro_tap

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
# 47 ps allowed. They get leaves of their own instead, clusters of at most 16
# within 12 um, each on a BUFx8 at its centre, fed by the port branches. A
# gated port register stays in its group's tree, and the scan ports, whose
# paths reach every flop, are left out.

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
set core_mean [ime_mean]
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

    set name   "clkbuf_port_$index"
    set buffer [odb::dbInst_create $block $port_master $name]
    set leaf   [odb::dbNet_create $block "clknet_port_$index"]
    $leaf setSigType CLOCK
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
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

# The routed tree read run full-3's port leaves 16 to 25 ps later than the
# estimate after the tree, so the port leaves aim 10 ps ahead of the mean.
set port_leaves {}
foreach name $port_buffers {
    set buffer [$block findInst $name]
    lassign [$buffer getLocation] x y
    lappend port_leaves [list [$buffer findITerm A] $x $y]
}
set port_tap [ime_branches port $port_leaves]
set items {}
foreach name $port_buffers {
    lappend items [list [[$block findInst $name] findITerm A] [get_pins $name/Y] 10.0]
}
ime_balance port $items $port_tap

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
