# ============================================================================
# lashio_srp_1g4.toml  Sign-off of lashio_srp at the 1.4 GHz grade
# ============================================================================
include = ["signoff/lashio_srp_1g4.limits.toml", "signoff/lashio_srp.bumps.toml"]
design  = "designs/lashio_srp_1g4.json"

# Another build can be timed at the grade's period (-D top=FOLDER -D lane=FOLDER)
[vars]
top         = "build/lashio_srp_1g4/results/asap7/lashio_srp/base"
lane        = "build/srp_lane_1g4/results/asap7/srp_lane/base"
lane_report = "build/signoff/srp_lane_1g4/report.json"

[files]
synth = "$top/1_2_yosys.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lashio_srp/func.sdc"]
vars = { CORE_PERIOD = "714" }

[[mode]]
name = "shift"
sdc  = ["constraints/lashio_srp/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports the specification leaves to the implementation
# ----------------------------------------------------------------------------
# Scan ports shift at the scan clock, so their functional budget is the
# shift mode's 40% of the period. The functional SDC drops the scan inputs'
# setup checks, because scan_en is low in that mode.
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

# The grade's lane, whose drc and lvs passed in its own run
[[macro]]
name   = "srp_lane"
lef    = "$lane/srp_lane.lef"
gds    = "$lane/6_final.gds"
lib    = { slow = "$lane/srp_lane_slow.lib", typical = "$lane/srp_lane_typ.lib", fast = "$lane/srp_lane_fast.lib" }
report = "$lane_report"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# The widest readable register is ERR_INJECT with 18 bits, so read data
# bits 63:18 are zero. Result bits 177:176 are reserved.
[[allow]]
what   = "constant_output"
names  = [
  "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]",
  "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]",
  "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]",
  "reg_rdata[30]", "reg_rdata[31]", "reg_rdata[32]", "reg_rdata[33]",
  "reg_rdata[34]", "reg_rdata[35]", "reg_rdata[36]", "reg_rdata[37]",
  "reg_rdata[38]", "reg_rdata[39]", "reg_rdata[40]", "reg_rdata[41]",
  "reg_rdata[42]", "reg_rdata[43]", "reg_rdata[44]", "reg_rdata[45]",
  "reg_rdata[46]", "reg_rdata[47]", "reg_rdata[48]", "reg_rdata[49]",
  "reg_rdata[50]", "reg_rdata[51]", "reg_rdata[52]", "reg_rdata[53]",
  "reg_rdata[54]", "reg_rdata[55]", "reg_rdata[56]", "reg_rdata[57]",
  "reg_rdata[58]", "reg_rdata[59]", "reg_rdata[60]", "reg_rdata[61]",
  "reg_rdata[62]", "reg_rdata[63]",
  "res_data[176]", "res_data[177]",
]
reason = "zero by the interface specification: no readable register is wider than 18 bits, and result bits 177:176 are reserved"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets at the pins, each through a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_level", "u_reg_core.acknowledge_level"]
reason = "request and acknowledge levels of the four-phase register port, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.held_write", "u_reg_port.held_address", "u_reg_port.held_write_data"]
to     = ["u_reg_core.access_write", "u_reg_core.access_address", "u_reg_core.access_write_data"]
reason = "held from the request's rise until the acknowledge falls; the core samples them once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_core.read_data"]
to     = ["u_reg_port.reg_rdata"]
reason = "held in the core while the acknowledge level is high; the port samples it once the synchronized acknowledge arrives"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
modes  = ["func"]
reason = "scan inputs, which no register selects while scan_en is held low; the functional SDC drops their setup checks, and the own check scan_inputs traces them to scan data pins alone"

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
