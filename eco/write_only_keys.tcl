# ==============================================================================
# write_only_keys.tcl  Metal-only ECO: KEY0 to KEY3 read as zero
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Read-data cone
# ------------------------------------------------------------------------------
# The cone of the s_axi_rdata registers is traced back to registers and ports.
# Every input of a cone cell that carries a key bit, straight from a key
# register or through one inverter, takes the value that the bit has when the
# key is zero. That is exactly the read mux with the KEYn arms removed, and
# the key registers keep every other load.

proc is_register {master} {
    return [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|fake)} [$master getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Database names keep a backslash ahead of each bracket.
set cone {}
set queue {}
foreach inst [$block getInsts] {
    if {[regexp {^u_csr\.s_axi_rdata\\?\[} [$inst getName]]} {
        lappend queue [[$inst findITerm D] getNet]
    }
}
set rdata_registers [llength $queue]
set seen {}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_register [$inst getMaster]] || [dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend queue [$iterm getNet]
        }
    }
}
puts "write_only_keys: $rdata_registers read-data registers, [dict size $cone] cells in their cone"

# ------------------------------------------------------------------------------
# Key inputs of the cone
# ------------------------------------------------------------------------------

proc key_register {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {return ""}
    set inst [$driver getInst]
    if {[regexp {^u_csr\.key\\?\[} [$inst getName]]} {
        return [list [$inst getName] [$driver getMTerm]]
    }
    return ""
}

# each entry: input iterm, key register, value of the input when the key is zero
set moves {}
foreach name [dict keys $cone] {
    set inst [dict get $cone $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set direct [key_register $net]
        if {$direct ne "" && [string match INV* [[$inst getMaster] getName]]} {
            # an inverter that carries the bit on, to the cone and beyond
            continue
        }
        if {$direct ne ""} {
            # SDFHx1 has only QN, so a key bit of zero reads 1 here
            if {[[lindex $direct 1] getName] ne "QN"} {
                error "write_only_keys: [lindex $direct 0] drives the cone from [[lindex $direct 1] getName]"
            }
            lappend moves [list $iterm [lindex $direct 0] 1]
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set inverter [$driver getInst]
        if {![string match INV* [[$inverter getMaster] getName]]} continue
        set through [key_register [[$inverter findITerm A] getNet]]
        if {$through ne ""} {
            if {![dict exists $cone [$inverter getName]]} {
                error "write_only_keys: inverter [$inverter getName] is outside the cone"
            }
            lappend moves [list $iterm [lindex $through 0] 0]
        }
    }
}

# A cell that loses a key input must feed the read data alone, or the change
# would reach other logic.
proc feeds_read_data_only {inst cone} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set name [[$load getInst] getName]
            if {![dict exists $cone $name] && ![regexp {^u_csr\.s_axi_rdata\\?\[} $name]} {
                return 0
            }
        }
    }
    return 1
}

set keys {}
foreach move $moves {
    dict set keys [lindex $move 1] 1
    set inst [[lindex $move 0] getInst]
    if {![feeds_read_data_only $inst $cone]} {
        error "write_only_keys: [$inst getName] also drives logic outside the read data"
    }
}
puts "write_only_keys: [llength $moves] cone inputs carry [dict size $keys] key bits"
if {[dict size $keys] != 128} {
    error "write_only_keys: [dict size $keys] key bits reach the read data, 128 expected"
}

# ------------------------------------------------------------------------------
# Constant nets
# ------------------------------------------------------------------------------
# The block has no spare cells, so the inputs go to the nets of the tie cells
# that are already placed: TIELO cells drive the constant response bits at the
# north edge, TIEHI cells the macros' constant pins.

