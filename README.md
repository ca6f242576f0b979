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

A0's routed layout at commit 292c757 (`make layout-picture`, the same as signed off on commit 67accf9), cells coloured by unit group, with
the SRAM macros and the south-edge pin groups named.

## Targets and results

The figures of A0 and A1 come from one `make signoff` (with `--record`) on commit 67accf9, 08:11 to
10:00 UTC, and those of the grade and its stepping from the same steps run by hand on commit 292c757, 11:02 to
12:38 UTC ([runs/fast_fll_false_lock.rst](runs/fast_fll_false_lock.rst)); the commits between change
no stage of A0 or A1, whose rebuilt DEFs and ECO database are the same byte for byte. Timing is
sign-off's worst path in the func mode, which is an `mclk` path, and the flow's own for `hclk`. Where
A1's figure is not given it equals A0's.

| target | specification | `fyne_eq` (A0) | `fyne_eq_a1` (A1) | `fyne_eq_l4` (four-lane grade) | `fyne_eq_l4_a1` (grade's A1) |
|---|---|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), 5% OCV | 7.272 ns `mclk` (0.22 ns uncertainty), 10.0 ns `hclk` (0.30 ns) | `mclk` +0.280 ns, TNS 0; `hclk` +1.415 ns in the flow | +0.280 ns | `mclk` +0.133 ns, TNS 0; `hclk` +1.179 ns in the flow | +0.137 ns |
| hold, every mode | at least 0 at every corner | +0.127 ns (fast), +0.328 ns (slow) | the same | +0.098 ns (fast), +0.359 ns (slow) | +0.098 ns (fast), +0.359 ns (slow) |
| hold at the SRAM inputs | at least 0.10 ns in the flow, fast corner | at least +0.127 ns at sign-off, +0.142 ns in the flow | the same | at least +0.098 ns at sign-off, +0.142 ns in the flow | the grade's |
| scan shift and capture | 25 MHz (40 ns), resets within 7.0 ns | recovery +2.021 ns (`mrst_n`) | +2.021 ns | recovery +1.925 ns (`mrst_n`) | +1.925 ns |
| port budgets (inputs 2.9, 4.0, 5.0 ns, outputs 3.3, 4.0, 5.0 ns) | met from the mean clock arrival | `slack` and `sdc` pass | the same | the same | the grade's |
| outline | about 2:1, long edge south, 52% starting utilization, die area goal 2,180,000 to 2,200,000 um2 | die 2089.92 x 1050.84 um (2,196,172 um2), 55.9% at the floorplan, 61.1% routed | unchanged (`frozen`) | die 2253.60 x 1130.22 um (2,547,064 um2), frozen, 55.6% at the floorplan, 60.6% of the core in cells and macros after the ECO's limit round | unchanged |
| static IR drop per rail | at most 3% | 0.065% (`VDD`), 0.073% (`VSS`) | 0.067%, 0.073% | 0.062%, 0.058% | 0.063%, 0.056% |
| spare gates and flops | at least 2% of cell area, every point within 80 um, flops on existing clock leaves | 3.17%, worst point 77.1 um, flops on functional leaves | the same | 3.41%, worst point 79.1 um | the grade's |
| metal-only respin | at most 30 spare gates and 3 spare flops, no A0 cell added or moved, every layer below Metal1 as A0 | | 19 gates, 0 flops, 0 cells added, removed, moved or resized, layers below Metal1 equal | | 19 gates, 0 flops, 0 cells added, removed, moved or resized, layers below Metal1 equal |
| throughput (cycles a symbol, times lanes) | at most 8, at most 24 | 8 and 24, 17.2 Mbaud | the same | 6 and 24, 22.9 Mbaud | 6 and 24 |
| carrier acquisition from a static phase (integration notes, Carrier loop) | 5,508 symbols plus the loop's pull-in, before the search's order changed | a miss: up to 9,724 symbols by the search's bound (9,904 with the FLL on, 10,992 where the loop runs at a false frequency over the first pilots), right from symbol 9,500 at +44.5 degrees in the model (`runs/acquisition_times.py`) | the same bound | the same bound | the same bound |
| size | 32,000 cells estimated, the limits' `cells` setting 64,000 | 51,532 cells, 5 SRAMs | 51,843 (its own synthesis) | 57,632 cells, 6 SRAMs | 57,523 (its own synthesis) |
| DRC, LVS, antennas, router check | none | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 |
| equivalence | final netlist against the RTL | `rtl` and `equiv` pass (`rtl`: 444 of 20,136 compare points rest on 20,000 random cycles) | the same checks pass, and the ECO'd netlist's own proof | `rtl` and `equiv` pass | the same checks pass, and the ECO'd netlist's own proof |
| coverage, lines and branches | 90% | 99.1%, 98.8% | 98.4%, 98.2% | 99.1%, 98.8% | 98.4%, 98.2% |
| mutants killed | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | 29 of 30, 16 of 20 | 29 of 30, 18 of 20 | 29 of 30, 17 of 20 |
| SRAM inputs and the modem reset (own checks) | no access cut by an assertion | no flop reset between edges; hold through the gated enables +0.345 ns, enable setup +3.249 ns | not run on A1's layout | no flop reset between edges; hold through the gated enables +0.273 ns, enable setup +3.215 ns | not run on its layout |
| late slots (review R39) | symbols and taps as the model | not applicable | not applicable | RTL, synthesized and final netlists pass, and their broken copies fail | RTL, synthesized and final netlists pass, and their broken copies fail |
| power at the workload, typical corner | reported | 70.8 mW | 71.0 mW | 82.5 mW | 81.8 mW |

