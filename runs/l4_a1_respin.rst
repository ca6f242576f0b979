Four-lane A1 stepping: metal-only respin of the grade
=====================================================

The level ``fyne_eq_l4_a1`` is the four-lane grade with A1's two changes, made the way A1 was made
on A0. Its RTL is A0's with ``eco/fyne_eq_a1.patch`` at four lanes, which make applies to a copy of
the tracked sources under ``build/l4_a1/src``, and its layout is the ECO stage ``flow/a1_eco.tcl``
run on the grade's routed database. ``make l4-a1-TARGET`` runs any A1 target with the grade's
settings, so the same script and its checks serve both grades.

The figures below come from a development build: a copy of release 1.2's build of 3c28a42 (the
grade's netlist, final DEF and filled GDS equal to the release record), with the ECO run by the
stage as committed in a815d91. The release run is recorded in the release 1.3 record.

Base
----

The ECO target first compares the grade's synthesized netlist, final DEF and filled GDS with the
SHA-256 values of the release 1.2 record (``make l4-released-base``). In the development build the
grade's final GDS and fill were rebuilt by make, because the checkout's scripts were newer than the
copied files, and the rebuilt filled GDS still equalled the record::

    equal synth/lanes4/fyne_eq.v: 4a71b318c941bcc510d31e12b59de8f62cbfc3d793742eaef07914a0f818ff6b
    equal l4/flow/final.def: f1bb3a644a359401149e4479e6d21fce82230b8cf4f511f40892cb719b855ab5
    equal l4/flow/filled.gds: a6a0fedc505ef31bf1c131a83833d6dcecdfd5c65c327c7cb8eecfe8dbf9dda8
    RELEASED FILES PASS: 3 files equal to the record

The bad case adds one byte to a copy of the final DEF and fails on that file alone. A0's rebuilt
files and A1's ECO output also equalled the record (A1's final DEF
``3058d859...``), so the changes to the ECO stage left A1 as released.

Function at four lanes
----------------------

The patch was written for the three-lane A1, so at four lanes the copy kept A0's bench settings and
A1's model wrote nothing for the grade. We changed the one patch so that it serves both grades:

- ``design_l4.json`` now gets what ``design.json`` gets, the bench define ``FYNE_EQ_A1`` and the
  ``slip`` run in place of the unseeded ``reset_min`` run.
- The case generator wrote A1's expected files and the five ``slip_*`` cases at three lanes only. It
  now writes ``l4/a1`` for ``workload``, ``jitter``, ``reacq``, ``midframe``, ``stress`` and ``fll``, and
  ``l4`` and ``l4/a1`` for the slip cases. ``loop`` has no ``a1`` folder at either lane count, since
  all its symbols lie on the outer ring. Each slip case behaves at four lanes as its description
  says, and the scripted ``SLIP`` clears keep their eight-symbol margin from a change of lock state.
- The model's five A1 self-checks ran the model at three lanes only. They now run at both, and the
  S-curve's detector is also checked against the block model at both lane counts (with both loop
  shifts at 0 the loop integrator must equal the summed ``pe`` of the symbols that it counted). That
  check failed, as it must, on a copy of the model whose ring gate took the Q decision for both axes.
- The late-slot cases came from A0's model alone, and in the patched copy ``model/late_slot.py``
  could not run, because the patch renames the case writer's file functions that it calls. It now
  takes a revision and writes ``l4/a1`` for ``late_slot`` and ``late_slot_window``, and A1's
  self-checks compare both with the model. 4,993 of the 5,265 candidate symbols of the window phases
  differ from A0's.
- The late-slot bench read one folder relative to the working folder, so from the project's root it
  read A0's cases. It now finds its cases beside its own source and, with ``FYNE_EQ_A1``, reads the
  expected files from ``l4/a1``. Its script defines ``FYNE_EQ_A1`` for every run and has a third bad
  case, ``outer_ring``.

