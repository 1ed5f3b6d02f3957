# ==============================================================================
# pre_cts.tcl  Clock tree set-up: clock wire model and macro clock pins
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree's upper levels run
# on M4 and above (MIN_CLK_ROUTING_LAYER), so the builder sizes its buffers for
# M5's resistance instead.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# Left on a clock port's net, the ten macros' clock pins would get a macro tree
# of their own, with an insertion delay unrelated to the registers'. They come
# off the net here and post_cts.tcl hangs each on the nearest leaf net of the
# register tree, so that a macro is clocked with the flops that talk to it.

set block [ord::get_db_block]
set clock_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {core_clk cfg_clk}} {
        lappend clock_ports [$bterm getNet]
    }
}

set ::ime_macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net ni $clock_ports} continue
        lappend ::ime_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "pre_cts: [llength $::ime_macro_clock_pins] macro clock pins taken off the clock ports"
if {[llength $::ime_macro_clock_pins] != 18} {
    error "pre_cts: expected 18 macro clock pins (8 banks x 2, 2 write buffers), found [llength $::ime_macro_clock_pins]"
}
