# ==============================================================================
# post_cts.sdc  Flow constraints once the clock tree is built
# ==============================================================================

source [file join [file dirname $::env(DESIGN_CONFIG)] implementation.sdc]

# With scan_en free, func.sdc's budget for it (half a period ahead of a
# 12,000-pin tree) became the worst setup path after the tree was built, and
# repair spent itself on SE pins. Shift timing of scan_en is signed off with
# shift.sdc, where it has 2 ns of a 10 ns cycle, so setup from it is left out
# from here on. Hold from it, and every path through SI, stay timed.
set_false_path -setup -from [get_ports scan_en]