A1 at three lanes is unchanged. The patched RTL is the same, ``make a1-synth`` gives the netlist with
SHA-256 ``d3ec060e...2a83830``, as in release 1.2, and every three-lane case file equals the one that
the previous patch gave. The regenerated patch applies with ``patch -p1`` to a fresh copy without
offset or fuzz.

Sign-off's bench at four lanes runs the grade's twelve runs with A1's cases, among them ``slip``, and
the late-slot bench from the patched copy as an extra bench (``+seed=1`` and ``+seed=2``), which
counts for coverage and mutants. The function checks of both A1 levels passed, those of
``fyne_eq_l4_a1`` twice (with the same figures) and last at commit 45512bc. The verdict is PARTIAL
only because ``--only`` leaves the other checks out:

.. code-block:: text

   signoff run signoff/fyne_eq_l4_a1.toml --only lock,design,bench,coverage,mutants
   PASS  coverage     3 of 3 items passed, 95 s
   PASS  bench        16 of 16 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 285 s
   figures: bench_cycles_per_symbol=6 bench_lanes=4
   SIGNOFF PARTIAL fyne_eq_l4_a1 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

   signoff run signoff/fyne_eq_a1.toml --only lock,design,bench,coverage,mutants
   PASS  bench        16 of 16 items passed, 91 s
   PASS  mutants      2 of 2 items passed, 320 s
   figures: bench_cycles_per_symbol=8 bench_lanes=3
   SIGNOFF PARTIAL fyne_eq_a1 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

.. list-table::
   :header-rows: 1

   * - figure
     - ``fyne_eq_a1``
     - ``fyne_eq_l4_a1``
   * - bench runs passed
     - 12 of 12
     - 12 of 12, and the late-slot bench
   * - line coverage
     - 99.7% (1,734 of 1,739)
     - 99.7% (1,733 of 1,738)
   * - branch coverage
     - 99.6% (825 of 828)
     - 99.6% (825 of 828)
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - model self-checks (``make a1-check-model``, ``make l4-a1-check-model``)
     - 17 of 17
     - 17 of 17

The survivors are the three that the testbench's notes explain (``window_armed``, the saturation of
``LOCK_LOSS_COUNT`` and ``held_restore`` after reset). In the release run of ``fyne_eq_a1``, sign-off
set ``held_restore`` aside by its rule for RAM pins and redrew it, which gave 19 of 20 in control
logic. In this run it stayed a survivor, with the same RTL and bench.

Late slots on A1
----------------

The late-slot bench runs from the patched copy (``build/l4_a1/src/tests/four_lane``), so its script,
bench, RTL and cases are A1's. ``make l4-a1-late-slot`` runs the patched RTL in Verilator and in the
four-state simulator, and ``make l4-a1-late-slot-netlists`` runs the synthesized netlist
(``build/l4_a1/build/synth/lanes4/fyne_eq.v``) and the ECO'd netlist (``build/l4_a1/flow/final.v``)
once from unknown state and once from each of three random start states.

.. list-table::
   :header-rows: 1

   * - view
     - start states
     - comparisons and errors per run
     - time per run
   * - patched RTL, Verilator
     - seeds 1 and 2
     - 3,277, 0
     - 0.4 s
   * - patched RTL, four-state simulator
     - seeds 1 and 2
     - 3,277, 0
     - 0.6 to 0.7 s
   * - synthesized netlist
     - unknown (seed 1), random starts 1, 2 and 3
     - 3,277, 0
     - 6 s, 253 to 262 s
   * - ECO'd netlist
     - unknown (seed 1), random starts 1, 2 and 3
     - 3,277, 0
     - 6 s, 369 to 375 s

Every run read its expected files from ``l4/a1`` and gave the same landing of the window writes: of
28 writes, 8 were first used by the late slot, 11 by the slot after it and 9 by the slot after that.
The eight netlist runs ran side by side, one thread each.

