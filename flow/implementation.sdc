# ==============================================================================
# implementation.sdc  Functional constraints as the flow reads them
# ==============================================================================

# ORFS reads a copy of this file from its results folder, so func.sdc is found
# beside the design configuration.
source [file join [file dirname $::env(DESIGN_CONFIG)] .. constraints func.sdc]

# scan_en is left free while the block is built, so that repair buffers its
# tree to every SE pin and the shift paths get hold repair. Sign-off holds it
# in each mode by func.sdc and shift.sdc.
unset_case_analysis [get_ports scan_en]

# Repair bounds every net at 48 loads. In run full-4 a placement repair buffer
# drove 71 AND3 inputs over 120 um of M2 to M4 with 301 vias: the placement
# estimate read 175 ps of slew at its far loads and extraction 327 ps at FF,
# over the 320 ps limit. No slew margin covers an error of that size, and the
# resistance grows with the net's span, which a fanout bound keeps short. Of
# the twelve nets read over 240 ps at FF in full-4, the two worst had 71 and 85
# loads, and 180 nets of the design had more than 48. Sign-off reads func.sdc,
# which sets no fanout limit.
set_max_fanout 48 [current_design]
