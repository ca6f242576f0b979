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

A0's routed layout at commit c45d380 (`make layout-picture`), cells coloured by unit group, with
the SRAM macros and the south-edge pin groups named.

## Targets and results

The figures come from the release 1.3 run on commit d07b927: one `make signoff` from a clean
checkout passed the four levels' sign-off, each with its record check, and `signoff run --release`
passed on `fyne_eq_l4_a1` with the same figures ([runs/release_1_3.rst](runs/release_1_3.rst)).
Per-clock figures are the func mode's path groups.
Where A1's figure is not given it equals A0's. Notes on each figure are in
[runs/releases.rst](runs/releases.rst) (section Notes on the figures).

| target | specification | `fyne_eq` (A0), release 1.3 run | `fyne_eq_a1` (A1), release 1.3 run | `fyne_eq_l4` (four-lane grade), release 1.3 run | `fyne_eq_l4_a1` (grade's A1), release 1.3 run |
|---|---|---|---|---|---|
| `mclk` setup, slow corner (1.08 V, 125 C), 5% OCV, 0.22 ns uncertainty | 7.272 ns, slack at least 0 | +0.642 ns, TNS 0 | +0.642 ns | +0.297 ns, TNS 0 | +0.297 ns, TNS 0 |
| `hclk` setup, slow corner, 0.30 ns uncertainty | 10.0 ns, slack at least 0 | +1.467 ns, TNS 0 | +1.467 ns | +1.365 ns, TNS 0 | +1.365 ns |
| hold, every mode | at least 0 at every corner | `mclk` +0.122 ns, `hclk` +0.123 ns (fast), +0.380 ns (slow) | the same | `mclk` +0.113 ns, `hclk` +0.123 ns (fast) | the grade's |
| hold at the SRAM inputs (the flow's margin) | at least 0.10 ns, fast corner | at least +0.122 ns at sign-off, +0.141 ns in the flow | the same | at least +0.113 ns, +0.134 ns in the flow | the grade's |
| scan shift and capture | 25 MHz (40 ns) | +0.628 ns, clock paths +29.8 ns | +0.628 ns | +0.402 ns | +0.402 ns |
| port budgets (inputs 2.9, 4.0, 5.0 ns, outputs 3.3, 4.0, 5.0 ns) | met from the mean clock arrival | `slack` and `sdc` pass, port-register skew 0.072 ns | the same | `slack` and `sdc` pass, skew 0.058 ns | skew 0.058 ns |
| outline | about 2:1, long edge south, 52% starting utilization, die area goal 2,180,000 to 2,200,000 um2 | die 2090.88 x 1050.84 um (2,197,180 um2), 52.0% at the floorplan, 55.1% placed | unchanged (`frozen`) | die 2253.60 x 1130.22 um (2,547,064 um2), frozen, 52.0% at the floorplan, 55.1% placed | unchanged (`frozen`) |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, supply pins TopMetal1 | the same | the same | the same |
| static IR drop per rail | at most 3% | 0.070% (`VDD`), 0.072% (`VSS`) | the same | 0.067%, 0.075% | 0.067%, 0.076% |
| spare gates and flops | at least 2% of cell area, every point within 80 um, flops on existing clock leaves | 3.51%, worst point 78.4 um, flops on functional leaves | the same | 3.74%, worst point 77.1 um, flops on functional leaves | the grade's; 2,025 gates free after the ECO, 77.1 um |
| metal-only respin | at most 30 spare gates and 3 spare flops, no A0 cell added or moved, every layer below Metal1 as A0 | | 19 gates, 0 flops, 0 cells added, removed, moved or resized, every layer below Metal1 equal | | 19 gates, 0 flops, 0 cells changed, every layer below Metal1 equal |
| throughput (cycles a symbol, times lanes) | at most 8, at most 24 | 8 and 24, 17.2 Mbaud | the same | 6 and 24 (goal at most 6), 22.9 Mbaud | 6 and 24 |
| size | 32,000 cells estimated, the limits' `cells` setting 64,000 | 45,817 cells, 5 SRAMs | 45,477 (A1's own synthesis) | 51,523 cells, 6 SRAMs | 51,477 (its own synthesis) |
| fill | every layer the block owns, none on TopMetal2 | the kit's macros, Metal1 to Metal5 shaped to the free area | A0's base fill, its own metal fill | as A0, its own | the grade's base fill, its own metal fill |
| DRC, LVS, antennas, router check | none | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 |
| metal density (`make density`, outside sign-off) | the kit's density rules | every rule but TM2.c (the chip's), weakest window 32.5% | the same rules pass | every rule but TM2.c | every rule but TM2.c |
| equivalence | final netlist against the RTL | proved in two steps (1,520 of 1,520 points, then `equiv`) | the same, against the patched RTL | RTL to synthesized 1,849 of 1,849 points, to stitched 1,841 of 1,841, `equiv` passes | 1,849 of 1,849 points to synthesized, 20,633 of 20,633 to the ECO'd netlist, `equiv` passes |
| coverage, lines and branches | 90% | 99.7%, 99.6% | 99.7%, 99.6% | 99.7%, 99.6% | 99.7%, 99.6% |
| mutants killed | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 | 29 of 30, 18 of 20 |
| late slots (review R39) | symbols and taps as the model | not applicable | not applicable | pass on the RTL and both netlists | pass on A1's RTL and both netlists, against A1's model |
| power at the workload, typical corner | reported | 66.1 mW | 66.6 mW | 79.7 mW | 79.8 mW |

## Status

This commit mends the carrier loop and the modem reset: rounded loop and FLL shifts, the FLL's
correction sum, and a modem reset asserted at `mclk` edges that also gates the SRAM enables
([runs/carrier_reset_mends.rst](runs/carrier_reset_mends.rst)). The figures above and the table
below are release 1.3's, on the RTL before the mends. No level of this commit has been signed off. Also open: carrier acquisition beyond the detector's range of
about 2 degrees and reacquisition with a frequency offset and the FLL off (not mended), A1's false
lock while the FLL pulls in 2e-4 rad per symbol, and a base check for the new layouts.

| level (release 1.3) | closed | open |
|---|---|---|
| A0 `fyne_eq` | every sign-off check and the release bars, floorplan and own checks, views, density except TM2.c | the fill not seen by extraction (its bound is covered), density outside sign-off, cells above the estimate, surviving mutants, the raw `hresetn` path not verified by the crossings check, the SRAM insides not checked, the stricter antenna deck outside `make signoff` |
| A1 `fyne_eq_a1` | as A0, and the metal-only ECO (19 spare gates, eight mask layers) | the ring gate's benefit not shown, the same `ID` as A0, an empty `[frozen] except` list, A0's items |
| four-lane `fyne_eq_l4` | as A0, the late-slot bench on the RTL and both netlists, views with the LEF check, the stricter antenna deck | the unfenced AHB slave's place, one grade per chip (same cell name), its own fill bound, A0's surviving mutants and items |
| grade's A1 `fyne_eq_l4_a1` | every sign-off check and the release bars, the ECO (19 spare gates, eight mask layers) on release 1.2's grade, own checks, views, density except TM2.c, the stricter antenna deck | A1's and the grade's items |

Every open item is explained in [runs/releases.rst](runs/releases.rst) (section Open items), which
also keeps the history of each release and the grade's first pass (flow of commit a081532).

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
A0 and the grade, and the late-slot bench on the RTL and the synthesized netlist of both four-lane
levels, with their bad cases.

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
