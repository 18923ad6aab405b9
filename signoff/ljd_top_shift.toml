# ============================================================================
# ljd_top_shift.toml  Top power and IR drop in scan shift
# ============================================================================
include = ["signoff/ljd_top.limits.toml", "signoff/ljd_top.common.toml", "signoff/ljd_top.bumps.toml"]

# Each slice counts with the power of the slice run of the same workload
[[macro]]
name   = "ljd_slice"
lef    = "build/ljd_slice/ljd_slice.lef"
gds    = "build/ljd_slice/final.gds"
lib    = { slow = "build/ljd_slice/ljd_slice_ss.lib", typical = "build/ljd_slice/ljd_slice_tt.lib", fast = "build/ljd_slice/ljd_slice_ff.lib" }
report = "build/signoff/ljd_slice_shift/report.json"

[power]
mode     = "shift"
workload = "+test=shift_load"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"
corner   = "SS"
