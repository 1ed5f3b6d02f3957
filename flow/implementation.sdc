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
