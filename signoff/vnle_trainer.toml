# ======================================================================
# vnle_trainer.toml  Sign-off configuration of the trainer block
# ======================================================================

include = "signoff/vnle_trainer.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/vnle_trainer/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/vnle_trainer/base/6_final.odb"
gds   = "build/flow/results/asap7/vnle_trainer/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Macros, with the project's own behavioural models
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; scan_en and test_mode are 0 in functional mode"
