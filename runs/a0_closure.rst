Closure of A0 before the respin
===============================

The metal-only respin freezes A0's cells, placement and every layer below Metal1, so the last
gaps of A0 were closed at their cause and signed off again: spare flops on leaves of their own, hold
margin at the tap banks, hand-written feed points of the drop check, and no fill. The layout before
is the one of the earlier whole sign-off (run 3 in runs/signoff.rst), rebuilt from commit 85e7077
with the same figures (setup +0.590 ns, hold +0.058 ns in the flow).

Spare flops on functional leaves
--------------------------------

The tree builder clusters sinks by place. Spare groups along the macros and in the open area have
no functional flop nearby, so their flops formed leaves of their own. The spare check gained an item
that fails on such a leaf, and on the layout before it failed::

   FAIL leaf: 33 of 243 spare flops on clock leaves that clock no functional flop, on 19 leaves such as clknet_leaf_147_mclk (spare_62_7)

The clock tree stage now moves each such flop, right after the tree is built, onto the nearest
free-running leaf of its clock that clocks functional flops and has fewer than eight sinks, and
removes the leaf buffers left without a load. The 33 flops moved 6.5 to 224.5 um (median 99 um)
and 19 leaf buffers went. The first trial failed the sign-off's clock slew at the typical corner
(154.3 ps at ``spare_60_7/CLK`` against 150 ps, at the end of a 132 um leaf wire), so every leaf
that takes a spare now gets its buffer one size up (14 buffers). The worst clock slew is then
100.8 ps, and the spare check passes with area 3.52%, worst reach 78.4 um, 243 of 243 flops on
complete chains, ``mclk`` 238 and ``hclk`` 5, and no spare-only leaf.

Hold margin at the tap banks
----------------------------

The flow keeps hold 0.10 ns clear at the SRAM inputs, but the ECO round ran only when an end
failed, and none did. Lane 0's ``write_index[2]`` to ``A_ADDR[2]`` stayed at +0.058 ns in the flow
(+0.064 ns at sign-off). The round now also runs on hold ends inside the margin, and the stage
writes the fast-corner hold of every SRAM input that logic drives (233 pins; clocks and the pins
that tie cells hold are left out) before and after it.

On the new tree the routed layout had 22 ends inside the margin, the worst SRAM input being lane
0's ``A_ADDR[0]`` at +0.066 ns. The round resized 39 cells and added 567 hold buffers, most of them
small buffers on scan data paths between neighbouring flops (the flow leaves ``scan_en`` free, so
those paths are timed), for 0.34% more cell area.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted wires)
     - before the round
     - after the round
   * - worst SRAM input hold, fast corner
     - +0.066 ns
     - +0.141 ns
   * - worst hold, any end, fast corner
     - +0.066 ns
     - +0.129 ns
   * - ``mclk`` setup, slow corner
     - +0.597 ns
     - +0.597 ns
   * - design area
     - 1,224,304 um2
     - 1,228,441 um2

Feed points of the static drop check
------------------------------------

``signoff/fyne_eq.toml`` held 415 feed points written by hand. ``scripts/power_sources.py`` now
writes them into ``signoff/fyne_eq.power.toml`` from the routed DEF's TopMetal1 straps and the
table of the chip's TopMetal2 straps in the integration notes. On the layout before it gave the same
205 ``VDD`` and 210 ``VSS`` points as the hand-written list. On a copy of the table with the top
``VSS`` strap at y = 1049.5 um, above the straps' ends, it fails with 42 points on no strap.

Fill
----

