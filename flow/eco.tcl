# ==============================================================================
# eco.tcl  Threshold-voltage ECO on the routed database
# ==============================================================================

# The stage runs on four threads whatever NUM_CORES is, and repeats exactly.
set_thread_count 4
set start [clock seconds]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# The extraction below gave run full-2's sign-off slacks to 0.1 ps. Only the
# threshold voltage of cells on failing paths changes. The kit's three
# flavours share one layout, so no cell moves and no wire changes, while a
# detailed route of a moved or added cell reroutes every net on this
# OpenROAD (about 1.6 hours). SLVT is the fastest flavour and RVT the
# slowest.
set corners       {slow fast}
set setup_margin  3
set hold_margin   3
set slvt_limit    28.0

# ------------------------------------------------------------------------------
# Net names
# ------------------------------------------------------------------------------
# A net named like an instance reads back from SPEF as that instance's pin
# (STA-1652), and the cfg_clk balance nets are named so. They take the _net
# suffix here, as final_names.tcl gives them, so that the tree is annotated.

set instances {}
foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $instances $name] && [$block findNet ${name}_net] eq "NULL"} {
        $net rename ${name}_net
    }
}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

proc eco_extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

proc eco_max_clock_slew {} {
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

proc eco_violations {check} {
    sta::redirect_string_begin
    report_check_types -$check -violators -max_count 1000000
    return [regexp -all -line {VIOLATED\)?\s*$} [sta::redirect_string_end]]
}

