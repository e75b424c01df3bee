# ----------------------------------------------------------------------------
# sarissa.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = "signoff/sarissa.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/sarissa.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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

[power]
workload = "test=workload,case=workload"
