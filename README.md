# Fyne-EQ

Fyne-EQ is the adaptive equalizer and carrier recovery block of one polarization of a
dual-polarization microwave backhaul modem, in IHP SG13G2 at 137.5 MHz. It equalizes the front
end's 12-bit I/Q samples (two per symbol) with a 16-tap fractionally spaced filter adapted by delayed
sign-data LMS, cancels the twin polarization's leakage with an 8-tap canceller, removes carrier phase
and frequency offset with a decision-directed loop and a pilot-aided FLL, and hands each symbol with
its 1024-QAM decision to the demapper. Registers sit behind a 32-bit AHB-Lite slave on a 100 MHz
fabric clock. The block is built with three MAC lanes (one symbol per eight cycles, 17.2 Mbaud), the
size whose first synthesis lay nearest the estimated 32,000 cells (45,208 against 51,202 at four
lanes), with three two-port tap banks and two pilot buffers.

![Routed layout](doc/layout.png)

The routed layout of commit c45d380, cells coloured by unit group, with the SRAM macros and the
south-edge pin groups named (`make layout-picture`, which also draws A1's ECO; wires and fill not drawn).

## Release 1.0

Release 1.0 is commit fabc853. From a clean checkout of it, one `make signoff SIGNOFF_ARGS=--record`
rebuilt A0 (`fyne_eq`) from the RTL to its filled GDS, built the metal-only respin A1 (`fyne_eq_a1`)
from A0's routed database, and gave **SIGNOFF PASS fyne_eq: 29 passed** and **SIGNOFF PASS
fyne_eq_a1: 30 passed**, with the floorplan check and every own check of both layouts passing
([runs/a1_respin.rst](runs/a1_respin.rst), lines in [runs/signoff_excerpt.txt](runs/signoff_excerpt.txt),
figures of both levels in [runs/signoff.csv](runs/signoff.csv)). `signoff run --release` on both
levels of the same build gave SIGNOFF PASS on both as well (30 and 31 passed, with the record
check; [runs/signoff.rst](runs/signoff.rst)), and `make views` on it wrote the hand-off views of both
revisions (filled GDS, LEF, netlist, Liberty and SPEF at three corners, SDC of three modes; the
integration notes say how A1's differ). There is no pending item. Later commits add A1 tests, own
checks and documents only; A0's and A1's RTL and layout are those of the release. A whole
`make signoff` from a clean checkout of the later commit 6cd5024 gave SIGNOFF PASS on both levels
again, with every own check passing (runs/signoff.rst).

## Targets and results

Figures come from the release run above. Per-clock figures are the func mode's path groups in the
sign-off's timing reports. Where A1's figure is not given it equals A0's.

| target | specification | A0 | A1 |
|---|---|---|---|
| modem clock `mclk`, setup, slow corner, 5% OCV, 0.22 ns uncertainty | 7.272 ns, slack at least 0 | +0.642 ns (1.08 V, 125 C), TNS 0 | +0.642 ns |
| fabric clock `hclk`, setup, slow corner, 0.30 ns uncertainty | 10.0 ns, slack at least 0 | +1.467 ns, TNS 0 | +1.467 ns |
| hold, every mode, 0.05 ns uncertainty | at least 0 at every corner | `mclk` +0.122 ns, `hclk` +0.123 ns (fast); +0.380 ns (slow) | the same |
| hold at the SRAM inputs (the flow's margin) | at least 0.10 ns, fast corner | every one at least +0.122 ns at sign-off, +0.141 ns in the flow | the same |
| scan shift and capture | 25 MHz (40 ns) | +0.628 ns (the max-delay bound from `hresetn`, slow corner), clock paths +29.8 ns | +0.628 ns |
| port budgets (inputs 2.9, 4.0, 5.0 ns; outputs 3.3, 4.0, 5.0 ns) | met from the mean clock arrival | sign-off `slack` and `sdc` pass; port-register skew 0.072 ns | the same |
| outline | about 2:1, long edge south, 52% starting utilization; die area goal 2,180,000 to 2,200,000 um2 | die 2090.88 x 1050.84 um (2,197,180 um2), core 2081.28 x 1043.28 um, 52.0% at the floorplan, 55.1% placed | unchanged (`frozen`: outline, pins, pin order) |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, supply pins on TopMetal1 | the same |
| static IR drop, per rail | at most 3% | 0.070% (`VDD`), 0.072% (`VSS`), fed at the chip's TopMetal2 crossings | 0.070%, 0.072% |
| spare gates and flops | at least 2% of cell area, every point within 80 um, flops on existing clock leaves | 3.51%, worst point 78.4 um, every spare flop on a leaf with functional flops | the same (rewired spares still count) |
| metal-only respin | at most 30 spare gates and 3 spare flops; no A0 cell added or moved; every layer below Metal1 as A0 | | 19 gates, 0 flops; 0 cells added, removed, moved or resized; every layer below Metal1 equal (`frozen` base layers and `make a1-xor`) |
| throughput | at most 8 cycles a symbol, cycles times lanes at most 24 | 8 and 24 (three lanes), 17.2 Mbaud | the same |
| size | 32,000 cells estimated in the statement of work; about 46,000 planned after the first synthesis (specification, sizing); the limits' `cells` setting 64,000 | 45,817 cells after synthesis, plus 5 SRAMs | 45,477 after A1's own synthesis; the layout keeps A0's cells |
| fill | every layer the block owns; none on TopMetal2 | Activ, GatPoly, Metal1 to Metal5 and TopMetal1 filled with the kit's macros | A0's base fill, its own metal fill |
| DRC, LVS, antennas, router check | none | 0 on the filled GDS, clean, 0, 0 | 0, clean, 0, 0 |
| equivalence | final netlist against the RTL | `equiv` and `rtl` pass | `equiv` and `rtl` pass against the patched RTL |
| testbench coverage | 90% of lines and branches | 99.7% and 99.6% | 99.7% and 99.6% |
| mutants | 26 of 30 overall, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 |
| power at the workload | reported | 66.1 mW at the typical corner | 66.6 mW |

## Status

Both revisions are signed off at release 1.0, on their filled layouts. The RTL is frozen (see the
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
- Metal density. With the kit's fill, Metal1 to Metal5 stay at 19.3 to 28.1% of the die against the
  kit's global minimum of 35% (rules M1.j to M5.j) and at 15.0 to 24.7% in the 800 um windows against
  25% (M2Fil.h to M5Fil.h). TopMetal2 is the chip's and has none (TM2.c). Activ, GatPoly and TopMetal1
  pass. A scratch run with the density rules on failed on exactly these rules, so density stays out
  of the sign-off configuration, and the chip's density check must count the block with the chip's
  own metal (runs/a0_closure.rst).
- The fill exists in the GDS alone, so the extracted parasitics do not see it. Our bound, which takes
  the fill as grounded, adds 1.1% of wire capacitance and costs 9 ps of `mclk` setup in the flow
  (`make fill-coupling`).
- The cell count is 45,817 against the statement of work's estimate of 32,000, mostly because each
  lane holds its tap file in scan flops and the carrier path has eight two-stage multipliers
  (specification, section on sizing).
- One mutant in the bridge (`window_armed`) and one or two in control logic survive: a backup
  protection that legal resets cannot reach, a 16-bit saturating counter that needs over two million
  symbols, and in A0 a reset of a register that is reloaded before any use (tb/README.rst).
- The AHB address-phase flops release on the raw `hresetn` as the interface requires, so the
  crossings check lists that path with a reason and does not verify it.
- The `[frozen] except` list of used spares is empty: sign-off refuses names that match no change,
  and the spares are rewired in place.
- Not checked: the inside of the kit's SRAM macros. The stricter antenna deck (the kit's without
  diode credit, `make strict-antenna`) was run after the release on both release layouts and gave no
  marker; it is not part of `make signoff`.

## Using the repository

The tools that the project needs are installed on the build machine: the sign-off command
`signoff`, the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst) (which also says which tool runs each step), OpenROAD, Yosys,
Verilator, KLayout, Magic and Netgen, and Python 3 with NumPy. The IHP SG13G2 kit is read from
`$PDK_ROOT`. Make `build/` a link to a folder with room (for example under `/var/cache`) before the
first run.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, synthesis and the flow through scan stitching with the floorplan check, equivalence of the stitched netlist, `signoff run --early` on its DEF, and for A1 its synthesis, the model's A1 self-checks, `signoff run --only lock,design,bench,coverage,mutants` on the patched RTL and `signoff run --early` on its netlist |
| `make signoff` | rebuilds A0 from the RTL to GDS, runs every sign-off check in all modes and corners, the floorplan check and the project's own checks, then builds A1 from A0's database and runs its sign-off and own checks |
| `make a1`, `make a1-xor`, `make check-eco-spares` | A1's patched copy and synthesis, its ECO and filled GDS; the comparison of A1's layers with A0's; the spare budget of the patch |
| `make a1-checks`, `make a1-check-model`, `make a1-s-curve` | A1's own checks (the model's A1 self-checks, scan flush, reset check, spare check, spare budget, layer comparison); the model's self-checks alone; the phase detector's S-curve of both revisions |
| `make flow`, `make route`, `make gds`, `make views` | the layout stages, the filled GDS, and the hand-off views of both revisions (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make fill`, `make fill-coupling` | base and metal fill merged into the routed GDS, and the bound on the fill's effect on timing |
| `make power-sources` | the drop check's feed points from the routed straps and the chip's straps |
| `make cases`, `make check-model` | regenerates the model's test cases and checks the model |
| `make strict-antenna` | the kit's antenna deck without diode credit on both filled layouts, with its failing case |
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
