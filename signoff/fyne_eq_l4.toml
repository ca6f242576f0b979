include = ["signoff/fyne_eq_l4.limits.toml", "signoff/fyne_eq.common.toml", "signoff/fyne_eq_l4.power.toml"]
# A0's sources with the four-lane define: design_l4.json names the same files as design.json.
design = "design_l4.json"
# The flat layout holds about 62,000 cells and six SRAMs, so every tool gets twice its time-out.
patience = 2

# The four-lane bench of late slots with window writes to active taps (tests/four_lane).
[[extra_bench]]
top = "late_slot_tb"
files = ["tests/four_lane/late_slot_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

[files]
synth = "build/synth/lanes4/fyne_eq.v"
def = "build/l4/flow/final.def"
gds = "build/l4/flow/filled.gds"