# One parseable line a corner, and one for the electrical limits
proc eco_report {stage} {
    foreach corner $::corners {
        puts [format "eco: %-6s corner=%-4s setup_ws=%.1f setup_tns=%.1f hold_ws=%.1f hold_tns=%.1f" $stage $corner \
                  [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
                  [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    puts [format "eco: %-6s slew_violations=%d cap_violations=%d clock_slew_slow=%.1f" $stage \
              [eco_violations max_slew] [eco_violations max_capacitance] [eco_max_clock_slew]]
}

proc eco_slvt_share {} {
    set logic 0
    set slvt 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
        incr logic
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    return [list $slvt $logic]
}


# ------------------------------------------------------------------------------
# Timing before
# ------------------------------------------------------------------------------
# The post-tree SDC counts port budgets from the tree's mean arrival, which
# needs the parasitics, and the SPEF is read again after it as sign-off does.

set spef_dir $::env(OBJECTS_DIR)
eco_extract $spef_dir/5_4_eco_before.spef
set ::clock_tree_built 1
source $::env(IME_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
foreach corner $corners {
    read_spef -corner $corner $spef_dir/5_4_eco_before.spef
}
eco_report before
lassign [eco_slvt_share] slvt logic
puts [format "eco: before slvt=%d logic=%d share=%.2f%%" $slvt $logic [expr {100.0 * $slvt / $logic}]]

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

set faster {_R _L _L _SL}
set slower {_SL _L _L _R}
set slvt_cap [expr {int($slvt_limit / 100.0 * $logic)}]

proc eco_flavour {master order} {
    foreach {from to} $order {
        if {[string match *_ASAP7_75t$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

# Output pins of the data path of each failing path, from the endpoint back
# to the launching register, whose output is the last candidate, since a
# scan link has no other cell. Macros, clock gates and the clock tree stay
# as they are. Path objects go stale at the next timing query, so only
# their pins are kept.
proc eco_path_pins {paths} {
    set found {}
    foreach path $paths {
        set pins {}
        foreach pin [lrange [[$path path] pins] 1 end] {
            if {[get_property $pin is_port]} break
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            if {[regexp {^(SDF|DFF)} $master] && [get_property $pin direction] eq "output"} {
                lappend pins $pin
                break
            }
            if {[regexp {^(SDF|DFF|ICG|fake)} $master]} break
            if {[get_property $pin direction] eq "output"} { lappend pins $pin }
        }
        lappend found $pins
    }
    return $found
}

proc eco_path_cells {pins} {
    set cells {}
    foreach pin $pins {
        lappend cells [list [get_cells -of_objects $pin] $pin]
    }
    return $cells
}

set swapped [dict create]

proc eco_swap {inst master} {
    set new_master [[ord::get_db] findMaster $master]
    if {$new_master eq "NULL"} { return 0 }
    set db_inst [sta::sta_to_db_inst $inst]
    $db_inst swapMaster $new_master
    dict set ::swapped [$db_inst getName] $master
    return 1
}

# Path objects do not survive an edit of the netlist, so each round first
# names its swaps and then makes them.
set swaps_setup 0
set swaps_hold  0

proc eco_data_rounds {label} {
    global corners setup_margin hold_margin faster slower slvt_cap spef_dir swaps_setup swaps_hold
    for {set round 1} {$round <= 8} {incr round} {

        # Hold at the fast corner: up to four cells on the path go one flavour
        # slower where their pins have setup slack to give.
        set planned [dict create]
        set hold_paths [eco_path_pins [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin]]
        foreach pins $hold_paths {
            set path_swaps 0
            foreach entry [eco_path_cells $pins] {
                lassign $entry inst pin
                set name [get_full_name $inst]
                if {[dict exists $planned $name]} continue
                set next [eco_flavour [get_property $inst ref_name] $slower]
                if {$next eq ""} continue
                if {[get_property $pin slack_max] < 2 * $setup_margin + 10.0} continue
                dict set planned $name [list $inst $next]
                if {[incr path_swaps] >= 4} break
            }
        }
        set hold_planned [dict size $planned]
        dict for {name swap} $planned {
            if {[eco_swap {*}$swap]} { incr swaps_hold }
        }

        # Setup at the slow corner: the cells on the path go one flavour faster
        # where their pins have hold slack to give, within the SLVT share.
        lassign [eco_slvt_share] slvt logic
        set planned [dict create]
        set setup_paths [eco_path_pins [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin]]
        foreach pins $setup_paths {
            foreach entry [eco_path_cells $pins] {
                lassign $entry inst pin
                set name [get_full_name $inst]
                if {[dict exists $planned $name]} continue
                set next [eco_flavour [get_property $inst ref_name] $faster]
                if {$next eq ""} continue
                if {[string match *_SL $next] && $slvt >= $slvt_cap} continue
                if {[get_property $pin slack_min] < 2 * $hold_margin + 5.0} continue
                dict set planned $name [list $inst $next]
                if {[string match *_SL $next]} { incr slvt }
            }
        }
        set setup_planned [dict size $planned]
        dict for {name swap} $planned {
            if {[eco_swap {*}$swap]} { incr swaps_setup }
        }

        # An edit drops the annotation of the pins it touches, and the wires are
        # unchanged, so the same parasitics are read again.
        foreach corner $corners {
            read_spef -corner $corner $spef_dir/5_4_eco_before.spef
        }

        puts "eco: $label round $round swapped $hold_planned cells for hold and $setup_planned for setup"
        if {!$hold_planned && !$setup_planned} break
    }
}

eco_data_rounds data
puts "eco: swaps setup=$swaps_setup hold=$swaps_hold"

# ------------------------------------------------------------------------------
# Hold by the capture clock
# ------------------------------------------------------------------------------
# A hold miss whose data path has no cell left to slow is mended by capturing
# earlier. In run full-5 five return-path registers missed hold at FF by up
# to 1.0 ps from rr_data through four buffers that were all RVT already. The
# leaf buffer that clocks such an endpoint goes one flavour faster, but only
# where it drives registers alone and every register on it has setup slack
# at its inputs and hold slack at its outputs to give, since the edit moves
# the capture of the paths that end there and the launch of those that start
# there. A leaf buffer is swapped once.

proc eco_leaf_driver {end_pin} {
    set reg [get_cells -of_objects $end_pin]
    if {![regexp {^(SDF|DFF)} [get_property $reg ref_name]]} { return "" }
    set clock_pin [get_pins -quiet [get_full_name $reg]/CLK]
    if {$clock_pin eq ""} { return "" }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set leaf [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $leaf ref_name]]} { return "" }
    return [list $leaf [get_nets -of_objects $clock_pin]]
}

# A buffer of the tree that drives nothing, placed by the tree builder to
# balance the load of a leaf
proc eco_dummy_load {cell} {
    if {![string match BUF* [get_property $cell ref_name]]} { return 0 }
    set output [get_pins -quiet [get_full_name $cell]/Y]
    if {$output eq ""} { return 0 }
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} { return 1 }
    return [expr {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
}

proc eco_leaf_slack_ok {net {dummies 0}} {
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set reg [get_cells -of_objects $load]
        if {$dummies && [eco_dummy_load $reg]} continue
        if {![regexp {^(SDF|DFF)} [get_property $reg ref_name]]} { return 0 }
        foreach pin [get_pins -of_objects $reg] {
            if {[get_full_name $pin] eq [get_full_name $load]} continue
            set direction [get_property $pin direction]
            if {$direction eq "input" && [get_property $pin slack_max] < 2 * $::setup_margin + 10.0} { return 0 }
            if {$direction eq "output" && [get_property $pin slack_min] < 2 * $::hold_margin + 5.0} { return 0 }
        }
    }
    return 1
}

set swaps_clock 0
set tried_leaves [dict create]
for {set round 1} {$round <= 4} {incr round} {
    lassign [eco_slvt_share] slvt logic
    set planned [dict create]
    set refused 0
    set ends {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
        lappend ends [get_property $path endpoint]
    }
    foreach end $ends {
        set found [eco_leaf_driver $end]
        if {$found eq ""} { incr refused; continue }
        lassign $found leaf net
        set name [get_full_name $leaf]
        if {[dict exists $planned $name] || [dict exists $tried_leaves $name]} continue
        dict set tried_leaves $name 1
        set next [eco_flavour [get_property $leaf ref_name] $faster]
        if {$next eq "" || ([string match *_SL $next] && $slvt >= $slvt_cap) || ![eco_leaf_slack_ok $net]} {
            incr refused
            continue
        }
        dict set planned $name [list $leaf $next]
        if {[string match *_SL $next]} { incr slvt }
    }
    dict for {name swap} $planned {
        if {[eco_swap {*}$swap]} {
            incr swaps_clock
            puts "eco: clock leaf $name to [lindex $swap 1]"
        }
    }
    foreach corner $corners {
        read_spef -corner $corner $spef_dir/5_4_eco_before.spef
    }
    puts "eco: clock round $round swapped [dict size $planned] leaf buffers, $refused endpoints without a leaf to give"
    if {![dict size $planned]} break
}
puts "eco: swaps clock=$swaps_clock"

# ------------------------------------------------------------------------------
# Hold by the capture branch
# ------------------------------------------------------------------------------
# An endpoint whose leaf is SLVT already, or may not be swapped, is captured
# earlier by the buffer that drives its leaf, a branch or a delay stage, and
# a macro input by the buffer beside the macro's clock pin. In the first
# pass of run full-10 return-path registers under the SLVT leaves of one
# port branch still missed hold at FF from rr_data by up to 1.2 ps, the core
# reset register under a delay stage by 0.2 ps, and a write-buffer data
# input by 0.3 ps after its staging register's leaf had been swapped. Such a
# buffer moves every register below it, so each swap is timed at once and
# kept only if the hold shortfall below the margin at FF shrinks, the worst
# hold slack at FF does not fall and the worst setup slack at SS stays at the
# margin or where it was. A buffer is tried once.

# Worst hold slack at FF, the hold shortfall below the margin summed over
# the endpoints at FF, and the worst setup slack at SS
proc eco_timing {} {
    set shortfall 0.0
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $::hold_margin] {
        set shortfall [expr {$shortfall + $::hold_margin - [get_property $path slack]}]
    }
    return [list [worst_slack -corner fast -min] $shortfall [worst_slack -corner slow -max]]
}

proc eco_reannotate {} {
    foreach corner $::corners {
        read_spef -corner $corner $::spef_dir/5_4_eco_before.spef
    }
}

# The buffer above an endpoint's leaf, or the buffer that clocks a macro
proc eco_branch_driver {end_pin} {
    set cell [get_cells -of_objects $end_pin]
    if {[string match fake* [get_property $cell ref_name]]} {
        foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $clock_pin lib_pin_name] ni {clk wclk}} continue
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
            if {[llength $driver] == 1} { return [get_cells -of_objects $driver] }
        }
        return ""
    }
    set found [eco_leaf_driver $end_pin]
    if {$found eq ""} { return "" }
    set leaf_input [get_pins -quiet [get_full_name [lindex $found 0]]/A]
    if {$leaf_input eq ""} { return "" }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $leaf_input] -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    return [get_cells -of_objects $driver]
}

set swaps_branch 0
set tried_branches [dict create]
for {set round 1} {$round <= 4} {incr round} {
    lassign [eco_slvt_share] slvt logic
    set candidates {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
        set branch [eco_branch_driver [get_property $path endpoint]]
        if {$branch eq ""} continue
        set name [get_full_name $branch]
        if {![string match BUF* [get_property $branch ref_name]]} continue
        if {[dict exists $tried_branches $name]} continue
        dict set tried_branches $name 1
        lappend candidates $branch
    }
    set kept 0
    foreach branch $candidates {
        set name [get_full_name $branch]
        set master [get_property $branch ref_name]
        set next [eco_flavour $master $faster]
        if {$next eq "" || ([string match *_SL $next] && $slvt >= $slvt_cap)} continue
        lassign [eco_timing] hold_ws shortfall setup_ws
        set db_inst [sta::sta_to_db_inst $branch]
        $db_inst swapMaster [[ord::get_db] findMaster $next]
        eco_reannotate
        lassign [eco_timing] new_hold_ws new_shortfall new_setup_ws
        set verdict [expr {$new_shortfall < $shortfall && $new_hold_ws >= $hold_ws
                           && $new_setup_ws >= min($setup_ws, $setup_margin)}]
        puts [format "eco: branch %s to %s: hold worst %.1f -> %.1f, shortfall %.1f -> %.1f, setup worst %.1f -> %.1f, %s" \
                  $name $next $hold_ws $new_hold_ws $shortfall $new_shortfall $setup_ws $new_setup_ws \
                  [expr {$verdict ? "kept" : "undone"}]]
        if {$verdict} {
            dict set swapped [$db_inst getName] $next
            incr swaps_branch
            incr kept
            if {[string match *_SL $next]} { incr slvt }
        } else {
            $db_inst swapMaster [[ord::get_db] findMaster $master]
            eco_reannotate
        }
    }
    puts "eco: branch round $round kept $kept of [llength $candidates] buffers"
    if {!$kept} break
}
puts "eco: swaps branch=$swaps_branch"

# ------------------------------------------------------------------------------
# Port-register skew
# ------------------------------------------------------------------------------
# A register on a port path may stand 5% of its period from the clock's mean
# arrival at SS, or 30 ps, whichever is larger. In the first pass of run
# full-10 the plaintext registers on four gated return-path leaves stood up
# to 48.5 ps after the core_clk mean against 47.15 ps. A port register later
# than the bound less the margin has its leaf go one flavour faster, under
# the leaf rule of the hold step, except that the tree builder's dummy loads
# on the leaf are passed over (two of those four leaves carry one). Arrivals
# are the sign-off helper's own, at the slow corner.

set skew_margin 3.0

proc eco_port_registers {} {
    set registers [dict create]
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
            dict set registers [get_full_name $inst] $inst
        }
    }
    return $registers
}

