# ----------------------------------------------------------------------------
# grade_study.toml : timing of the delivered layout at another clk period
# ----------------------------------------------------------------------------
# Study only, never a sign-off: the layout of release 1.2.1 timed with the
# functional clk period set by -D period=PS (833 for 1.2 GHz). The mode
# constraints come from scripts/period_sdc.py (make grade-study-sdc).

include = ["signoff/sarissa.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

[vars]
final  = "build/eco"
study  = "build/study/sdc"
period = "833"

[files]
synth = "build/synth/sarissa.v"
def   = "$final/final.def"
gds   = "$final/final.gds"

# ----------------------------------------------------------------------------
# Port budgets in shift, drivers and loads
# ----------------------------------------------------------------------------
# As in the block's own configuration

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

[[timing.port]]
name      = ["rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Modes at the study period
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$study/func_$period.sdc"]

[[mode]]
name = "shift"
sdc  = ["$study/shift_$period.sdc"]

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
