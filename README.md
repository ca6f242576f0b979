# Fyne-EQ

Fyne-EQ is the adaptive equalizer and carrier recovery block of one polarization of a
dual-polarization microwave backhaul modem, in IHP SG13G2 at 137.5 MHz. It equalizes the front
end's 12-bit I/Q samples (two per symbol) with a 16-tap fractionally spaced filter adapted by delayed
sign-data LMS, cancels the twin polarization's leakage with an 8-tap canceller, removes carrier phase
and frequency offset with a decision-directed loop and a pilot-aided FLL, and hands each symbol with
its 1024-QAM decision to the demapper. Registers sit behind a 32-bit AHB-Lite slave on a 100 MHz
fabric clock. The block is built with three MAC lanes (one symbol per eight cycles, 17.2 Mbaud), the
size whose first synthesis lay nearest the estimated 32,000 cells (45,208 against 51,202 at four
lanes), with three two-port tap banks and two pilot buffers. The four-lane speed grade `fyne_eq_l4`
(one symbol per six cycles, 22.9 Mbaud, six SRAMs) has its own layout and sign-off (section Four-lane
speed grade).

![Routed layout](doc/layout.png)

The routed layout of commit c45d380, cells coloured by unit group, with the SRAM macros and the
south-edge pin groups named (`make layout-picture`, which also draws A1's ECO; wires and fill not drawn).

## Release 1.2

Release 1.2 is commit 3c28a42. It releases the four-lane speed grade `fyne_eq_l4` beside A0
(`fyne_eq`) and A1 (`fyne_eq_a1`), whose RTL and synthesized netlists are those of release 1.1.
From a clean checkout of the commit, one `make signoff` (163 minutes, records compared) rebuilt the
three levels from the RTL and gave **SIGNOFF PASS fyne_eq: 30 passed**, **SIGNOFF PASS fyne_eq_a1:
31 passed** and **SIGNOFF PASS fyne_eq_l4: 30 passed**, with the floorplan check, every own check and
bad case of the three layouts, A1's layer comparison, and the late-slot bench on the grade's RTL and
on its synthesized and final netlists. On the same build, `signoff run --release` gave **SIGNOFF
PASS fyne_eq: 30 passed**, **SIGNOFF PASS fyne_eq_a1: 31 passed** and **SIGNOFF PASS fyne_eq_l4: 30
passed**, each with the same figures as in `make signoff`. `make views` built the hand-off views of
the three levels, and the grade's LEF matched the outline and pins frozen in the specification and
the integration notes. On the same build, `make density-l4` passed every density rule of the kit but
TM2.c (TopMetal2's global minimum, the chip's), and the stricter antenna deck gave no marker on the
grade. signoff/pending and tb/pending are empty. The run record is
[runs/release_1_2.rst](runs/release_1_2.rst); sign-off lines are in
[runs/signoff_excerpt.txt](runs/signoff_excerpt.txt).

What changed since release 1.1 (commit 93028c3):

- The four-lane grade, with its own floorplan, layout and sign-off (section Four-lane speed grade).
  Its frozen outline is now a goal of the specification's limits (die area 2,540,000 to 2,550,000
  um2), which the level's configuration no longer repeats.
- The late-slot bench of review row R39 runs on the grade's synthesized and final netlists, from
  unknown state and from three random start states each, with the kit's cell and SRAM models, and
  fails on a copy of each netlist with one broken gate in lane 1's tap path
  (`make l4-late-slot-netlists`, `make l4-late-slot-netlists-bad`; part of `make signoff`, and CI
  runs the synthesized netlist).
- `make views` checks the grade's LEF against its frozen outline and pins, with a bad case.
- Documents: the specification states where the grade's AHB slave is placed and why, with each AHB
  pin group's distance to its registers (`make l4-ahb-placement`); the integration notes give what
  differs for the grade (outline, pins, straps, insertion delay at every corner, power, `ID`,
  function, and why a chip holds only one grade).
