# ============================================================================
# ljd_top.toml  Sign-off configuration of the top level
# ============================================================================
include = ["signoff/ljd_top.limits.toml", "signoff/ljd_top.common.toml", "signoff/ljd_top.bumps.toml"]

# Each slice counts with the power of the slice run of the same workload
[[macro]]
name   = "ljd_slice"
lef    = "build/ljd_slice/ljd_slice.lef"
gds    = "build/ljd_slice/final.gds"
lib    = { slow = "build/ljd_slice/ljd_slice_ss.lib", typical = "build/ljd_slice/ljd_slice_tt.lib", fast = "build/ljd_slice/ljd_slice_ff.lib" }
report = "build/signoff/ljd_slice/report.json"

# IR drop and power are judged on the full-pool busy window at the targets'
# corner, SS at 0.63 V and 100 C
[power]
workload = "test=workload"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"
corner   = "SS"

# ljd_top.toml  Sign-off configuration of the top level
# =====================================================================