# =============================================================================
# dunedin_ime.toml             Sign-off configuration of the block
# =============================================================================

include = ["signoff/dunedin_ime.limits.toml", "signoff/dunedin_ime.common.toml"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "sustained_start_ns"
to_ns    = "sustained_end_ns"
