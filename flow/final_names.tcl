# ==============================================================================
# final_names.tcl  Net names clear of instance names in the final views
# ==============================================================================

# Verilog keeps nets and instances in one namespace, and post_cts.tcl names
# each cfg_clk balance buffer and its output net alike, so the netlist that
# the final report writes does not read back. Each net that shares an
# instance's name takes a _net suffix, and the database, DEF, netlist and
# SPEF are written again. The layout is not touched, so the GDS stands.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

set instances {}
foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
}

set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $instances $name]} continue
    set new "${name}_net"
    if {[$block findNet $new] ne "NULL" || [dict exists $instances $new]} {
        error "final_names: $new is taken, so net $name keeps the name of an instance"
    }
    $net rename $new
    incr renamed
}
puts "final_names: $renamed nets renamed"

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
