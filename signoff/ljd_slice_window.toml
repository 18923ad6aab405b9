# ============================================================================
# ljd_slice_window.toml  Slice power in the busy or idle window
# ============================================================================
include = ["signoff/ljd_slice.limits.toml", "signoff/ljd_slice.common.toml"]
name = "ljd_slice_window-$window"

[vars]
window = "busy"

[power]
workload = "test=workload"
from_ns  = "${window}_start_ns"
to_ns    = "${window}_end_ns"
corner   = "SS"