- A0 and A1 are unchanged: on the release build, `make released-netlists` found their synthesized
  netlists byte for byte those of release 1.1, and each level's record check found its sign-off
  figures equal to the committed ones (18 of 18). The record lists the SHA-256 of each level's
  netlist, routed DEF and filled GDS from the release build.

## Release 1.1

Release 1.1 is commit 93028c3. It fills Metal1 to Metal5 to the kit's density rules; nothing else
of the layout changes. From a clean checkout of it, one `make signoff SIGNOFF_ARGS=--record`
rebuilt A0 (`fyne_eq`) from the RTL to its filled GDS, built the metal-only respin A1 (`fyne_eq_a1`)
from A0's routed database, and gave **SIGNOFF PASS fyne_eq: 29 passed** and **SIGNOFF PASS
fyne_eq_a1: 30 passed**, with the floorplan check and every own check of both layouts passing. The
kit's density rules (`make density`, on scratch copies of both configurations) then passed on both
filled layouts except TM2.c, the global TopMetal2 minimum, which only the chip can meet. `signoff
run --release` on both levels of the same build gave SIGNOFF PASS fyne_eq (30 passed) and SIGNOFF
PASS fyne_eq_a1 (31 passed), with the record check, and `make views` rebuilt the hand-off views of
both revisions. There is no pending item. The run record is
[runs/release_1_1.rst](runs/release_1_1.rst), with the density of each layer and window at the
ceiling, at 1.0 and at 1.1, and the timing bound of the fill before and after; sign-off lines are
in [runs/signoff_excerpt.txt](runs/signoff_excerpt.txt) and the figures of both levels in
[runs/signoff.csv](runs/signoff.csv). Later commits add documents, a picture of the fill, labels on
the bad cases' output and a make fix for `a1-fill-coupling`; the RTL, layout and sign-off
configuration are those of the release.

What changed since release 1.0 (commit fabc853):

- Metal fill. Metal1 to Metal5 take fill shaped to the free area (`flow/metal_fill.py`): every place
  at least 0.8 um from the layer's drawn metal, cut into shapes of 1 to 5 um at 0.42 um spacing,
  inside the rows between the rails too, with the kit's rule values checked at run time and each
  shape checked against the rules before the filled GDS is written. Global density went from 19.3
  to 28.0% to 40.7 to 52.2%, and the weakest 800 um window from 15.0% to 32.5%. Activ, GatPoly and
  TopMetal1 keep the kit's macro fill, TopMetal2 gets none, and A1 merges A0's base fill unchanged.
  [doc/fill_detail.png](doc/fill_detail.png) shows 60 x 30 um of A0's filled GDS, Metal1 above
  Metal2, drawn metal grey and fill orange (`make layout-picture`).
