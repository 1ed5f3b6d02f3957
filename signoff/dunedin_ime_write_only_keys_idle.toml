# =============================================================================
# dunedin_ime_write_only_keys_idle.toml  Idle window of the ECO's workload
# =============================================================================

include = ["signoff/dunedin_ime.limits.toml", "signoff/dunedin_ime_write_only_keys.common.toml"]
name    = "dunedin_ime_write_only_keys_idle"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Only the power check is run on this configuration, and
# checks/power/idle_ratio.py compares its standard-cell power with that of the
# sustained window.

[power]
workload = "test=workload"
from_ns  = "idle_start_ns"
to_ns    = "idle_end_ns"
