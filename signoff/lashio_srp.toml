# ============================================================================
# lashio_srp.toml  Sign-off configuration of the lashio_srp top level
# ============================================================================
include = ["signoff/lashio_srp.limits.toml", "signoff/lashio_srp.bumps.toml"]
design = "designs/lashio_srp.json"

[files]
synth = "build/lashio_srp/results/asap7/lashio_srp/base/1_2_yosys.v"
odb   = "build/lashio_srp/results/asap7/lashio_srp/base/6_final.odb"
gds   = "build/lashio_srp/results/asap7/lashio_srp/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lashio_srp/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lashio_srp/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports the specification leaves to the implementation
# ----------------------------------------------------------------------------
# Scan ports shift at the scan clock, so their functional budget is the
# shift mode's 40% of the period
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

[[timing.port]]
name    = ["clk", "reg_clk", "rst_n", "reg_rst_n"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["model/sram/fakeram7_256x256.v"]

[[macro]]
name = "srp_lane"
lef  = "build/srp_lane/results/asap7/srp_lane/base/srp_lane.lef"
gds  = "build/srp_lane/results/asap7/srp_lane/base/6_final.gds"
lib  = { slow = "build/srp_lane/results/asap7/srp_lane/base/srp_lane_slow.lib", typical = "build/srp_lane/results/asap7/srp_lane/base/srp_lane_typ.lib", fast = "build/srp_lane/results/asap7/srp_lane/base/srp_lane_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets at the pins, each through a two-stage synchronizer of its own domain"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after global placement"

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