.. code-block:: text

   PASS synth netlist, random start 3, seed 3  SUMMARY late slot: 3277 comparisons, 0 errors  (262 s)
   PASS final netlist, unknown start, seed 1  SUMMARY late slot: 3277 comparisons, 0 errors  (6 s)
   PASS final netlist, random start 1, seed 1  SUMMARY late slot: 3277 comparisons, 0 errors  (375 s)
   late-slot netlist runs: PASS

The bad cases break the gate that joins the ring's compares in each view. In the RTL the ring
becomes the AND of the two axes' conditions (``outer_ring``). In the synthesized netlist the
``nand4`` that combines the four compares ahead of ``pd_enable`` becomes a ``nor4``, and in the ECO'd
netlist the spare wired as ``inner_ring`` (``spare_114_3``, from ``a1_eco.spares``) becomes a ``nand2``.
The script's ``--broken-gate`` names a netlist's gate as an instance and the input pins traced back
from it, and A0's netlist bad case keeps its gate in lane 1's tap path. Each bad case must fail with
the bench's own comparisons, and each did:

.. code-block:: text

   bad case outer_ring (the phase detector counts a symbol only when both axes lie on the outer ring),
     seed 1, failure expected: SUMMARY late slot: 3061 comparisons, 36 errors; phases that match no
     candidate: 0 2 8 10 11 15 19 23 27
   BAD CASE PASS outer_ring: the bench failed on every seed
   bad case synth netlist (sg13g2_nand4_1 _067237_ made sg13g2_nor4_1), failure expected:
     SUMMARY late slot: 3037 comparisons, 40 errors
   BAD CASE PASS synth netlist: the bench failed on the broken gate
   bad case final netlist (sg13g2_nor2_1 spare_114_3 made sg13g2_nand2_1), failure expected:
     SUMMARY late slot: 3061 comparisons, 36 errors
   BAD CASE PASS final netlist: the bench failed on the broken gate

A0's two RTL bad cases (``bank_data`` and ``same_word``) fail on A1 too, in phases 3, 4, 10, 11, 14
and 16 and in phases 4, 9, 10, 18 and 24 with seed 1. The late-slot bench reads no ``STATUS``, so a
broken gate in the flag's OR is left to the ``slip`` run of the top-level testbench.

Top-level late-slot run
-----------------------

The ``+case=late_slot`` run of the top-level testbench is in no sign-off run. We ran it once with
the bench that sign-off had built for ``fyne_eq_l4_a1`` (``+test=workload +case=late_slot
+seed=1``): it read ``l4/a1`` and ended ``BENCH PASS`` with 801 comparisons and 0 errors.

ECO
---

Two changes to the stage were needed for the grade. Two of the grade's spare flops take ``scan_en``
straight from its port, where the free-gate search looked for a driving cell and stopped, so the
search now leaves spare flops out (the ECO uses none). And the stage now traces the clock pin of
each hook flop to its port: ``status_slip`` is on ``clknet_leaf_21_hclk`` and both stages of the
``reacquiring`` synchronizer on ``clknet_leaf_30_hclk``, each four cells from the ``hclk`` port with
no clock gate.

The stage found every hook by query and built the same two D functions from 19 spare gates in
groups 96, 114, 115, 128, 129 and 143 (7 NOR2, 6 NAND2, 2 inverters, 4 muxes), 1,265 um from their
targets in all. Before routing it evaluated both D nets through the cells in the database for all
2,052 input values. It ran in 21 s on eight threads.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted wires)
     - grade
     - stepping
   * - ``mclk`` setup, slow corner
     - +0.299 ns
     - +0.299 ns
   * - ``hclk`` setup, slow corner
     - +1.343 ns
     - +1.343 ns
   * - hold, fast corner (``mclk``, ``hclk``)
     - +0.134 ns, +0.130 ns
     - +0.134 ns, +0.130 ns
   * - ring path (decision registers, six spare gates, ``pd_enable``)
     -
     - +4.279 ns setup, +0.450 ns hold
   * - slip path (synchronizer, spare mux, ``status_slip``)
     -
     - +8.470 ns setup, +0.329 ns hold
   * - wire on the 39 touched nets
     - 852 um
     - 4,602 um (Metal2 to Metal5)
   * - spare gates and flops used
     -
     - 19 of 30, 0 of 3
   * - spare gates free after the ECO, farthest core point from a free gate's group
     - 2,044 of 2,044, 77.1 um
     - 2,025 of 2,044, 77.1 um

