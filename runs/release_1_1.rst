Release 1.1: metal density of the block's own layers
====================================================

Release 1.0 left Metal1 to Metal5 under the kit's density minimums: 19 to 28% of the die against
35% (M1.j to M5.j) and 15 to 25% in the 800 um windows against 25% (M2Fil.h to M5Fil.h), with the
kit's fill macro, which lays fixed squares on a fixed grid and takes few of a routed core's gaps.
The block owns Metal1 to TopMetal1, and a chip cannot fill inside a hard block, so this release
fills those layers to the rules. Cells, wiring, vias, TopMetal1, the base layers and the views' pins
and arcs are those of release 1.0; only the metal fill of Metal1 to Metal5 changes, on both
revisions.

Sections 1 to 4 were measured on a working build made from the release's code; its synthesized
netlists and its filled GDS of both revisions are byte for byte those of the release run (section
6), so the figures hold for the release layouts. The 1.0 columns come from the filled GDS of both
revisions built from commit d370f2e, whose layouts are release 1.0's.

1. Ceiling
----------

``scripts/density_table.py`` measures, on each revision's routed GDS without fill, for Metal1 to
Metal5 and for each of the density deck's ten 800 x 800 um windows (a row and a column every
400 um from the lower left, and a last row and column flush with the upper and right edges, as the
deck places them) and for the whole die:

- drawn: the layer's drawn purpose, as the deck counts it;
- fillable: the area where the kit's fill rules allow fill, that is the die less a 1 um margin,
  less the drawn metal (every purpose but fill) grown by the filler space to metal (MFil.c,
  0.42 um), less TRANS grown by 1 um (MFil.d; the layout has none), less the SRAMs on Metal1 to
  Metal4, which they draw, opened to the smallest filler width (MFil.a1, 1.0 um);
- ceiling: drawn plus the densest pattern that the fill generator cuts from the fillable area at the
  rule's limits, shapes of the largest width (MFil.a2, 5.0 um) at the smallest space (MFil.b,
  0.42 um);
- 1.0 and 1.1: drawn plus fill, as the deck counts them, in release 1.0's and this release's filled
  GDS.

A figure marked "(fails)" lies outside the deck's bars (global 35 to 60%, window 25 to 75%). The
ceiling is not a proof that no denser legal pattern exists; the fillable column bounds any fill from
above. At the rule's limits every window of every metal can reach at least 43.9% (Metal3's
weakest) and every layer at least 49.3% of the die, so fill alone meets 35% and 25% everywhere on
both revisions, and no step beyond fill (such as more straps) is needed.
Metal5's densest pattern (61.3% of the die) would break the global maximum of 60% (M5.k), so the
fill must not be the densest one.

.. include:: density_a0.rst

.. include:: density_a1.rst

TopMetal1 has only global rules (TM1.c, TM1.d) and keeps the kit's macro fill of release 1.0.

2. Fill designed to the rules
-----------------------------

``flow/metal_fill.py`` fills Metal1 to Metal5 with KLayout's region operations, one process a layer
(``flow/fill.py metal``):

1. The free area is the fillable area above, but with a keep-off of 0.8 um from drawn metal in place
   of the rule's 0.42 um, snapped inward to the 5 nm drawing grid.
2. A grid of lines 0.42 um wide at a pitch of 5.42 um, from the die's origin, cuts it, so that no
   piece's bounding box exceeds 5.0 um.
3. Each piece is opened by 0.5 um, so that nothing narrower than 1.0 um remains.
4. A piece that the deck's Euclidean width check would still flag (two parts that meet across a
   short diagonal) or that holds a notch under 0.42 um is replaced by rectangles of its own area,
   each at least 1.0 um on both sides and 0.42 um from the others, the largest first.
5. Shapes that break the 0.42 um space among themselves (possible inside one grid cell) are
   dropped and put back one at a time where they keep it.

The rule values are typed with their rule names (layout rules, sections 5.16 to 5.18) and compared
at run time with the kit's rule table and with the output lines of its extra-rule deck; the fill
stops if they differ. Metal1 takes fill inside the rows, in the 3.34 um between the rails over
filler cells and wherever a cell leaves room; the rule against device layers over a cell does not
cover metal. TopMetal1 keeps the kit's fill macro, TopMetal2 gets none, and A1 merges A0's base fill
(Activ, GatPoly) unchanged: the base fill of this release is byte for byte that of 1.0, and the
layer comparison of A1 with A0 passes. A1 gets its own metal fill after its ECO routing; as A1's
Metal1 and TopMetal1 equal A0's, so do their fills.