# Offset of each port register's clock pin from its clock's mean at SS, ps
proc eco_port_offsets {registers} {
    set means [dict create]
    foreach clock {core_clk cfg_clk} {
        dict set means $clock [mean_clock_arrival $clock slow]
    }
    set offsets {}
    dict for {name inst} $registers {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq ""} continue
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        foreach clock {core_clk cfg_clk} {
            if {![dict exists $rising $clock slow]} continue
            set period [get_property [get_clocks $clock] period]
            set bound [expr {max(0.05 * $period, 30.0)}]
            set offset [expr {[sta::time_sta_ui [dict get $rising $clock slow]] - [dict get $means $clock]}]
            lappend offsets [list $offset $bound $pin]
        }
    }
    return $offsets
}

set port_registers [eco_port_registers]
set swaps_skew 0
for {set round 1} {$round <= 3} {incr round} {
    lassign [eco_slvt_share] slvt logic
    set planned [dict create]
    set late 0
    foreach entry [eco_port_offsets $port_registers] {
        lassign $entry offset bound pin
        if {$offset <= $bound - $skew_margin} continue
        incr late
        set found [eco_leaf_driver $pin]
        if {$found eq ""} continue
        lassign $found leaf net
        set name [get_full_name $leaf]
        if {[dict exists $planned $name] || [dict exists $tried_leaves $name]} continue
        dict set tried_leaves $name 1
        set next [eco_flavour [get_property $leaf ref_name] $faster]
        if {$next eq "" || ([string match *_SL $next] && $slvt >= $slvt_cap) || ![eco_leaf_slack_ok $net 1]} continue
        dict set planned $name [list $leaf $next]
        if {[string match *_SL $next]} { incr slvt }
    }
    dict for {name swap} $planned {
        if {[eco_swap {*}$swap]} {
            incr swaps_skew
            puts "eco: skew leaf $name to [lindex $swap 1]"
        }
    }
    eco_reannotate
    puts "eco: skew round $round found $late late port registers, swapped [dict size $planned] leaf buffers"
    if {![dict size $planned]} break
}
set worst {0.0 0.0 ""}
foreach entry [eco_port_offsets $port_registers] {
    if {abs([lindex $entry 0]) > abs([lindex $worst 0])} { set worst $entry }
}
lassign $worst offset bound pin
puts [format "eco: swaps skew=%d, %d port registers, farthest %+.1f ps of %.1f at %s" $swaps_skew \
          [dict size $port_registers] $offset $bound [expr {$pin eq "" ? "-" : [get_full_name $pin]}]]

# An earlier capture also launches earlier, so the data path is mended again
# for the hold that the clock swaps took from the paths leaving those registers.
eco_data_rounds after_clock
puts "eco: swaps setup=$swaps_setup hold=$swaps_hold"

# ------------------------------------------------------------------------------
# Timing after
# ------------------------------------------------------------------------------

eco_report after
lassign [eco_slvt_share] slvt logic
puts [format "eco: after slvt=%d logic=%d share=%.2f%%" $slvt $logic [expr {100.0 * $slvt / $logic}]]
if {100.0 * $slvt / $logic > $slvt_limit} {
    error "eco: SLVT share over $slvt_limit%"
}

# Extraction rewrites the database's wires (run full-3 lost segments of
# every net this way, which the GDS then missed), so only the list of swaps
# leaves this session. eco_apply.tcl makes them on the routed database as
# ORFS wrote it.
set swaps_file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
dict for {name master} $swapped {
    puts $swaps_file "$name $master"
}
close $swaps_file
puts "eco: [dict size $swapped] swaps written, [expr {[clock seconds] - $start}] s"
