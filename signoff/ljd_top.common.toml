# ============================================================================
# ljd_top.common.toml  Top files, macros, scan and modes of every run
# ============================================================================
design  = "designs/ljd_top.json"
patience = 4

[files]
synth = "build/ljd_top/1_synth.v"
odb   = "build/ljd_top/final.odb"
gds   = "build/ljd_top/final.gds"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# shift_hold is sampled on scan_clk, whose 2.5 ns period cannot hold the 4 ns
# scan budget, so the tester drives it half a scan_clk period early.
# The SDC keeps the scan ports' shift budget in the functional and capture
# modes, where the chains' end flops still drive scan_out.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = "shift_hold"
modes    = ["shift"]
input_ns = [0.0, 1.25]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { slow = "macros/lib/fakeram_256x128_SS.lib", typical = "macros/lib/fakeram_256x128_TT.lib", fast = "macros/lib/fakeram_256x128_FF.lib" }
model = ["macros/model/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = { slow = "macros/lib/fakeram_256x64_SS.lib", typical = "macros/lib/fakeram_256x64_TT.lib", fast = "macros/lib/fakeram_256x64_FF.lib" }
model = ["macros/model/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { slow = "macros/lib/fakeregfile_128x64_SS.lib", typical = "macros/lib/fakeregfile_128x64_TT.lib", fast = "macros/lib/fakeregfile_128x64_FF.lib" }
model = ["macros/model/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains are stitched by the flow after placement. Functional comparisons hold
# the test controls in functional mode; shift and capture are tested by the
# project's own scan simulation.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, shift_hold = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/ljd_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/ljd_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/ljd_top_capture.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Capture mode resets
# In test mode the pins bypass both reset synchronizers and reach the reset
# fan-out registers and the ports' ready logic directly. These entries come
# first in capture mode, so the reset entries below judge func alone.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core_reset_sync.*", "core_reset_n_reg", "data_reset_n_reg", "slice_reset_n[*]_reg", "u_job_ingress.*", "u_re_ingress.*", "clknet_*.ENA"]
modes  = ["capture"]
reason = "test-mode bypass of the core reset synchronizer, which lets the rst_n pin act and release at the pin (Eibar-LJD specification, 11 Resets, and Eibar-LJD interface, 6.3 Test signals)"

[[crossing]]
scheme = "other"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.*", "ring_reset_n_reg", "slice_ring_reset_n[*]_reg", "ring_edge_valid_reg"]
modes  = ["capture"]
reason = "test-mode bypass of the ring reset synchronizer, which lets the ring_rst_n pin act and release at the pin (Eibar-LJD specification, 11 Resets, and Eibar-LJD interface, 6.3 Test signals)"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.first_reg", "u_core_reset_sync.second_reg"]
reason = "core reset asserts at the pin and is released through a two-flop reset synchronizer on clk (Eibar-LJD specification, 11 Resets)"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.first_reg", "u_ring_reset_sync.second_reg"]
reason = "ring reset asserts at the pin and is released through a two-flop reset synchronizer on ring_clk (Eibar-LJD specification, 11 Resets)"

# Ring clock to core clock
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_crossing.config_request_reg", "u_config_crossing.status_acknowledge_reg"]
reason = "CONTROL request and status acknowledge, each through a two-flop synchronizer on clk (Eibar-LJD specification, 9.3 Crossings)"

[[crossing]]
scheme = "qualified"
from   = ["u_config_crossing.config_held[*]_reg"]
to     = ["u_config_crossing.llr_shift[*]_reg", "u_config_crossing.slice_mask[*]_reg"]
reason = "CONTROL set held on the ring side, taken by the core only once the synchronized request arrives, and loaded only with a new request at least one ring_clk cycle after the previous one fell, so that no reset of either side changes it while the core can take it (Eibar-LJD specification, 9.3 Crossings)"

# Core clock to ring clock
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_crossing.config_acknowledge_reg", "u_config_crossing.reload_request_reg", "u_config_crossing.status_request_reg"]
reason = "CONTROL acknowledge, the core's reload request after its own reset, and the status request, each through a two-flop synchronizer on ring_clk (Eibar-LJD specification, 9.3 Crossings)"

[[crossing]]
scheme = "qualified"
from   = ["u_config_crossing.status_held[*]_reg", "u_config_crossing.job_count_held[*]_reg", "u_config_crossing.symbol_number_held[*]_reg", "u_config_crossing.symbol_count_held[*]_reg"]
to     = ["u_config_crossing.status[*]_reg", "u_config_crossing.job_count_ring[*]_reg", "u_config_crossing.symbol_number_ring[*]_reg", "u_config_crossing.symbol_count_ring[*]_reg"]
reason = "status snapshot held on the core side, taken by the ring node only once the synchronized request arrives, and loaded only with a new request at least 31 clk cycles after the previous one fell, so that no reset of either side changes it while the ring node can take it (Eibar-LJD specification, 9.3 Crossings)"

# Scan ports
# Each top chain ends on the ring tree and drives scan_out, which the SDC
# times against clk. The tester drives scan_in and reads scan_out in shift
# mode only, where one shift clock drives both trees.
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func", "capture"]
reason = "scan ports carry data in shift mode only, and chains end on the ring tree (Eibar-LJD interface, 3.6 Scan, and Eibar-LJD specification, 12 Scan)"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func", "capture"]
reason = "slice chain inputs are driven by the tester in shift mode only and reach scan inputs alone (Eibar-LJD interface, 3.6 Scan)"

# ----------------------------------------------------------------------------
# Generated views
# ----------------------------------------------------------------------------
# The bump sources follow the top's outline, which follows the slice's
[[rebuilt]]
committed = "signoff/ljd_top.bumps.toml"
built     = "build/ljd_top/ljd_top.bumps.toml"
