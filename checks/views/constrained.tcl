# ==============================================================================
# constrained.tcl  The block under a mode's sign-off SDC, port by port
# ==============================================================================

# The reference for a mode SDC view: the final database in OpenROAD with the
# view's SPEF of one corner, under the SDC of constraints/, which places its
# port budgets through the sign-off command's helper as the sign-off command
# reads it (the helper leaves the macros out of the mean only where it finds
# the database). Each port's slacks are written for the view's session to be
# compared with.

source [file join [file dirname [info script]] common.tcl]
suppress_message STA 1212

judge $::env(VIEW_NAME) {
    foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
    need_file $::env(VIEW_ODB)
    read_db $::env(VIEW_ODB)
    need_file $::env(VIEW_SPEF)
    read_spef $::env(VIEW_SPEF)
    need_file $::env(VIEW_SDC)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set count [measure_constrained_ports $::env(VIEW_PORTS)]
    set ::summary "$count ports timed under [file tail $::env(VIEW_SDC)] with [file tail $::env(VIEW_SPEF)]"
}
