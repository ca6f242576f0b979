Four-lane A1 stepping: metal-only respin of the grade
=====================================================

The level ``fyne_eq_l4_a1`` is the four-lane grade with A1's two changes, made the way A1 was made
on A0. Its RTL is A0's with ``eco/fyne_eq_a1.patch`` at four lanes, which make applies to a copy of
the tracked sources under ``build/l4_a1/src``, and its layout is the ECO stage ``flow/a1_eco.tcl``
run on the grade's routed database. ``make l4-a1-TARGET`` runs any A1 target with the grade's
settings, so the same script and helpers serve both grades.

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
grade's own proof of its stitched netlist, so the ECO adds none. The bad case (``make l4-a1-equivalence-final-bad``) turns the ECO's ring NOR2
(``spare_114_3``) into a NAND2 and ends not equivalent, as it must.
