# ============================================================================
# ljd_slice_shift.toml  Slice power and IR drop in scan shift
# ============================================================================
include = ["signoff/ljd_slice.limits.toml", "signoff/ljd_slice.common.toml"]

[power]
mode     = "shift"
workload = "+test=shift_load"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"
corner   = "SS"