The 39 touched nets are the 19 new ones, the ten decision nets, the two old D nets, the
synchronizer output and seven tie nets. Unlike A1's ECO, the router also moved two neighbouring
nets, ``_004927_`` (six pieces, 0.96 um more wire) and ``_044735_`` (nine pieces, the same length),
next to groups 128 and 129. A metal ECO may push a neighbour aside, so ``flow/a1_wires.py`` now
accepts such a net only when its connections are unchanged and every piece that it gained or lost
lies within 5 um of the ECO's own wiring. Both nets pass at 5 um and fail at 0.5 um. Cells, pins
and supply wiring (every line ahead of the nets in the DEF) are equal. The spare budget check
(``make l4-check-eco-spares``) found no cell added, removed, moved or resized, and its bad case
with one moved register failed as it must.

The picture shows the ECO's nets (green), the rewired spare cells (red) and the grade's cells on
those nets (magenta), around the centre column, with ``status_slip`` and group 96 at the lower left
(``make doc/layout_l4_a1_eco.png``):

.. image:: ../doc/layout_l4_a1_eco.png

Layers
------

The stepping's GDS is its routed DEF streamed as the grade's, its own metal fill of Metal1 to
Metal5, and the grade's base fill merged unchanged. ``make l4-a1-xor`` compared 42 layers in
307 s: every layer below Metal1, Metal1, TopVia1 and TopMetal1 are equal, and Via1, Metal2, Via2,
Metal3, Via3, Metal4, Via4 and Metal5 differ, metal fill included::

    layers that differ: 10/0 Metal2, 10/22 Metal2, 19/0 Via1, 29/0 Via2, 30/0 Metal3, 30/22 Metal3,
    49/0 Via3, 50/0 Metal4, 50/22 Metal4, 66/0 Via4, 67/0 Metal5, 67/22 Metal5
    A1 XOR PASS: every layer below Metal1 equals A0's

