# ==============================================================================
# views_model.tcl  Liberty model of the block at one corner
# ==============================================================================

set views  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)
set corner $::env(VIEWS_CORNER)

suppress_message STA 1212

# One corner a session. With two loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the top.
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
# The clock gates' timing arcs without their enable condition, as the
# sign-off command times them (flow/icg_liberty.sh).
set timed [exec $::env(VIEWS_FLOW)/icg_liberty.sh $::env(VIEWS_DIR)/work/liberty_model_$corner \
               {*}[concat $::env($libraries) $::env(ADDITIONAL_LIBS)] 2>@ stderr]
foreach lib $timed {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef ${views}_$corner.spef

# ------------------------------------------------------------------------------
# Constraints without the port environment
# ------------------------------------------------------------------------------

# write_timing_model counts the driving cell of the clock port into every arc
# (up to 25 ps at SS). It also counts the SDC's port load into each
# clock-to-output table, to which the top then adds its own load again (12 ps
# for 4 fF on a BUFx2 at SS).
# The model is therefore made from the mode's SDC without set_driving_cell and
# set_load, and the chip's SDC gives both.
file mkdir $::env(VIEWS_DIR)/work
set sdc $::env(VIEWS_DIR)/work/model_func_$corner.sdc
set in  [open $::env(VIEWS_SDC)]
set out [open $sdc w]
foreach line [split [read $in] \n] {
    if {![regexp {^\s*(set_driving_cell|set_load)\M} $line]} { puts $out $line }
}
close $in
close $out

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name $::env(DESIGN_NAME)_func_$corner -cell_name $::env(DESIGN_NAME) \
    ${views}_func_$corner.lib

# ------------------------------------------------------------------------------
# Clock-to-output, latest and earliest
# ------------------------------------------------------------------------------

# The model gives each output the latest path. Hold at the chip is judged on
# the earliest, so each output's earliest and latest arrival are written here,
# without derate as in the model, and views_min_model.py turns the model into
# its minimum view by moving each output's tables by the difference.
unset_timing_derate
set file [open ${views}_func_${corner}_c2o.txt w]
puts $file "# port max_rise min_rise max_fall min_fall (ps, from the clock edge; ${corner}, no derate, no port load)"
set count 0
foreach port [lsort [lmap output [all_outputs] {get_full_name $output}]] {
    set pin [sta::find_pin $port]
    set values {}
    foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} { set value - }
        lappend values [expr {$value eq "-" ? "-" : [format %.4f $value]}]
    }
    # An output tied to a constant has no arrival, and no arc in the model.
    if {[lsearch -exact $values -] >= 0} {
        if {[lsort -unique $values] ne "-"} { error "$port has some arrivals but not all: $values" }
        puts $file "$port - - - -"
        continue
    }
    puts $file "$port [join $values { }]"
    incr count
}
close $file
puts "views_model: clock-to-output of $count of [llength [all_outputs]] outputs in [file tail ${views}_func_${corner}_c2o.txt]"
