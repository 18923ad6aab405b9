# ============================================================================
# ljd_slice.common.toml  Slice files, macros, scan and modes of every run
# ============================================================================
design  = "designs/ljd_slice.json"

[files]
synth = "build/ljd_slice/1_synth.v"
odb   = "build/ljd_slice/final.odb"
gds   = "build/ljd_slice/final.gds"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every slice port meets a register of the top beside the slice pins, so each
# side keeps 300 ps of the period (the specification, section 14).
[[timing.port]]
name      = "*"
modes     = ["func", "shift", "capture"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { slow = "macros/lib/fakeregfile_128x64_SS.lib", typical = "macros/lib/fakeregfile_128x64_TT.lib", fast = "macros/lib/fakeregfile_128x64_FF.lib" }
model = ["macros/model/fakeregfile_128x64.v"]

# The top's macros, for the bench that tests the slice where it stands
[[macro]]
name  = "fakeram_256x128"
model = ["macros/model/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/model/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains are stitched by the flow after placement. Functional comparisons hold
# the test controls in functional mode; shift and capture are tested by the
# project's own scan simulation.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/ljd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/ljd_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/ljd_slice_capture.sdc"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# Inputs that the plan's slice interface carries but the slice does not read
[[allow]]
what   = "unread_input"
names  = ["job_word[62]", "job_word[61]", "job_word[60]", "job_word[59]", "job_word[58]", "job_word[57]",
          "job_word[56]", "job_word[55]", "job_word[54]", "job_word[53]", "job_word[52]", "job_word[51]",
          "job_word[50]", "job_word[49]", "job_word[48]", "job_word[47]", "job_word[46]", "job_word[45]",
          "job_config[7]", "job_config[6]", "job_config[5]", "job_config[4]", "test_mode"]
reason = "job_word[62:45] is the first RE, read by the top's load sequencer; job_config[7:4] is reserved and sent as zero; test_mode is a port of the planned slice interface that no slice logic reads"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Status snapshots cross from the core clock to the ring clock as held data
# with a request and an acknowledge (the specification, section 9)
[[crossing]]
scheme = "synchroniser"
from   = ["status_crossing.request_reg", "status_crossing.acknowledge_reg"]
reason = "request and acknowledge of the status snapshot, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["status_crossing.held[*]_reg"]
to     = ["status_crossing.value[*]_reg"]
reason = "held snapshot, copied by the ring side only once the synchronized request arrives, and loaded by the core only with a new request at least 31 clk cycles after the previous one fell, so that no reset of either side changes it while the ring side can copy it"

# A chain that ends on the ring tree drives its scan_out port, which the SDC
# times against clk. The tester reads scan_out in shift mode only, where one
# shift clock drives both trees.
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func", "capture"]
reason = "scan_out is read by the tester in shift mode only, and is not sampled in functional or capture mode"
