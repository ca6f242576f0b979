include = "signoff/fyne_eq.limits.toml"
design = "design.json"
# The flat layout holds about 55,000 cells and 86,000 fillers, with five SRAMs, so every tool gets
# twice its time-out.
patience = 2

[files]
synth = "build/synth/lanes3/fyne_eq.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Budgets of the ports that the specification's limits leave out
[[timing.port]]
name = ["fe_sof"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["tw_sof"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["fwd_sof"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
