# ============================================================================
# ljd_slice.toml  Sign-off configuration of the detector slice
# ============================================================================
include = ["signoff/ljd_slice.limits.toml", "signoff/ljd_slice.common.toml"]

# IR drop and power are judged on the full-pool busy window at the targets'
# corner, SS at 0.63 V and 100 C
[power]
workload = "test=workload"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"
corner   = "SS"
