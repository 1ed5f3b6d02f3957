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

    puts "eco: round $round swapped $hold_planned cells for hold and $setup_planned for setup"
    if {!$hold_planned && !$setup_planned} break
}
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

proc eco_leaf_slack_ok {net} {
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set reg [get_cells -of_objects $load]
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