A0 had no fill. ``make gds`` now streams the routed DEF (``final.gds``), adds fill with the kit's
own KLayout fill macros (``flow/fill.py``) and merges it into ``filled.gds``, which sign-off reads.
The kit's macros fill only inside a seal ring, so each runs on a scratch copy that carries a
seal-ring marker around the die less 1 um and nofill markers: no Activ or GatPoly over any cell or
macro outline, since sign-off allows no device layer over a cell, no Metal1 to Metal4 over a
macro, whose own layers those are, and no TopMetal2 at all. Only the fill shapes are taken back, as
plain boxes in the top cell. The kit has no fill rule tied to the SRAMs or their halos, and the SRAM
layouts carry no nofill layer, so the halos, which keep cells away from the macro edges, take fill at
the kit's spacings. All 690 Activ squares lie there. The metal macros lay their shapes on a grid
fixed to the origin, which misses most gaps of a routed core, so they run four times (TopMetal1
five, turned) on shifted copies, each pass keeping the kit's spacing to the fill placed before.

Base fill (Activ, GatPoly) and metal fill are written to files of their own, so that the respin
merges this base fill unchanged and makes its own metal fill. Base fill takes about 6 minutes, metal
fill 7 minutes beside it and the merge 9 s, and two runs gave byte-identical files.

.. list-table:: Fill shapes
   :header-rows: 1

   * - layer
     - shapes
     - area, um2
     - share of the die
   * - Activ
     - 690
     - 7,976
     - 0.36%
   * - GatPoly
     - 690
     - 4,830
     - 0.22%
   * - Metal1
     - 6,769
     - 15,848
     - 0.72%
   * - Metal2
     - 54,811
     - 165,466
     - 7.53%
   * - Metal3
     - 35,868
     - 115,338
     - 5.25%
   * - Metal4
     - 58,336
     - 162,301
     - 7.39%
   * - Metal5
     - 72,959
     - 202,724
     - 9.23%
   * - TopMetal1
     - 10,320
     - 516,000
     - 23.48%

Density
~~~~~~~

This section records release 1.0's fill. Release 1.1 replaced the metal fill of Metal1 to Metal5,
and every density rule but TM2.c now passes (the release 1.1 run record).

The kit's density deck ran on the unfilled and the filled GDS of this layout, and once through the
sign-off's drc with ``density = true`` in a scratch copy of the configuration (``signoff run ...
--only drc``, 20 minutes). That run failed on M1.j to M5.j, M2Fil.h to M5Fil.h (ten windows each)
and TM2.c and on no other rule (lines in ``runs/signoff_excerpt.txt``). The figures below are the
deck's own density report. Global figures are over the die, local ones over the ten 800 x 800 um
windows.

