# ==============================================================================
# plan.tcl  Shared lookups for the floorplan scripts
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The settings file is evaluated in a child interpreter and copied into the
# global array plan, so that neither side sees the other's variables.

proc read_plan {file} {
    set reader [interp create]
    $reader eval [list source $file]
    foreach name [$reader eval {info vars}] {
        if {[$reader eval [list array exists $name]]} continue
        if {[string match tcl_* $name] || $name in {argv argv0 argc errorInfo errorCode auto_path}} continue
        set ::plan($name) [$reader eval [list set $name]]
    }
    interp delete $reader
}

proc um {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc dbu {block value} {
    return [expr {round($value * [$block getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Block terminals of one port: the scalar itself, or every bit of the bus from
# the most significant down.
proc plan_port_bits {block base} {
    if {[$block findBTerm $base] ne "NULL"} {
        return [list $base]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set suffix [string range $name [string length $base] end]
        if {[string equal -length [string length $base] $base $name]
            && [regexp {^\[([0-9]+)\]$} $suffix -> bit]} {
            lappend bits [list $bit $name]
        }
    }
    if {![llength $bits]} {
        error "plan: port $base is in the pin plan but not in the design"
    }
    set names {}
    foreach pair [lsort -integer -decreasing -index 0 $bits] {
        lappend names [lindex $pair 1]
    }
    return $names
}

# Groups of an edge as {from to {terminal names}}, in plan order.
proc plan_edge_groups {block edge} {
    set groups {}
    foreach group [dict get $::plan(pin_plan) $edge groups] {
        lassign $group from to bases
        set names {}
        foreach base $bases {
            lappend names {*}[plan_port_bits $block $base]
        }
        lappend groups [list $from $to $names]
    }
    return $groups
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Instances of one master as {index instance}, sorted by index. The index is
# the last number in the instance name once the master's own name is removed.
proc plan_macros {block master_name count} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set name [string map [list $master_name ""] [$inst getName]]
        set numbers [regexp -all -inline {[0-9]+} $name]
        if {![llength $numbers]} {
            error "plan: no index in the name of $master_name instance [$inst getName]"
        }
        lappend found [list [scan [lindex $numbers end] %d] $inst]
    }
    set found [lsort -integer -index 0 $found]
    set indices {}
    foreach pair $found {
        lappend indices [lindex $pair 0]
    }
    set expected {}
    for {set i 0} {$i < $count} {incr i} {
        lappend expected $i
    }
    if {$indices ne $expected} {
        error "plan: $master_name instances have indices {$indices}, expected {$expected}"
    }
    return $found
}

# ------------------------------------------------------------------------------
# Clock entry
# ------------------------------------------------------------------------------

# Clock gates whose clock pin sits on a clock port's net, as {gate port}.
proc plan_root_clock_gates {block} {
    set gates {}
    foreach port $::plan(clock_ports) {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "plan: clock port $port is missing or unconnected"
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend gates [list [$iterm getInst] $port]
            }
        }
    }
    return $gates
}

proc plan_pin_centre {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    error "plan: port [$bterm getName] has no pin shape"
}