## Status

This commit closes the mends of a loop at a false lock while the FLL pulls in
([runs/fast_fll_false_lock.rst](runs/fast_fll_false_lock.rst)). With the FLL on, the 16th miss in a
row and later ones now hold the LMS step and restart the loop while the FLL pulls in, as every miss
does once it has settled, and an estimate in which the pilots' turn takes back most of the loop's own
correction (`2 * |D'| < |24 * S|`) moves `F` by 64 at most. In the model the receiver as it is run at
`LOOP_CFG` 0x000A0A04 (`FLL_SHIFT` 10) acquires a static phase of +-30 or +-40 degrees on all of 48 data
sequences by symbol 3,750, with `F` within 62 of 0, where the form before was late on 31 of them
(37 on A1) and moved `F` by up to 834; from `FLL_SHIFT` 10 to 14, and at `KP_SHIFT` 2 with `KI_SHIFT` 8,
no run is late. Four new carrier cases run the RTL of every level on a data sequence that the form
before gets wrong. The floorplan now starts at 55.9%, the lowest setting within the die area goal;
the spare groups are planned and repaired by the reach that the floorplan check measures; the grade's
FLL fence is 150 um wider; and the four-state reset check also requires known SRAM enables, strobes
and addresses after reset, which catches a mutant that the locked sign-off bench lets survive. All four
levels were laid out again, A1 and the grade's stepping as metal-only ECOs on the new databases, and
all four give SIGNOFF PASS: A0 and A1 in one `make signoff` on commit 67accf9, whose grade layout
stopped in global routing, and the grade and its stepping in the same steps on commit 292c757 after
the fence, ECO query and ECO limit-round fixes (both SIGNOFF PASS; the grade's floorplan, own and late-slot checks and the stepping's A1 checks passed). No level has been released on this RTL.

| level | closed | open |
|---|---|---|
| A0 `fyne_eq` | every sign-off check, floorplan and own checks (SRAM reset paths and assertion timing among them) | the search's bound (10,992 symbols where the loop runs at a false frequency over the first pilots, 9,724 against the earlier 5,508 otherwise), the fill not seen by extraction, density and views not run on this build, cells above the estimate, 55.9% starting utilization against 52% (the die goal decides), surviving mutants (101 caught by our reset check, 108 by our carrier unit bench), the raw `hresetn` path not verified by the crossings check, the SRAM insides not checked |
| A1 `fyne_eq_a1` | as A0, and the metal-only ECO (19 spare gates) | the step-flag mutant survives A1's bench (its twelve runs are full; our carrier case catches it), the ring gate's benefit not shown, the same `ID` as A0, A0's items |
| four-lane `fyne_eq_l4` | every sign-off check, floorplan and own checks, the late-slot bench on the RTL and both netlists | signed off on commit 292c757, not in the same run as A0, one grade per chip (same cell name), A0's items |
| grade's A1 `fyne_eq_l4_a1` | every sign-off check, the metal-only ECO, its own checks and the late-slot bench on the RTL and both netlists | the step-flag mutant survives its bench (as on A1), the grade's items, A1's items |

Open for every level: the search's bound (above), carrier acquisition on a channel that the cold-start
taps do not open (the workload channel of our model from 17 degrees and more), the search's wait for
an FLL that has no pilots, the 15 windows in which a loop at a false lock still turns the pilots while
the FLL pulls in (the consistency test keeps it from moving `F` by more than 64 an estimate), the
FLL's settle criterion (a move of 64 or less, up to about 350 units of residual at `FLL_SHIFT` 12), the
coherence test's weakness with few pilots, the FLL's slower pull-in (A1 needs about 19,000 symbols at
2e-3 rad per symbol) and its range of a quarter turn a superframe, eq_fll at about 10,200 cells
against the architecture's 2,200, and a base check for the new layouts. Every open item is explained
in [runs/releases.rst](runs/releases.rst) (section Open items), which also keeps the history of each
release.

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