set ties {0 {} 1 {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
        dict lappend ties 0 $inst
    } elseif {[string match TIEHI* $master]} {
        dict lappend ties 1 $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {tie inst} {
    lassign [centre $tie] tx ty
    lassign [centre $inst] x y
    return [expr {abs($tx - $x) + abs($ty - $y)}]
}

proc tie_net {tie} {
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "write_only_keys: tie cell [$tie getName] has no output"
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
# A tie net has no driver arc, so its far pins see the wire's slew alone.
# One TIELOx1 with all 125 zeros gave 341 ps there in the development run
# (limit 320 ps). The inputs of each value are therefore shared out over the
# nearest ties, at most 80 on each. Inputs whose nearest tie is much nearer
# than the next are placed first, so the nearest tie takes its 80 and the
# next one the rest. Placement estimates put the worst far-pin slew of an
# 80 and 45 split at 118 and 109 ps, against 178 ps for one net.
set loads_per_tie 80
set assigned {}
foreach value {0 1} {
    set wanted [lsearch -all -inline -index 2 -exact $moves $value]
    if {[llength $wanted] == 0} continue
    set needed [expr {([llength $wanted] + $loads_per_tie - 1) / $loads_per_tie}]
    if {[llength [dict get $ties $value]] < $needed} {
        error "write_only_keys: [llength $wanted] inputs want $value, and too few tie cells give it"
    }
    set sum_x 0
    set sum_y 0
    foreach move $wanted {
        lassign [centre [[lindex $move 0] getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centroid_x [expr {$sum_x / [llength $wanted]}]
    set centroid_y [expr {$sum_y / [llength $wanted]}]
    set ranked {}
    foreach tie [dict get $ties $value] {
        lassign [centre $tie] tx ty
        lappend ranked [list $tie [expr {abs($tx - $centroid_x) + abs($ty - $centroid_y)}]]
    }
    set chosen [lmap entry [lrange [lsort -integer -index 1 $ranked] 0 [expr {$needed - 1}]] {lindex $entry 0}]
    set capacity $loads_per_tie

    set order {}
    foreach move $wanted {
        set inst [[lindex $move 0] getInst]
        set distances [lsort -integer [lmap tie $chosen {distance $tie $inst}]]
        set margin [expr {[llength $distances] > 1 ? [lindex $distances 1] - [lindex $distances 0] : 0}]
        lappend order [list $move $margin]
    }
    set taken [dict create]
    foreach tie $chosen { dict set taken $tie 0 }
    foreach entry [lsort -integer -decreasing -index 1 $order] {
        set move [lindex $entry 0]
        set inst [[lindex $move 0] getInst]
        set best NULL
        foreach tie $chosen {
            if {[dict get $taken $tie] >= $capacity} continue
            if {$best eq "NULL" || [distance $tie $inst] < [distance $best $inst]} {
                set best $tie
            }
        }
        dict incr taken $best
        lappend assigned [list {*}$move $best]
    }
    foreach tie $chosen {
        puts "write_only_keys: [$tie getName] ([[$tie getMaster] getName]) takes [dict get $taken $tie] inputs"
    }
}

set touched {}
set report [open $::env(REPORTS_DIR)/6_0_eco_moves.txt w]
global_route -start_incremental
foreach move [lsort -index 1 -dictionary $assigned] {
    lassign $move iterm key value tie
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set new [tie_net $tie]
    dict set touched [$old getName] $old
    dict set touched [$new getName] $new
    $iterm disconnect
    $iterm connect $new
    puts $report [format "%-28s %-24s %-6s %-26s -> %s" $key [$inst getName] [[$iterm getMTerm] getName] [$old getName] [$new getName]]
}
close $report

# Cells that lost every load stay in place. They are listed by name.
set unloaded {}
foreach name [dict keys $touched] {
    set driver [driver_of [dict get $touched $name]]
    if {$driver eq "NULL"} continue
    set loads 0
    foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [[$driver getNet] getBTerms]] == 0} {
        lappend unloaded [[$driver getInst] getName]
    }
}
puts "write_only_keys: cells left without loads: [expr {[llength $unloaded] ? [join $unloaded {, }] : {none}}]"

# Each touched net loses its wires and is routed again in full, so that no
# stub is left at a pin that has moved.
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# A detailed route of a routed database can stop with DRT-1231 (a pin without
# an access point) on a net that the edit did not touch. The make recipe then
# adds each such pin to the file named by ECO_CLEAR_PINS and runs this script
# again from the start: the wires of those pins' nets are destroyed as well,
# and the router routes them again from their guides.
if {![info exists ::env(ECO_CLEAR_PINS)] || ![file readable $::env(ECO_CLEAR_PINS)]} {
    error "write_only_keys: ECO_CLEAR_PINS does not name a readable file"
}
set cleared [dict create]
set clear_file [open $::env(ECO_CLEAR_PINS)]
set clear_pins [split [string trim [read $clear_file]] "\n"]
close $clear_file
foreach pin $clear_pins {
    if {$pin eq ""} continue
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} {
        error "write_only_keys: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "write_only_keys: no net on pin $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set cleared [$net getName] $pin
    puts "write_only_keys: wires of [$net getName] destroyed for pin $pin"
}
global_route -end_incremental
puts "write_only_keys: [dict size $touched] nets routed again, [dict size $cleared] more for pins without access"

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
# No cell is added, moved or resized, so legalisation has nothing to do and
# the fill cells stand. check_placement confirms it.

check_placement -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/6_0_eco_maze.log \
    -droute_end_iter 64 -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
    error "write_only_keys: the design has unrouted nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