.. list-table::
   :header-rows: 1

   * - rule
     - limit
     - unfilled
     - filled
   * - AFil.g, Activ global
     - at least 35%
     - 34.93% (fails)
     - 35.29%
   * - GFil.g, GatPoly global
     - at least 15%
     - passes
     - 23.62%
   * - M1.j, Metal1 global
     - at least 35%
     - 27.33%
     - 28.05% (fails)
   * - M2.j to M5.j, global
     - at least 35%
     - 10.0 to 15.8%
     - 19.3 to 21.1% (fail)
   * - M2Fil.h to M5Fil.h, local
     - at least 25%
     - 8.2 to 20.8%
     - 15.0 to 24.7% (fail in every window)
   * - TM1.c, TopMetal1 global
     - at least 25%
     - 8.77% (fails)
     - 32.25%
   * - TM2.c, TopMetal2 global
     - at least 25%
     - 0%
     - 0% (fails, the chip's layer)

Every upper bound (AFil.g1 and g3, Mn.k, MFil.k, TM1.d), M1Fil.h, AFil.g2 and the slit rules
pass. Fill fixes Activ and TopMetal1. Metal1 to Metal5 stay below the kit's global 35% and local
25%. In batch mode the kit's metal macro places 1 um squares at a 2.5 to 3 um pitch and 3.5 to
4 um squares at a 5 to 6 um pitch, which covers at most about 16% of the narrow gaps between routed
wires; the kit's layout rules would allow a denser pattern, which the macro offers only in its
interactive dialog. The router's density fill with the platform's fill rules, tried on the same DEF
for comparison only, gave more on Metal3 to Metal5 and TopMetal1 but left Metal2 to Metal5 at 21 to
25% with the drawn metal, also short of 35%. Metal1 takes fill only outside the rows, whose rails
and cell shapes leave no room for the kit's squares. These misses stay listed with their figures,
and density stays out of the sign-off configuration, since the global TopMetal2 rule can never
pass in a block.

With the fill in, DRC, LVS and antennas stay clean (the whole run below).

Fill in the timing
~~~~~~~~~~~~~~~~~~

The extraction reads the database, in which the fill does not exist, so neither the flow's nor the
sign-off's parasitics see it. ``make fill-coupling`` bounds its effect: ``scripts/fill_coupling.py``
measures, for every signal net, the length of wire that faces fill within 1.5 um on its own layer
and the area that fill on the layers above and below overlaps, and turns both into capacitance as if
the fill were grounded (oxide, the kit's nominal metal thicknesses and heights), which floating fill
never exceeds. It adds that to each net in a copy of the routed parasitics, and the slow corner is
timed again, setup at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - figure
     - routed parasitics
     - with the fill's capacitance
   * - capacitance added
     -
     - 4.37 pF over 26,390 nets (1.1% of 388.7 pF), at most 14.3 fF on one net
   * - ``mclk`` setup, slow corner
     - +0.597 ns
     - +0.588 ns
   * - ``hclk`` setup, slow corner
     - +1.461 ns
     - +1.455 ns
   * - hold, fast corner (``mclk``, ``hclk``)
     - +0.137 ns, +0.129 ns
     - +0.137 ns, +0.129 ns

The setup margin covers the fill with about 0.59 ns to spare, and hold does not move. These are
the flow's timer and extraction; sign-off's own figures are in the whole run below.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit c45d380 with a copy of
the locked limits beside it: synthesis, the flow, the fill, the whole sign-off and the own checks in
39 minutes 35 seconds on 8 threads (the drc deck alone 22.5 minutes). It ended with **SIGNOFF PASS
fyne_eq: 29 passed** (frozen, rebuilt, levels, faults and record not applicable), and the floorplan
check, the scan flush, the four-state reset check, the spare check and every bad case passed on the
same layout. The lines are in ``runs/signoff_excerpt.txt`` and the figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 3 (commit 0d9dc41)
     - this run (commit c45d380)
   * - ``mclk`` setup, func, slow corner
     - +0.591 ns
     - +0.642 ns
   * - ``hclk`` setup, func, slow corner
     - not reported apart
     - +1.467 ns
   * - worst setup of any kind, any mode
     - +0.591 ns
     - +0.628 ns (shift-mode recovery, ``hresetn``)
   * - hold, fast corner (``mclk``, ``hclk``)
     - +0.064 ns (SRAM address)
     - +0.122 ns, +0.123 ns (flops); every SRAM input above that
   * - worst clock slew, typical corner
     - not recorded
     - 100.8 ps (limit 150)
   * - static drop, ``VDD`` and ``VSS``
     - 0.072%
     - 0.070%, 0.072%
   * - power at the workload, typical corner
     - 65.9 mW
     - 66.1 mW
   * - cell area (no fill, decap or tap)
     - 834,722 um2
     - 840,664 um2
   * - die area (goal 2,180,000 to 2,200,000 um2)
     - 2,197,180 um2
     - 2,197,180 um2, goal met
   * - DRC, LVS, antennas, router check
     - 0, clean, 0, 0
     - 0 (on the filled GDS), clean, 0, 0
   * - spare flops on spare-only leaves
     - 33
     - 0

Not done here: the density rules are not part of the sign-off configuration (see Density above),
the fill's capacitance is bounded by our own estimate rather than extracted, and the inside of the
kit's SRAMs and the stricter antenna deck of the tool notes were not checked.
