include = ["signoff/fyne_eq_l4_a1.limits.toml", "signoff/fyne_eq.common.toml", "signoff/fyne_eq_l4.power.toml"]
# The patched sources at four lanes are built in a copy under build/l4_a1; design.json there names
# them from the project's root.
design = "build/l4_a1/design.json"
# The grade's flat layout, so every tool gets twice its time-out.
patience = 2

# A1's late-slot bench from the patched copy, which reads A1's cases beside it.
[[extra_bench]]
top = "late_slot_tb"
files = ["build/l4_a1/src/tests/four_lane/late_slot_tb.sv"]
defines = ["FYNE_EQ_A1"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

[files]
synth = "build/l4_a1/build/synth/lanes4/fyne_eq.v"
def = "build/l4_a1/flow/final.def"
gds = "build/l4_a1/flow/filled.gds"

# FROZEN
# The grade's A1 stepping is a metal-only change of the grade's routed and filled layout, made as
# A1 is made on A0's, so no kept item has an exception.
[frozen]
start = "build/l4/flow/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
