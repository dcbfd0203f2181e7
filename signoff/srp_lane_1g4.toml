# ============================================================================
# srp_lane_1g4.toml  Sign-off of srp_lane at the 1.4 GHz grade
# ============================================================================
include = "signoff/srp_lane_1g4.limits.toml"
design  = "designs/srp_lane_1g4.json"

# Another build can be timed at the grade's period (-D base=FOLDER)
[vars]
base = "build/srp_lane_1g4/results/asap7/srp_lane/base"

[files]
synth = "$base/1_2_yosys.v"
odb   = "$base/6_final.odb"
gds   = "$base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/srp_lane/func.sdc"]
vars = { CORE_PERIOD = "714" }

[[mode]]
name = "shift"
sdc  = ["constraints/srp_lane/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets: the top takes 60% of each boundary path, 428.4 ps
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["in_*", "out_*", "rst_n", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.428]
output_ns = [0.0, 0.428]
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
