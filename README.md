# Fyne-EQ

Fyne-EQ is the adaptive equalizer and carrier recovery block of one polarization of a
dual-polarization microwave backhaul modem, in IHP SG13G2 at 137.5 MHz. It equalizes the front
end's 12-bit I/Q samples (two per symbol) with a 16-tap fractionally spaced filter adapted by delayed
sign-data LMS, cancels the twin polarization's leakage with an 8-tap canceller, removes carrier phase
and frequency offset with a decision-directed loop and a pilot-aided FLL, and hands each symbol with
its 1024-QAM decision to the demapper. Registers sit behind a 32-bit AHB-Lite slave on a 100 MHz
fabric clock. A0 (`fyne_eq`) is built with three MAC lanes (one symbol per eight cycles, 17.2 Mbaud),
the size whose first synthesis lay nearest the estimated 32,000 cells (45,208 against 51,202 at four
lanes), with three two-port tap banks and two pilot buffers. A1 (`fyne_eq_a1`) is its metal-only
respin. The four-lane grade `fyne_eq_l4` (one symbol per six cycles, 22.9 Mbaud, six SRAMs) is A0's
RTL with a layout of its own. Its A1 stepping `fyne_eq_l4_a1` is the same metal-only ECO on the
grade's routed database.

![Routed layout](doc/layout.png)

A0's routed layout at commit f4826ab (`make layout-picture`), cells coloured by unit group, with
the SRAM macros and the south-edge pin groups named.

## Targets and results

