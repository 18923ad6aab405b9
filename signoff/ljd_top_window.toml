# ============================================================================
# ljd_top_window.toml  Top power in the busy or idle window
# ============================================================================
include = ["signoff/ljd_top.limits.toml", "signoff/ljd_top.common.toml", "signoff/ljd_top.bumps.toml"]
name = "ljd_top_window-$window"

# Each slice counts with the power of the slice run of the same workload
[[macro]]
name   = "ljd_slice"
lef    = "build/ljd_slice/ljd_slice.lef"
gds    = "build/ljd_slice/final.gds"
lib    = { slow = "build/ljd_slice/ljd_slice_ss.lib", typical = "build/ljd_slice/ljd_slice_tt.lib", fast = "build/ljd_slice/ljd_slice_ff.lib" }
report = "build/signoff/ljd_slice_window-$window/report.json"

[vars]
window = "busy"

[power]
workload = "test=workload"
from_ns  = "${window}_start_ns"
to_ns    = "${window}_end_ns"
corner   = "SS"