- Masks. On each revision only the metal fill of Metal1 to Metal5 differs from 1.0, so the masks
  that change are Metal1, Metal2, Metal3, Metal4 and Metal5, for A0 and for A1 (a layer-by-layer
  comparison of the filled GDS of 1.0 and 1.1). Between A0 and A1 the layers that differ are still
  Via1 to Metal5 (Metal1's fill is the same in both).
- Timing. The extracted parasitics do not see the fill. Its bound, with the fill taken as grounded,
  adds 8.4% of wire capacitance and costs at most 111 ps of `mclk` setup in the flow's timing
  (9 ps with 1.0's fill); the sign-off margin of +0.642 ns covers it.
- Checks. `make signoff` fails when an own check is missing instead of skipping it; the floorplan
  check takes its spare figures from the spare check, so both give one figure for one layout; bad
  cases label their expected failures; the fill's rule check has a bad case; `design.json` claims the
  8 cycles a symbol that are built.

Release 1.0 (commit fabc853) had passed the same way, with the kit's fill macro on every metal and
Metal1 to Metal5 short of the density minimums ([runs/a1_respin.rst](runs/a1_respin.rst),
[runs/signoff.rst](runs/signoff.rst)).

## Four-lane speed grade

`fyne_eq_l4` is A0's RTL built with four lanes: one symbol per six cycles (22.9 Mbaud), four tap
banks and two pilot buffers, with a layout of its own. The top takes its lane count from the define
`FYNE_EQ_LANES`, which `design_l4.json` sets to 4, so the bench, coverage, mutants and gate-level
runs of this level see four lanes; without the define the sources build three lanes, and A0's and
A1's synthesized netlists are byte for byte those of release 1.1 (`make released-netlists`). Every
layout target runs for the grade as `make l4-TARGET`, into `build/l4`. The grade is the new level of
release 1.2 (section Release 1.2).

![A0 above, the four-lane grade below, at one scale](doc/layout_levels.png)

A0's routed layout above and the four-lane grade's below, at one scale (`make layout-picture`). The
four-lane floorplan is the plan's: TB0 and TB1 north, TB2 and TB3 in a lower row facing north, lanes
0 and 2 in the west channel and 1 and 3 in the east, the datapath and carrier loop in the centre
column, the FLL between TB3 and the pilot buffers, and A0's pin order with no pin under a macro.

Closed in the first full pass (figures from the layout built by the flow of commit a081532, which
later commits leave unchanged; run record [runs/four_lane_first_pass.rst](runs/four_lane_first_pass.rst)):

- Synthesis: 51,523 cells and 6 SRAMs, against 45,817 at three lanes. The outline, derived at 52%
  and 2:1, is frozen: die 2253.60 x 1130.22 um (2,547,064 um2), core 2244.00 x 1122.66 um. The pin
  positions are frozen with it (specification, section Four-lane speed grade).
- Placement: unguided, the carrier loop lay on both sides of TB3 and `mclk` missed by 2.064 ns.
  Fencing the datapath and carrier loop into the centre column and the FLL above the pilot buffers,
  for global placement only, gave +0.454 ns placed. Global route: 11 gcell edges over the adjusted
  capacity by one track, none on the south edge; the router ended clean.
- One whole sign-off run on the filled GDS passed 29 checks and failed only `record`, which had no
  row for the new level. A second whole run with `--record` wrote that row and gave **SIGNOFF PASS
  fyne_eq_l4: 29 passed**. Figures: `mclk` setup +0.297 ns, `hclk` +1.365 ns (slow corner), hold +0.113 ns
  (fast corner), DRC 0, LVS clean, antennas 0, drop 0.075%, 79.7 mW at the workload, 6 cycles a
  symbol with 4 lanes, coverage 99.7% and 99.6%, mutants 29 of 30 and 19 of 20. The floorplan check
  (with its bad case for R40's pins under a macro), scan flush, reset check, spare check and their
  bad cases passed on the same layout, as did the late-slot bench of review row R39 and its broken
  copies.
- One `make signoff` from a clean checkout of commit e8e10c4 (137 minutes, records compared) rebuilt
  the three levels and gave **SIGNOFF PASS fyne_eq: 30 passed**, **SIGNOFF PASS fyne_eq_a1: 31
  passed** and **SIGNOFF PASS fyne_eq_l4: 30 passed**, with every floorplan and own check, so A0 and
  A1 still stand as released, and the grade's layout came out byte for byte that of its first pass
  ([runs/signoff.rst](runs/signoff.rst), seventh run).
- CI runs the grade's function checks, late-slot bench, synthesis, flow to the stitched placement
  with the floorplan check, `signoff run --early`, and the proof of its last (stitched) netlist in
  two steps: RTL to synthesized netlist by the equivalence tool (every point decided), then
  synthesized to stitched register by register (`make l4-equivalence-stitched`, with the spare
  flops taken off and a bad case with one gate broken). The one-step proof of the stitched netlist
  against the RTL (`make l4-equivalence-placed`) passed once in 983 s but ran out of its half hour in
  a CI run on a loaded machine, so CI does not use it.

The kit's density rules on the grade's filled GDS (`make density-l4`, release 1.2 run) pass every rule but TM2.c,
TopMetal2's global minimum, which is the chip's, as on A0 and A1. The AHB slave is not fenced: its
registers lie under the east part of TB2 and along the south-middle, east of its pins, not wholly
under TB2 as the three-lane plan has it, because a fence there overflowed global routing along the
fence's east edge (specification, section AHB slave at four lanes). The grade shares A0's surviving
mutants and the open items below.

## Targets and results

Every column comes from the release 1.2 run: `make signoff` from a clean checkout of commit 3c28a42,
whose three sign-off runs each passed with its record check (18 of 18 figures equal to the
committed ones); the `--release` runs of the three levels on the same build repeated their figures
exactly (runs/release_1_2.rst). Per-clock figures are the func mode's path groups in the sign-off's timing
reports. Where A1's figure is not given it equals A0's.

| target | specification | A0, release 1.2 run | A1, release 1.2 run | four-lane grade, release 1.2 run |
|---|---|---|---|---|
| modem clock `mclk`, setup, slow corner, 5% OCV, 0.22 ns uncertainty | 7.272 ns, slack at least 0 | +0.642 ns (1.08 V, 125 C), TNS 0 | +0.642 ns | +0.297 ns, TNS 0 |
| fabric clock `hclk`, setup, slow corner, 0.30 ns uncertainty | 10.0 ns, slack at least 0 | +1.467 ns, TNS 0 | +1.467 ns | +1.365 ns, TNS 0 |
| hold, every mode, 0.05 ns uncertainty | at least 0 at every corner | `mclk` +0.122 ns, `hclk` +0.123 ns (fast); +0.380 ns (slow) | the same | `mclk` +0.113 ns, `hclk` +0.123 ns (fast) |
| hold at the SRAM inputs (the flow's margin) | at least 0.10 ns, fast corner | every one at least +0.122 ns at sign-off, +0.141 ns in the flow | the same | at least +0.113 ns at sign-off, +0.134 ns in the flow |
| scan shift and capture | 25 MHz (40 ns) | +0.628 ns (the max-delay bound from `hresetn`, slow corner), clock paths +29.8 ns | +0.628 ns | +0.402 ns (the same bound) |
| port budgets (inputs 2.9, 4.0, 5.0 ns; outputs 3.3, 4.0, 5.0 ns) | met from the mean clock arrival | sign-off `slack` and `sdc` pass; port-register skew 0.072 ns | the same | `slack` and `sdc` pass; port-register skew 0.058 ns |
| outline | about 2:1, long edge south, 52% starting utilization; die area goal 2,180,000 to 2,200,000 um2 | die 2090.88 x 1050.84 um (2,197,180 um2), core 2081.28 x 1043.28 um, 52.0% at the floorplan, 55.1% placed | unchanged (`frozen`: outline, pins, pin order) | die 2253.60 x 1130.22 um (2,547,064 um2), core 2244.00 x 1122.66 um, frozen; 52.0% at the floorplan, 55.1% placed |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, supply pins on TopMetal1 | the same | the same |
| static IR drop, per rail | at most 3% | 0.070% (`VDD`), 0.072% (`VSS`), fed at the chip's TopMetal2 crossings | 0.070%, 0.072% | 0.067% (`VDD`), 0.075% (`VSS`), at the crossings of its own chip strap table |
| spare gates and flops | at least 2% of cell area, every point within 80 um, flops on existing clock leaves | 3.51%, worst point 78.4 um (the spare check on the final layout; the floorplan check counts the same way and reads 3.66% at the stitched placement), every spare flop on a leaf with functional flops | the same (rewired spares still count) | 3.74%, worst point 77.1 um (final layout), every spare flop on a leaf with functional flops (15 on `hclk`) |
| metal-only respin | at most 30 spare gates and 3 spare flops; no A0 cell added or moved; every layer below Metal1 as A0 | | 19 gates, 0 flops; 0 cells added, removed, moved or resized; every layer below Metal1 equal (`frozen` base layers and `make a1-xor`) |  |
| throughput | at most 8 cycles a symbol, cycles times lanes at most 24 | 8 and 24 (three lanes), 17.2 Mbaud | the same | at most 6 cycles a symbol: 6 and 24 (four lanes), 22.9 Mbaud |
| size | 32,000 cells estimated in the statement of work; about 46,000 planned after the first synthesis (specification, sizing); the limits' `cells` setting 64,000 | 45,817 cells after synthesis, plus 5 SRAMs | 45,477 after A1's own synthesis; the layout keeps A0's cells | 51,523 cells after synthesis, plus 6 SRAMs |
| fill | every layer the block owns; none on TopMetal2 | Activ, GatPoly and TopMetal1 with the kit's macros, Metal1 to Metal5 shaped to the free area within the kit's fill rules | A0's base fill, its own metal fill | as A0, its own |
| DRC, LVS, antennas, router check | none | 0 on the filled GDS, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 |
| metal density (the kit's density deck, `make density`; not in the sign-off configuration) | Metal1 to Metal5 at least 35% of the die (at most 60%) and 25% of every 800 um window (at most 75%); TopMetal1 at least 25% | Metal1 41.6%, Metal2 40.8%, Metal3 40.7%, Metal4 49.4%, Metal5 52.2%, TopMetal1 32.3%; weakest window 32.5% (Metal3); every rule passes but TM2.c (TopMetal2, the chip's) | within 0.1 point of A0; the same rules pass | Metal1 41.6%, Metal2 40.6%, Metal3 40.3%, Metal4 47.1%, Metal5 48.4%, TopMetal1 32.2%; every rule passes but TM2.c |
| equivalence | final netlist against the RTL | proved in full in two steps: RTL to the synthesized netlist by the equivalence tool (1,520 of 1,520 points, none undecided), synthesized to final by `equiv`; `rtl` also passes, but is not a full proof: 442 of its 18,414 compare points (the lane multipliers' high bits) rest on 20,000 random cycles (64 runs) | the same chain against the patched RTL (1,520 of 1,520 points, none undecided); `rtl` passes with 440 of 18,444 points on random cycles | the same chain: RTL to synthesized (1,849 of 1,849 points) and to stitched (1,841 of 1,841) by the equivalence tool, `equiv` passes; `rtl` passes with 517 of 20,402 points on random cycles |
| testbench coverage | 90% of lines and branches | 99.7% and 99.6% | 99.7% and 99.6% | 99.7% and 99.6% |
| mutants | 26 of 30 overall, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 |
| late slots (review R39) | symbols and taps as the model with late slots and window writes | not applicable (slot n + 3 reads at edge 24 or later) | not applicable | the late-slot bench passes on the RTL, the synthesized and the final netlist (unknown and three random starts each), and fails on its broken copies |
| power at the workload | reported | 66.1 mW at the typical corner | 66.6 mW | 79.7 mW at the typical corner |

## Status

All three levels give SIGNOFF PASS on their filled layouts in the release 1.2 build's `make signoff`,
and the metal layers that they own meet the kit's density rules except TopMetal2's global minimum,
which is the chip's. The `--release` runs of the three levels on that build give SIGNOFF PASS too.

| level | closed | open |
|---|---|---|
| A0 `fyne_eq` | every sign-off check and the release bars (`--release` on the release 1.2 build); floorplan and own checks; views; density but TM2.c | the items below that name A0 or both revisions |
| A1 `fyne_eq_a1` | every sign-off check and the release bars (`--release` on the release 1.2 build); floorplan and own checks; views; density but TM2.c; the metal-only ECO (19 spare gates, eight mask layers) | the ring gate's benefit; the same `ID` as A0; the items below |
| four-lane `fyne_eq_l4` | every sign-off check and the release bars (`--release` on the release 1.2 build); floorplan and own checks; the late-slot bench on RTL and both netlists; views with the LEF check; density but TM2.c and the stricter antenna deck (release 1.2 build) | the unfenced AHB slave's place; one grade per chip (shared cell name); A0's surviving mutants and the items below |

The RTL is frozen (see the
specification's section on RTL freeze, which also gives the pin order), and A1's RTL is A0's with
`eco/fyne_eq_a1.patch`. A1's layout is a metal-only ECO on A0's routed database: 19 spare gates
rewired, no spare flop, and only Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 differ
from A0 ([doc/layout_a1_eco.png](doc/layout_a1_eco.png) shows the ECO's nets and the cells on them). After the release, the patch gained the review's remaining A1 tests (the `hresetn` and
`mrst_n` cases of the `slip` run, the case `slip_turn`, two model checks and the S-curve); A1's bench,
coverage, mutants and gate-level runs pass with them ([runs/a1_respin.rst](runs/a1_respin.rst)).

Open or not done:

- The ring gate's purpose is not shown by our model. Under the phase noise tried, A1 slipped as
  often as A0 or more, and the detector's S-curve shows A1's output turning negative at 2.0 degrees
  of phase error against 2.5 degrees for A0, besides its gain of 23% of A0's. The change is built as
  the statement of work asks.
- A0 and A1 read the same `ID`, so software cannot tell them apart from the block (design review R27).
- The fill exists in the GDS alone, so the extracted parasitics do not see it. Our bound, which takes
  the fill as grounded, adds 8.4% of wire capacitance and costs 111 ps of `mclk` setup and 69 to 70 ps of
  `hclk` setup in the flow's timing (`make fill-coupling`, `make a1-fill-coupling`); the sign-off
  margins cover it. The bound leaves out the cells' own Metal1 facing Metal1 fill at 0.8 um or more.
- The density rules stay out of the sign-off configuration, because TM2.c (TopMetal2's global
  minimum) can only be met by the chip: TopMetal2 is the chip's layer and the block draws none. `make
  density` runs them on scratch copies, and every other density rule passes. The density run's
  lines on the release build (A0; A1's differ by at most 0.01 points):

  ```
  Metal1     Density % = 41.63%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 40.77%  [Min = 35.00%,  Max = 60.00%]
  Metal3     Density % = 40.69%  [Min = 35.00%,  Max = 60.00%]
  Metal4     Density % = 49.44%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 52.15%  [Min = 35.00%,  Max = 60.00%]
  TopMetal1  Density % = 32.25%  [Min = 25.00%,  Max = 70.00%]
  TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
  FAIL  drc          3 of 4 items passed, 1475 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1045.44, 525.42) in fyne_eq
  ```
- The cell count is 45,817 against the statement of work's estimate of 32,000, mostly because each
  lane holds its tap file in scan flops and the carrier path has eight two-stage multipliers
  (specification, section on sizing).
- One mutant in the bridge (`window_armed`) survives on every level, and two in control logic on A0
  and A1 and one on the grade: a backup protection that legal resets cannot reach, a 16-bit
  saturating counter that needs over two million symbols, and a reset of a register that is
  reloaded before any use (tb/README.rst). Earlier versions of this README gave A1 19 of 20 control
  mutants; the seventh sign-off run and the release 1.2 run give 18 of 20.
- The four-lane grade keeps the cell name `fyne_eq`, because it is A0's RTL with a define and
  renaming the top would change the released sources, so a chip holds only one grade (integration
  notes, section Four-lane speed grade). Its AHB slave is placed without a fence (section Four-lane
  speed grade above).
- The grade's fill bound, taken the same way on its own layout, adds 37.2 pF and costs 58 ps of
  `mclk` setup in the flow's timing (`make l4-fill-coupling`); the sign-off margin of +0.297 ns
  covers it.
- The AHB address-phase flops release on the raw `hresetn` as the interface requires, so the
  crossings check lists that path with a reason and does not verify it.
- The `[frozen] except` list of used spares is empty: sign-off refuses names that match no change,
  and the spares are rewired in place.
- Not checked: the inside of the kit's SRAM macros. The stricter antenna deck (the kit's without
  diode credit, `make strict-antenna`) was run after release 1.1 on A0's and A1's layouts and gave no
  marker; it is not part of `make signoff`. On the grade (`make strict-antenna-l4`) it gave no
  marker on the release 1.2 build.

## Using the repository

The tools that the project needs are installed on the build machine: the sign-off command
`signoff`, the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst) (which also says which tool runs each step), OpenROAD, Yosys,
Verilator, KLayout, Magic and Netgen, and Python 3 with NumPy. The IHP SG13G2 kit is read from
`$PDK_ROOT`. Make `build/` a link to a folder with room (for example under `/var/cache`) before the
first run.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, synthesis and the flow through scan stitching with the floorplan check, equivalence of the stitched netlist, `signoff run --early` on its DEF; for A1 its synthesis, the model's A1 self-checks, `signoff run --only lock,design,bench,coverage,mutants` on the patched RTL and `signoff run --early` on its netlist; for the four-lane grade the same function checks, the late-slot bench on the RTL and on the synthesized netlist, synthesis, the flow through scan stitching with the floorplan check, equivalence of the RTL with the synthesized netlist and of that with the stitched netlist, and `signoff run --early` |
| `make signoff` | rebuilds A0 from the RTL to GDS, runs every sign-off check in all modes and corners, the floorplan check and the project's own checks, then builds A1 from A0's database and runs its sign-off and own checks, then builds the four-lane grade to its GDS and runs its sign-off, floorplan check, own checks and the late-slot bench on its RTL and both netlists |
| `make l4-TARGET` | any layout or check target for the four-lane grade (`l4-gds`, `l4-check-floorplan`, `l4-own-checks`, `l4-power-sources`, `l4-congestion-map`), into `build/l4` |
| `make late-slot`, `make late-slot-bad` | the four-lane late-slot bench (tests/four_lane), and its two broken copies of the lane, which it must fail |
| `make l4-late-slot-netlists`, `make l4-late-slot-netlists-bad` | the same bench on the grade's synthesized and final netlists from unknown and three random start states, and on copies with one broken gate (`LATE_SLOT_NETLISTS=synth` for one netlist) |
| `make l4-ahb-placement`, `make l4-check-lef-pins` | where the grade's AHB slave lies and each AHB pin's distance to its registers; the grade's LEF against its frozen outline and pins (run by `make views`) |
| `make released-netlists` | A0's and A1's netlists of this commit and of release 1.1, synthesized side by side and compared byte for byte |
| `make a1`, `make a1-xor`, `make check-eco-spares` | A1's patched copy and synthesis, its ECO and filled GDS; the comparison of A1's layers with A0's; the spare budget of the patch |
| `make a1-checks`, `make a1-check-model`, `make a1-s-curve` | A1's own checks (the model's A1 self-checks, scan flush, reset check, spare check, spare budget, layer comparison); the model's self-checks alone; the phase detector's S-curve of both revisions |
| `make flow`, `make route`, `make gds`, `make views` | the layout stages, the filled GDS, and the hand-off views of the three levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make fill`, `make fill-coupling`, `make a1-fill-coupling` | base and metal fill merged into the routed GDS (the metal fill's rules checked there), and the bound on the fill's effect on timing of each revision |
| `make density`, `make fill-check-bad` | the kit's density rules on the three filled layouts (scratch configurations under `build/density`, own output folders), and the fill check's bad case |
| `make power-sources` | the drop check's feed points from the routed straps and the chip's straps |
| `make cases`, `make check-model` | regenerates the model's test cases and checks the model |
| `make strict-antenna`, `make strict-antenna-l4` | the kit's antenna deck without diode credit on A0's and A1's filled layouts, or on the grade's, with its failing case |
| `make own-checks` | scan flush through every chain, four-state reset check, spare reach, area, chains and leaves, each with its failing case, and the feed points' failing case |
| `make unit-datapath`, `make unit-carrier` | unit benches of the datapath and carrier units |

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`rtl/files.f`) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and channel generator |
| `tests/` | generated cases (`tests/cases`), unit benches, the own checks' benches |
| `constraints/` | SDC by mode: `func`, `shift`, `capture` |
| `flow/` | layout stages, one Tcl script each, the fill and A1's ECO |
| `eco/` | the A1 patch of the RTL, model, cases and testbench |
| `tools/` | synthesis script and the make include for the tools |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review, own checks |
| `runs/` | runs table and run records |
| `scripts/` | the project's own checks and CI steps |