The figures come from one `make signoff` on commit f4826ab for A0 and A1, and from its grade half
(the grade's layouts and sign-off, run as `make signoff` runs them) on commit 6e43309, which mends the
metal fill after the grade's fill failed its own width check in the first run
([runs/search_fll_mends.rst](runs/search_fll_mends.rst), section Layout and sign-off). The mend drops
only fill shapes that break the rule, and A0's and A1's fill from it are byte for byte the ones signed
off. The grade fails sign-off on setup, and its A1 stepping was not signed off. Timing is sign-off's worst path in the func mode, which is an `mclk` path, and the flow's own for
`hclk`. Where A1's figure is not given it equals A0's.

| target | specification | `fyne_eq` (A0) | `fyne_eq_a1` (A1) | `fyne_eq_l4` (four-lane grade) | `fyne_eq_l4_a1` (grade's A1) |
|---|---|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), 5% OCV | 7.272 ns `mclk` (0.22 ns uncertainty), 10.0 ns `hclk` (0.30 ns) | `mclk` +0.267 ns, TNS 0; `hclk` +1.011 ns in the flow | +0.267 ns | `mclk` -0.077 ns at 7 endpoints (sign-off fails `slack`) | not signed off on the new grade layout |
| hold, every mode | at least 0 at every corner | +0.128 ns (fast), +0.363 ns (slow) | the same | +0.112 ns (fast), +0.330 ns (slow) | the grade's |
| hold at the SRAM inputs | at least 0.10 ns in the flow, fast corner | at least +0.128 ns at sign-off, +0.152 ns in the flow | the same | at least +0.112 ns at sign-off, +0.153 ns in the flow | the grade's |
| scan shift and capture | 25 MHz (40 ns), resets within 7.0 ns | recovery +0.967 ns (`hresetn`), other paths +5.272 ns | +0.966 ns | recovery +0.712 ns (`mrst_n`), other paths +5.014 ns | not signed off |
| port budgets (inputs 2.9, 4.0, 5.0 ns, outputs 3.3, 4.0, 5.0 ns) | met from the mean clock arrival | `slack` and `sdc` pass | the same | the same | the grade's |
| outline | about 2:1, long edge south, 52% starting utilization, die area goal 2,180,000 to 2,200,000 um2 | die 2092.32 x 1050.84 um (2,198,694 um2), 54.7% at the floorplan, 60.5% routed | unchanged (`frozen`) | die 2253.60 x 1130.22 um (2,547,064 um2), frozen, 54.4% at the floorplan, 59.4% of the core in cells and macros at sign-off | unchanged |
| static IR drop per rail | at most 3% | 0.060% (`VDD`), 0.074% (`VSS`) | 0.060%, 0.075% | 0.070%, 0.056% | not signed off |
| spare gates and flops | at least 2% of cell area, every point within 80 um, flops on existing clock leaves | 3.24%, worst point 77.1 um, flops on functional leaves | the same | 3.51%, worst point 78.9 um (own checks not completed on this layout) | the grade's |
| metal-only respin | at most 30 spare gates and 3 spare flops, no A0 cell added or moved, every layer below Metal1 as A0 | | 19 gates, 0 flops, 0 cells added, removed, moved or resized, layers below Metal1 equal | | ECO built, not signed off |
| throughput (cycles a symbol, times lanes) | at most 8, at most 24 | 8 and 24, 17.2 Mbaud | the same | 6 and 24, 22.9 Mbaud | 6 and 24 |
| size | 32,000 cells estimated, the limits' `cells` setting 64,000 | 49,708 cells, 5 SRAMs | 49,607 (its own synthesis) | 55,645 cells, 6 SRAMs | not signed off |
| DRC, LVS, antennas, router check | none | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | not signed off |
| equivalence | final netlist against the RTL | `rtl`: 5,666 of 6,109 registers proved, the lane product bits in 64 random runs; `equiv`: 6,119 of 6,119 to the synthesized netlist | the same checks pass, and the ECO'd netlist's own proof | `rtl` (6,013 of 6,669) and `equiv` pass | the same checks pass, and the ECO'd netlist's own proof |
| coverage, lines and branches | 90% | 98.3%, 98.1% | 98.4%, 98.2% | 98.3%, 98.1% | not signed off |
| mutants killed | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 17 of 20 | 29 of 30, 18 of 20 | not signed off |
| SRAM inputs and the modem reset (own checks) | no access cut by an assertion | no flop reset between edges; hold through the gated enables +0.456 ns, enable setup +2.964 ns | not run on A1's layout | not run on this layout | not run on its layout |
| late slots (review R39) | symbols and taps as the model | not applicable | not applicable | not run on this layout | not run on this layout |
| power at the workload, typical corner | reported | 69.2 mW | 69.5 mW | 82.1 mW | not signed off |

## Status

This commit mends the carrier search and the FLL ([runs/search_fll_mends.rst](runs/search_fll_mends.rst)).
The search now starts with a restore of the taps, holds adaptation with the detector while it steps,
returns to the phase at which it started after every offset, ends a round without a passing window,
and waits for the FLL's pull-in with the FLL on. The FLL compares each pilot with the same pilot of the
superframe before, so that an echo which both carry cancels. With the FLL on, a loss of lock restarts
the loop from 0. The floorplan starts at 54.7%, the lowest setting that keeps the larger netlist within
the die area goal, and the metal fill drops a shape that its split left narrower than the width rule.
A0 and A1 give SIGNOFF PASS (commit f4826ab, and their layouts are unchanged at commit 6e43309). The
four-lane grade fails sign-off on setup alone, at 7 `mclk` endpoints by up to 0.077 ns, in a frozen
core that holds 6.7% more cells than before: two ends are in the FLL's 41-bit correction sum, which an
RTL register would shorten, and five in the rotator and lane 2. Its A1 stepping was not signed off.
The figures of the last passing grade and stepping (commit bc0a08d, before these mends) are in
[runs/carrier_reset_mends.rst](runs/carrier_reset_mends.rst); they do not hold for this RTL. No level has been released on this RTL.

| level | closed | open |
|---|---|---|
| A0 `fyne_eq` | every sign-off check, floorplan and own checks (SRAM reset paths and assertion timing among them) | the fill not seen by extraction, density and views not run on this build, cells above the estimate, 54.7% starting utilization against 52% (the die goal decides), surviving mutants, the raw `hresetn` path not verified by the crossings check, the SRAM insides not checked |
| A1 `fyne_eq_a1` | as A0, and the metal-only ECO (19 spare gates) | the ring gate's benefit not shown, the same `ID` as A0, A0's items |
| four-lane `fyne_eq_l4` | every sign-off check but `slack` | setup at 7 `mclk` endpoints (-0.077 ns worst, in the FLL's 41-bit correction sum, the rotator and lane 2), floorplan and own checks and the late-slot benches not run on this layout, one grade per chip (same cell name), A0's items |
| grade's A1 `fyne_eq_l4_a1` | nothing on this RTL: its ECO was built on the failing grade layout, and its sign-off was stopped | every sign-off check, the grade's items, A1's items |

Open for the grade and its stepping: setup closure on this RTL, and their sign-off. Open for every
level: carrier acquisition on a channel that the cold-start taps do not open (the
workload channel of our model from 17 degrees and more), the search's wait for an FLL that has no
pilots, the FLL's slower pull-in (A1 needs about 19,000 symbols at 2e-3 rad per symbol) and its
range of a quarter turn a superframe, and a base check for the new layouts. Every open item is
explained in [runs/releases.rst](runs/releases.rst) (section Open items), which also keeps the history
of each release.

## Building and testing

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst) (which also says which tool runs each step),
OpenROAD, Yosys, Verilator, KLayout, Magic and Netgen, and Python 3 with NumPy. The IHP SG13G2 kit
is read from `$PDK_ROOT`. Make `build/` a link to a folder with room (for example under
`/var/cache`) before the first run. A level is signed off only when `signoff` gives SIGNOFF PASS for
it.

The test command is `make ci`, which `.ci/run` calls. It runs the four levels side by side at
pinned thread counts ([runs/ci_times.rst](runs/ci_times.rst)): the model self-checks, `signoff run
--only lock,design,bench,coverage,mutants` and `signoff run --early` on every level, synthesis, the
flow through scan stitching with the floorplan check and the equivalence of the stitched netlist on
A0 and the grade, the carrier cases on the RTL of every level, the SRAM reset check, and the
late-slot bench on the RTL and the synthesized netlist of both four-lane levels, with bad cases.

| command | what it does |
|---|---|
| `make signoff` | rebuilds A0 and the grade to GDS and A1 and the grade's stepping as ECOs on their databases, and runs each level's sign-off (one at a time), floorplan check and own checks, for the four-lane levels also the late-slot bench on the RTL and both netlists |
| `make l4-a1-TARGET` | any A1 target for the grade's A1 stepping (`l4-a1`, `l4-a1-checks`, `l4-a1-xor`, `l4-check-eco-spares`, `l4-a1-equivalence-final`, `l4-a1-late-slot-netlists`), into `build/l4_a1` |
| `make l4-TARGET` | any layout or check target for the four-lane grade (`l4-gds`, `l4-check-floorplan`, `l4-own-checks`, `l4-power-sources`, `l4-congestion-map`, `l4-ahb-placement`), into `build/l4` |
| `make flow`, `make route`, `make gds`, `make views` | the layout stages, the filled GDS, and the hand-off views of the four levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC), with both four-lane LEFs checked against the grade's frozen pins |
| `make a1`, `make a1-checks`, `make a1-xor`, `make check-eco-spares`, `make a1-s-curve` | A1's patched copy, synthesis, ECO and GDS, its own checks, the comparison of its layers with A0's, the patch's spare budget, and the detector's S-curve of both revisions |
| `make own-checks` | scan flush, four-state reset check, spare reach, area, chains and leaves, resets behind the SRAM inputs, each with its failing case |
| `make late-slot`, `make l4-late-slot-netlists` | the late-slot bench on the RTL and on the grade's netlists, and on broken copies (`-bad`) |
| `make fill`, `make fill-coupling`, `make power-sources` | the fill merged into the routed GDS, its bound on timing, and the drop check's feed points |
| `make density`, `make strict-antenna`, `make strict-antenna-l4`, `make strict-antenna-l4-a1` | the kit's density rules on scratch configurations, and its antenna deck without diode credit |
| `make released-netlists`, `make released-levels` | A0's and A1's netlists against release 1.1's, and A0's, A1's and the grade's files against release 1.2's hashes; they hold only at commit 9737a84, before the mends |
| `make cases`, `make check-model`, `make carrier-cases`, `make unit-datapath`, `make unit-carrier` | the model's cases and self-checks, the carrier cases on the RTL, and the unit benches |

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`rtl/files.f`) |
| `tb/`, `tests/` | self-checking testbench, model cases, unit benches and the own checks' benches |
| `model/` | bit-exact reference model and channel generator |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) |
| `flow/`, `eco/` | layout stages, fill and A1's ECO, and the A1 patch |
| `tools/` | synthesis script and the make include for the tools |
| `signoff/` | sign-off configuration, the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review, own checks |
| `runs/` | runs table, run records and [release history](runs/releases.rst) |
| `scripts/` | the project's own checks and CI steps |