(The comparison's own lines name the base A0 and the respin A1.) Its bad case compares the grade's
filled GDS with its unfilled one, whose missing base fill must fail.

Equivalence
-----------

The ECO'd netlist is proved equal to the patched four-lane RTL in two steps, each with every point
decided and ``scan_en`` and ``scan_mode`` at 0:

.. list-table::
   :header-rows: 1

   * - step
     - target
     - compare points
     - time
   * - patched RTL to synthesized netlist
     - ``make l4-a1-equivalence``
     - 1,849 of 1,849
     - 32 s
   * - synthesized to ECO'd netlist, register by register
     - ``make l4-a1-equivalence-final``
     - 20,633 of 20,633
     - 7 s

In the second step the 292 spare flops are taken out of the ECO'd copy. The equivalence tool lets
off 15 cells of the ECO'd netlist that only load a net and drive nothing, the same count as in the
grade's own proof of its stitched netlist, so the ECO adds none. On A1 at three lanes the same
chain, now part of A1's own checks, gave 1,520 of 1,520 and 18,624 of 18,624 points, and its bad
case failed as it must. The bad case (``make l4-a1-equivalence-final-bad``) turns the ECO's ring NOR2
(``spare_114_3``) into a NAND2 and ends not equivalent, as it must.

Sign-off
--------

A whole sign-off run of the stepping on the development build, with the checkout at commit fe5f27a
(the ECO stage unchanged since a815d91), ``signoff run signoff/fyne_eq_l4_a1.toml -j 8 --record``,
took 72 minutes::

    PASS  frozen       6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS fyne_eq_l4_a1: 30 passed; not applicable: rebuilt, levels, faults, record

Its 16 recorded figures are the level's rows in ``runs/signoff.csv``, against which the release
run's record check compares. A first whole run, made before the patch had the four-lane cases, failed
only bench, coverage, mutants, gatesim, power and ir (all on the missing cases), goals (no bench
figure) and record (no row yet), and gave the same layout and timing figures.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - grade, release 1.2
     - stepping, development run
   * - ``mclk`` setup, func, slow corner
     - +0.297 ns
     - +0.297 ns
   * - ``hclk`` setup, func, slow corner
     - +1.365 ns
     - +1.365 ns
   * - hold, fast corner (``mclk``, ``hclk``)
     - +0.113 ns, +0.123 ns
     - +0.113 ns, +0.123 ns
   * - scan shift and capture, slow corner
     - +0.402 ns
     - +0.402 ns
   * - static drop, worst rail
     - 0.075%
     - 0.076%
   * - power at the workload, typical corner
     - 79.7 mW
     - 79.8 mW
   * - wire length
     - 3,251,056 um
     - 3,254,807 um
   * - synthesized cells
     - 51,523
     - 51,477
   * - coverage, lines and branches
     - 99.7%, 99.6%
     - 99.7%, 99.6%
   * - mutants, overall and control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20

``frozen`` kept the grade's base layers, placement, pins, pin order, outline and clock tree with no
change, and the goals gave no cell added, removed, moved or resized. The control figure differs because
of mutant 101 (``held_restore`` never reset in lane 0): the grade's release run set it aside by the
RAM-pin rule and drew another, which was caught, while here it was kept and survived. The
testbench's notes already list it among the survivors, with ``lock_loss_count`` (mutant 91) and
``window_armed`` (mutant 6), the other two survivors of this run.

Outside sign-off, on the same build, the density rules and the stricter antenna deck ran beside
the sign-off run. Both were run by hand with the commands of their make targets, since the targets first ask make
for the stepping's GDS, which make took as out of date after an edit of the base check's script,
and would have rebuilt while the sign-off run read it.

- Density (``make build/density/fyne_eq_l4_a1.toml``, then the drc run of ``make density-l4-a1``,
  64 minutes on four threads):
  every density rule passes but TM2.c, TopMetal2's global minimum, which is the chip's, with Metal1
  to Metal5 at 41.6%, 40.6%, 40.3%, 47.1% and 48.4% and TopMetal1 at 32.2%.
- The stricter antenna deck on the filled GDS (the command of ``make strict-antenna-l4-a1``): no marker on any of
  the 31 rules (25 minutes on four threads).
- ``make views-l4-a1`` built the hand-off views, and the LEF check passed against the frozen pin
  table and the final DEF, with its bad case failing as it must.
- The own checks (``make l4-a1-checks``): scan flush of 8 chains (6,556 flops) with its broken case,
  the reset check with its bad case, the spare check and its bad cases, the spare budget, the layer
  comparison, the base check's bad case and the two-step equivalence, all passing. They ran before
  the patch gained the four-lane cases, on the same RTL and layout; the model checks of the final
  patch are in section Function at four lanes.

The release run (``make signoff`` of four levels from a clean checkout of commit d07b927, then
``signoff run --release`` on the stepping) is recorded in the release 1.3 record. Its build of the
stepping has the same synthesized netlist, ECO'd netlist, final DEF and filled GDS (SHA-256) as the
development build of this record, and the same view files.

Open
----

- The late-slot bench reads no ``STATUS``, so the flag's OR is checked only by the top-level bench's
  ``slip`` run (in sign-off, on the RTL and both netlists).
- A1's items carry over: the ring gate's benefit is not shown by the model, and the stepping reads
  the grade's ``ID``.