Why 0.8 um. The keep-off sets both the density and the coupling to signal wires, whose side
capacitance to fill falls about as the inverse of the distance. On A0's routed layout a first form
of the generator (steps 1 to 3 only) was run at keep-offs of 0.42, 0.8 and 1.2 um. At 1.2 um Metal1 fell to 29% of the die,
because the 3.34 um between two rails no longer takes a 1 um shape, and Metal2 and Metal3 fell to
24.7% and 25.8% in their weakest window, at or below the 25% bar. At 0.8 um the finished fill keeps
every layer at 40.7% or more of the die and 32.5% or more of every window, and Metal5's 52% keeps clear of the 60% maximum, while the side
coupling per um of wire is about half that at 0.42 um.

``flow/fill.py merge`` checks every own fill shape against the rules (the own checks document, section
Metal fill rules, with its bad case) before it writes the filled GDS.

Shapes and time on A0 (``build/flow/fill/metal.log``):

::

   Metal1: free area 18.96% of the die, 44038 shapes covering 14.30% of the die, 48 s
   Metal2: free area 34.76% of the die, 52548 shapes covering 27.80% of the die, 112 s
   Metal3: free area 30.81% of the die, 42087 shapes covering 24.89% of the die, 31 s
   Metal4: free area 43.95% of the die, 55059 shapes covering 35.88% of the die, 26 s
   Metal5: free area 51.61% of the die, 60304 shapes covering 42.11% of the die, 8 s

The metal step with TopMetal1's macro passes takes about 3 minutes, against about 7 for the kit's
metal macro of release 1.0.

3. Timing with the new fill
---------------------------

The extraction reads the database, in which fill does not exist, so neither the flow's nor the
sign-off's parasitics see the fill, in 1.0 as in 1.1. ``make fill-coupling`` and ``make
a1-fill-coupling`` bound its effect as before: every signal wire's side facing fill within 1.5 um
on its own layer, and its overlap with fill on the layers above and below, turned into capacitance
to ground (oxide, the kit's nominal thicknesses and heights), which floating fill never exceeds;
that is added to a copy of the routed parasitics, and the layout tool times setup at the slow corner and hold
at the fast one, once with the routed parasitics alone and once with the fill's added. The bound
does not count the cells' own Metal1 (pins and internal nets) facing Metal1 fill, which sits at
least 0.8 um away; at that distance the side capacitance is about 0.02 fF per um of facing edge
(an estimate from the same formula, not measured).

.. list-table:: Fill-coupling bound, flow timing (layout tool, routed parasitics scaled per corner)
   :header-rows: 1

   * - figure
     - A0, routed
     - A0, 1.0 fill
     - A0, 1.1 fill
     - A1, routed
     - A1, 1.0 fill
     - A1, 1.1 fill
   * - capacitance added
     -
     - 4.37 pF on 26,390 nets
     - 32.73 pF on 48,725 nets, at most 64.1 fF on one
     -
     - 4.37 pF on 26,377 nets
     - 32.71 pF on 48,733 nets, at most 64.0 fF on one
   * - ``mclk`` setup, slow corner
     - +0.597
     - +0.588
     - +0.486
     - +0.597
     - +0.588
     - +0.486
   * - ``hclk`` setup, slow corner
     - +1.461
     - +1.455
     - +1.392
     - +1.461
     - +1.454
     - +1.391
   * - ``mclk`` hold, fast corner
     - +0.137
     - +0.137
     - +0.138
     - +0.137
     - +0.137
     - +0.138
   * - ``hclk`` hold, fast corner
     - +0.129
     - +0.129
     - +0.126
     - +0.129
     - +0.129
     - +0.126

The routed parasitics total 388.7 pF, so the new fill's bound adds 8.4% (1.1% for 1.0's fill). It
costs at most 111 ps of ``mclk`` setup and 70 ps of ``hclk`` setup in the flow's timing, on both
revisions, and moves hold by 3 ps or less. The sign-off margins of this release (``mclk``
+0.642 ns, ``hclk`` +1.467 ns, hold +0.122 ns at the fast corner) cover the bound with about 0.53 ns, 1.40 ns and 0.12 ns left.

4. Density run
--------------

``make density`` writes a scratch copy of each level's configuration with ``[decks] density =
true`` (``build/density/``) and runs sign-off's drc alone on it, each level with its own output
folder. The normal configurations keep density out, because TM2.c, the global TopMetal2 minimum,
can only be met by the chip. On both filled layouts every density rule passed but TM2.c, with the
main and extra rules clean as well (``make density`` therefore ends with ``SIGNOFF FAIL``, on TM2.c
alone, as it must). The deck's global figures (``drc/density.log``) and the drc lines:

::

   A0 (fyne_eq)
   Activ      Density % = 35.29%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 23.62%  [Min = 15.00%]
   Metal1     Density % = 41.63%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 40.77%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 40.69%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 49.44%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 52.15%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 32.25%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   LBE        Density % =  0.00%  [Max = 20.00%]

   A1 (fyne_eq_a1)
   Activ      Density % = 35.29%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 23.62%  [Min = 15.00%]
   Metal1     Density % = 41.63%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 40.76%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 40.68%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 49.43%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 52.14%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 32.25%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   LBE        Density % =  0.00%  [Max = 20.00%]

   each level:
   FAIL  drc          3 of 4 items passed
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1045.44, 525.42) in fyne_eq

These are the release build's runs (section 6); the working build's gave the same lines.

No density miss of the block's own layers remains, so ``signoff/pending`` stays empty.

5. Findings from reading release 1.0
------------------------------------

1. ``design.json`` claimed a goal of 6.0 cycles a symbol. It now claims the 8.0 that are built
   (three lanes, limit 8).
2. ``make signoff`` skipped an own check that the checkout lacked ("not in this checkout") and still
   passed. It now runs ``make own-checks`` and fails, with ``FAIL <target>: not in this checkout, so it
   cannot run``, on any check that it names and cannot find.
3. The floorplan check and the spare check counted spares differently (75.0 um and 3.81% against
   78.4 um and 3.51% at release 1.0). The floorplan check now takes its spare figures from the spare
   check's function, the specification's one definition: spare gates and flops, ties left out,
   against every non-physical standard cell, and the distance from every core point, every 2 um,
   to the nearest spare gate or flop. On the same DEF both now give the same figures; the floorplan
   check reads the stitched placement (3.66%, 78.4 um) and the spare check the final layout (3.51%,
   78.4 um), which the README quotes.
4. Equivalence. ``rtl`` is not a full proof: 442 of its 18,414 compare points on A0 and 440 of
   18,444 on A1, the lane multipliers' high bits (``high_i``), rest on 64 random runs of 20,000
   cycles. The chain proved in full is RTL to the
   synthesized netlist by the equivalence tool (``make equivalence``, and ``make a1-equivalence`` for
   A1 against the patched RTL), then the synthesized netlist to the final one by sign-off's
   ``equiv``. On the synthesized netlists of this release (the working build's, byte for byte equal to
   the release run's) the equivalence tool decided all 1,520 of 1,520 compare points
   of each revision (108 outputs, 1,232 SRAM pins and the rest) with no difference and none left
   undecided (``EQUIVALENT``, exit 0), and ``equiv`` proved 5,704 of 5,704 registers' next states,
   100 of 100 outputs and 1,232 of 1,232 SRAM inputs of each revision's final netlist equal to its
   synthesized one. Both steps hold ``scan_en`` and ``scan_mode`` at 0 and leave the scan outputs
   out; the scan flush covers the chains. The README's equivalence rows now say this.
5. The reset check's bad case printed the simulation's ``RESET X CHECK FAIL`` line bare. Its lines
   are now labelled ``bad case without reset, failure expected:``, and only ``RESET X BAD CASE PASS``
   or ``FAIL`` gives the case's verdict. The floorplan check's case, the broken scan chains and the
   spare check's two cases label their lines the same way (a commit after the release; their
   verdicts are unchanged; each was run again on the working build and passed).

6. Release run
--------------

From a clean checkout of commit 93028c3, with a read-only copy of the locked limits beside it,
``make signoff SIGNOFF_ARGS=--record`` (79 minutes) gave:

::

   SIGNOFF PASS fyne_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fyne_eq_a1: 30 passed; not applicable: rebuilt, levels, faults, record

with the floorplan check (spares 3.66% and 78.4 um at the stitched placement) and every own check
and bad case of both layouts passing, among them the spare check (3.51%, 78.4 um), the fill check's
bad case, A1's layer comparison (layers that differ: Via1 to Metal5, Metal2 to Metal5 fill included)
and its bad case. ``runs/signoff.csv`` came out byte for byte equal to release 1.0's, since neither
the sign-off's parasitics nor its power see fill. Then, on the same build:

- ``make density``: both levels as in section 4, TM2.c alone failing.
- ``signoff run --release`` on each level with its own output folder, one after the other (7 cores
  each):

  ::

     SIGNOFF PASS fyne_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
     SIGNOFF PASS fyne_eq_a1: 31 passed; not applicable: rebuilt, levels, faults

  with ``record`` 18 of 18 on each; above 10,000 cells a release leaves the kit's extra DRC rules
  out, which the whole run had passed.
- ``make views``: both revisions' views under ``build/views`` (the filled GDS, byte for byte each
  revision's filled GDS of this release, the LEF abstract, the netlist, Liberty and SPEF at the slow, typical
  and fast corners, each corner in a session of its own, and the SDC of the three modes). The LEF,
  netlist, Liberty and SPEF are written from the routed databases, which this release does not
  change; they were not compared file by file with 1.0's, whose build is not on this machine.

Lines of the whole run and of the density run are in ``runs/signoff_excerpt.txt``.
