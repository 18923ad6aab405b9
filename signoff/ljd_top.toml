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

# ----------------------------------------------------------------------------
# Further bench runs
# ----------------------------------------------------------------------------
# The design's bench holds its twelve runs, so these runs stand here, where
# coverage and mutants run them. The crossing_reset run reads held data inside
# the hierarchy, which the mutants check flattens, so tb/run_crossing.sh runs it.
[[extra_bench]]
top      = "ljd_tb"
files    = ["tb/ljd_tb.sv"]
plusargs = ["+test=void_pair", "+test=late_window", "+test=control_switch", "+test=dmrs_scale"]
