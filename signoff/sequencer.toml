# ------------------------------------------------------------------------------
# sequencer.toml: sign-off configuration of the sequencer
# ------------------------------------------------------------------------------

include = "signoff/sequencer.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/sequencer.v"
def   = "build/flow/final/sequencer.def"
gds   = "build/flow/final/sequencer.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sequencer_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sequencer_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
