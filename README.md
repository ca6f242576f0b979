# Fyne-EQ

Fyne-EQ is the adaptive equalizer and carrier recovery block of one polarization of a
dual-polarization microwave backhaul modem, in IHP SG13G2 at 137.5 MHz. It equalizes the front
end's 12-bit I/Q samples (two per symbol) with a 16-tap fractionally spaced filter adapted by delayed
sign-data LMS, cancels the twin polarization's leakage with an 8-tap canceller, removes carrier phase
and frequency offset with a decision-directed loop and a pilot-aided FLL, and hands each symbol with
its 1024-QAM decision to the demapper. Registers sit behind a 32-bit AHB-Lite slave on a 100 MHz
fabric clock. The block is built with three MAC lanes (one symbol per eight cycles, 17.2 Mbaud),
about 45,000 cells, three two-port tap banks and two pilot buffers.

![Routed layout](doc/layout.png)

## Targets and results

FIGURES

## Status

STATUS

## Using the repository

The tools that the project needs are installed on the build machine: the sign-off command
`signoff`, the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst) (which also says which tool runs each step), OpenROAD, Yosys,
Verilator, KLayout, Magic and Netgen, and Python 3 with NumPy. The IHP SG13G2 kit is read from
`$PDK_ROOT`. Make `build/` a link to a folder with room (for example under `/var/cache`) before the
first run.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run --only lock,design,bench,mutants`, synthesis and the flow through scan stitching with the floorplan check, equivalence of the stitched netlist, and `signoff run --early` on its DEF |
| `make signoff` | rebuilds from the RTL to GDS, runs every sign-off check in all modes and corners, the floorplan check and the project's own checks |
| `make flow`, `make route`, `make gds`, `make views` | the layout stages, and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make cases`, `make check-model` | regenerates the model's test cases and checks the model |
| `make own-checks` | scan flush through every chain, four-state reset check, spare reach and area, each with its failing case |
| `make unit-datapath`, `make unit-carrier` | unit benches of the datapath and carrier units |

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`rtl/files.f`) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and channel generator |
| `tests/` | generated cases (`tests/cases`), unit benches, the own checks' benches |
| `constraints/` | SDC by mode: `func`, `shift`, `capture` |
| `flow/` | layout stages, one Tcl script each |
| `tools/` | synthesis script and the make include for the tools |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review, own checks |
| `runs/` | runs table and run records |
| `scripts/` | the project's own checks and CI steps |
