# ==============================================================================
# pdn.tcl  Power grid from the M1 rails to the M9 supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M5 and M6 carry the cell rails up and cross the write buffers, and M6 also
# crosses the keystream banks. M7 to M9 form the mesh, and the M9 straps are
# the block's supply pins. M8 carries no signals, so it is dense everywhere and
# spreads the current of each M9 strap over the bank field.

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock M6-M7 via arrays put cuts 34 nm apart against a 45 nm rule (V6.S),
# and the stock M8-M9 arrays break the GDS wire check, hence the cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Keystream bank grid
# ------------------------------------------------------------------------------
# Each bank draws 10 mA from its M4 supply bars. Four M5 straps of each net
# tap every bar, and two M7 straps of each net take the current from the core
# M6 straps up to M8. This grid replaces the core M5 and M7 straps over each
# bank and its halo.

define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid banks -layer M5 -width 0.12  -spacing 0.24 -pitch 2.09 -offset 0.5
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.8  -pitch 4.18 -offset 1.0

add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid banks -layers {M7 M8}

# ------------------------------------------------------------------------------
# Write buffer grid
# ------------------------------------------------------------------------------
# Macro supply pins are M4 bars across the full width, reached from the core
# grid's M5 straps above them.

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
