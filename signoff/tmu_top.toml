# ============================================================================
# tmu_top.toml
# Sign-off configuration of the top
# ============================================================================

# Supply feed points, written from the routed layout by scripts/bump_sources.py
include = ["signoff/tmu_top.limits.toml", "signoff/tmu_top.bumps.toml"]
design  = "designs/tmu_top.json"

# tex_clk and fab_clk come from one source, and fab_clk rises with every
# second tex_clk edge.
related_clocks = [["tex_clk", "fab_clk"]]

[files]
synth = "build/tmu_top/synth.v"
def   = "build/tmu_top/final.def"
gds   = "build/tmu_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tmu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmu_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Scan ports are idle in functional mode. Outside the top they keep a quarter
# of the period of their chain's clock, because the slices' chains, which
# pass through their ports, already take half the period inside the slice.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "tmu_slice"
lef  = "build/tmu_slice/tmu_slice.lef"
gds  = "build/tmu_slice/final.gds"
lib  = { slow = "build/tmu_slice/tmu_slice_slow.lib", typical = "build/tmu_slice/tmu_slice_typical.lib", fast = "build/tmu_slice/tmu_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties the top's scan_out bits low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["tex_rst_n", "fab_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released by a synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.xfer_req", "u_apb_regs.xfer_ack"]
reason = "four-phase APB request into tex_clk and its acknowledge back, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.xfer_write", "u_apb_slave.xfer_addr", "u_apb_slave.xfer_wdata", "u_apb_regs.xfer_rdata"]
reason = "held from the rise of the request, or of the acknowledge, until the other side has seen it through its synchronizer"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot", "axi_arqos"]
reason = "every read is one 16-byte INCR beat with fixed attributes"

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "every read fetches one 16-byte block, so the address is 16-byte aligned"

[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "protection attributes are ignored by the register file"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte offset in a word is ignored"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast"]
reason = "every read is a single beat, so the beat that ends a burst is known without it"

[[allow]]
what   = "unread_input"
names  = ["req_sample[50]", "req_sample[51]", "req_sample[52]", "req_sample[53]", "req_sample[54]", "req_sample[55]", "req_sample[56]",
          "req_sample[57]", "req_sample[58]", "req_sample[59]", "req_sample[60]", "req_sample[61]", "req_sample[62]", "req_sample[63]",
          "req_sample[114]", "req_sample[115]", "req_sample[116]", "req_sample[117]", "req_sample[118]", "req_sample[119]", "req_sample[120]",
          "req_sample[121]", "req_sample[122]", "req_sample[123]", "req_sample[124]", "req_sample[125]", "req_sample[126]", "req_sample[127]",
          "req_sample[178]", "req_sample[179]", "req_sample[180]", "req_sample[181]", "req_sample[182]", "req_sample[183]", "req_sample[184]",
          "req_sample[185]", "req_sample[186]", "req_sample[187]", "req_sample[188]", "req_sample[189]", "req_sample[190]", "req_sample[191]",
          "req_sample[242]", "req_sample[243]", "req_sample[244]", "req_sample[245]", "req_sample[246]", "req_sample[247]", "req_sample[248]",
          "req_sample[249]", "req_sample[250]", "req_sample[251]", "req_sample[252]", "req_sample[253]", "req_sample[254]", "req_sample[255]"]
reason = "bits 63 to 50 of each lane's sample are reserved and ignored"

# The slice is a hardened level with its own mutant draw, so the top's draw
# stays in the top's own logic.
[[mutants.keep]]
module = "tmu_slice"
reason = "hardened level, mutated in its own sign-off run"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# The APB side answers ID and CTRL reads and every failing access itself, so
# only STATUS and descriptor reads cross to tex_clk.
[[coverage.exclude]]
module = "tmu_apb_regs"
text   = ["else if (is_desc)"]
reason = "a read that crosses is always of STATUS or of a descriptor word, so the read capture's last else is never taken"

[[coverage.exclude]]
module = "tmu_desc_table"
text   = ["else if (read_face < 3'(FACES))"]
reason = "the held address loads only from crossing accesses, which reach descriptor words 0 to 12 alone, so no read selects face 6 or 7"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# A quarter below release 1.1's 464.7 mW at the hit workload and TT
[[goal]]
figure = "power_mw"
max    = 348

# ----------------------------------------------------------------------------
# Timing margins
# ----------------------------------------------------------------------------

# Setup back near release 1.1's +24.5 ps, which release 1.2's power work
# took down to +3.8 ps
[[goal]]
figure = "setup_slack_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_ns"
min    = 0.005
