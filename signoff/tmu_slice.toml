# ============================================================================
# tmu_slice.toml
# Sign-off configuration of the slice
# ============================================================================

include = "signoff/tmu_slice.limits.toml"
design  = "designs/tmu_slice.json"

[files]
synth = "build/tmu_slice/synth.v"
def   = "build/tmu_slice/final.def"
gds   = "build/tmu_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tmu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmu_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The slice registers every input and output, and so does the top on the other
# side, so each side takes half of the functional period.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.357]
output_ns = [0.0, 0.357]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# The slice is tested inside the top's testbench, whose RTL holds this one too
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Register pairing
# ----------------------------------------------------------------------------

# Synthesis joins and rebuilds these registers of the decode lanes, the
# filter and the gather stage, and the register-by-register comparison
# can't pair them or decide their next states. The equivalence check of the
# final netlist against the RTL (make equiv) proves them.
[[retimed]]
registers = ["u_lane0.*", "u_lane1.*", "g_lane2.*", "g_lane3.*", "u_filter.*",
             "g_gather_texel*", "gather_present*", "gather_waiting*", "gather_deferred*",
             "outstanding*", "request_valid*", "lookup_row*"]
reason    = "joined and rebuilt by synthesis beyond the register pairing; the final netlist is proved equal to the RTL by the equivalence checker"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["tex_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released by the slice's own reset synchronizer"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# A quarter below release 1.1's 86.5 mW at the hit workload and TT
[[goal]]
figure = "power_mw"
max    = 64.5

# ----------------------------------------------------------------------------
# Timing margins
# ----------------------------------------------------------------------------

# Setup kept near release 1.1's +29.5 ps, and hold 5 ps over zero at both
# levels, as in release 1.2
[[goal]]
figure = "setup_slack_ns"
min    = 0.025

[[goal]]
figure = "hold_slack_ns"
min    = 0.005
