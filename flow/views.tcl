# ==============================================================================
# views.tcl  Abstract, netlists and parasitics for hand-off
# ==============================================================================

set views $::env(VIEWS_DIR)/$::env(DESIGN_NAME)

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The supply pins are the M9 straps, which the database holds as the VDD and
# VSS ports, so the abstract gives them as pins without further help.
write_abstract_lef -bloat_occupied_layers $views.lef

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Taps, fill and decap are the masters that have no signal pin.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} { incr count }
}
puts "views: $count taps, fill and decap cells left out of the logical netlist"

write_verilog -remove_cells $physical $views.v
write_verilog -include_pwr_gnd ${views}_physical.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit's rules hold one RC corner, so SS, TT and FF share one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {SS TT FF} {
    write_spef ${views}_$corner.spef
}
