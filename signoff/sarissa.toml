# ----------------------------------------------------------------------------
# sarissa.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = ["signoff/sarissa.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

# The flow routes the layout in build/flow, and its closing stage writes
# the delivered layout into build/final.
[vars]
final = "build/final"

[files]
synth = "build/synth/sarissa.v"
def   = "$final/final.def"
gds   = "$final/final.gds"

# ----------------------------------------------------------------------------
# Port budgets in shift, drivers and loads
# ----------------------------------------------------------------------------
# The functional ports keep their functional budgets in shift mode, so that
# no port is left without a delay there.

[[timing.port]]
name      = ["cin_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = ["tree_*", "chroma_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The tester drives the clk reset like the other south pins in shift
[[timing.port]]
name      = ["rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------

# No run is named here. Power then takes the bench run whose name holds
# "workload", and that name changes with the plusargs of design.json.

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.cfg_req", "u_config_sync.status_ack"]
to     = ["u_config_sync.u_cfg_req_sync.first_stage", "u_config_sync.u_status_ack_sync.first_stage"]
reason = "request and acknowledge of the two four-phase handshakes into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.cfg_ack", "u_config_sync.status_req"]
to     = ["u_config_sync.u_cfg_ack_sync.first_stage", "u_config_sync.u_status_req_sync.first_stage"]
reason = "request and acknowledge of the two four-phase handshakes into reg_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.clear_toggle"]
to     = ["u_config_sync.u_clear_sync.first_stage"]
reason = "toggle of the STATUS clear into its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.pic_width", "u_reg_block.pic_height", "u_reg_block.min_qt", "u_reg_block.max_bt", "u_reg_block.min_bt", "u_reg_block.max_eqt", "u_reg_block.min_eqt", "u_reg_block.max_depth", "u_reg_block.enable", "u_reg_block.rate_register*"]
to     = ["u_config_sync.received_*"]
reason = "configuration held until the acknowledge returns, captured through a gate that the synchronised request enables"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.status_snapshot"]
to     = ["u_config_sync.status_reg"]
reason = "status snapshot held until the acknowledge returns, captured through a gate that the synchronised request enables"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "pin resets into their two-flop synchronisers"

[[crossing]]
scheme = "reset"
from   = ["u_reg_reset_sync.second_stage"]
to     = ["u_config_sync.u_status_reset_sync.first_stage"]
reason = "reg_clk reset into the clk-side status counters and enable copy through a two-flop synchroniser"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "reg_rst_n"]
reason = "scan mode takes the pin resets past their synchronisers to every register"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[15]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word-addressed, and no register field uses these data bits"
