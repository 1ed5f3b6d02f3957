# =============================================================================
# dunedin_ime_write_only_keys.toml   Sign-off of the release 1.1 ECO
# =============================================================================

include = ["signoff/dunedin_ime.limits.toml", "signoff/dunedin_ime_write_only_keys.common.toml"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "sustained_start_ns"
to_ns    = "sustained_end_ns"
