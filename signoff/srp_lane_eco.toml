# ============================================================================
# srp_lane_eco.toml  Sign-off configuration of the adjacency label ECO
# ============================================================================
include = "signoff/srp_lane.limits.toml"
name    = "srp_lane-eco"
design  = "designs/srp_lane_eco.json"

# The start database can stand in for the result (-D odb=build/eco/start.odb)
# to list what the change must reach
[vars]
odb = "build/eco/flow/results/asap7/srp_lane/base/6_final.odb"

[files]
synth = "build/eco/synth/results/asap7/srp_lane/base/1_2_yosys.v"
odb   = "$odb"
gds   = "build/eco/flow/results/asap7/srp_lane/base/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against the lane database the change starts from
# ----------------------------------------------------------------------------
[frozen]
start  = "build/eco/start.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only change on spare cells that stand in the signed-off lane"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/srp_lane/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srp_lane/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets: the top takes 60% of each boundary path
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["in_*", "out_*", "rst_n", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name    = ["clk"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.v"]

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

# ----------------------------------------------------------------------------
# Macros of the top, which the bench simulates around the lane
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["model/sram/fakeram7_256x256.v"]
