# =============================================================================
# dunedin_ime_idle.toml        Power of the idle window of the workload
# =============================================================================

include = ["signoff/dunedin_ime.limits.toml", "signoff/dunedin_ime.common.toml"]
name    = "dunedin_ime_idle"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The workload ends with the key loaded and no traffic. Only the power check is
# run on this configuration, and checks/power/idle_ratio.py compares its
# standard-cell power with that of the sustained window.

[power]
workload = "test=workload"
from_ns  = "idle_start_ns"
to_ns    = "idle_end_ns"
