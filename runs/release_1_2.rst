Release 1.2: the four-lane grade beside A0 and A1
=================================================

Release 1.2 is commit 3c28a42. It adds the four-lane speed grade ``fyne_eq_l4`` to the released
levels. A0 and A1 keep release 1.1's RTL and synthesized netlists (byte-equal, section 2), and each
level's sign-off figures equal the committed ones. No layout change was made for the release. The
release run is complete: on one build of a clean checkout of the release commit, ``make signoff``
passed on all three levels with their records compared, and ``signoff run --release`` gave SIGNOFF
PASS on A0, A1 and the grade, each with the same figures as in ``make signoff`` (section 2). This
record gives the release run's commands and verdicts, the grade's late-slot runs on its netlists,
its views, density and stricter antenna run, and what was not run.

1. Changes since the first full pass
------------------------------------

- The specification's limits for the grade now carry its frozen outline as a goal on
  ``die_area_um2`` (2,540,000 to 2,550,000 um2), and the level's configuration dropped its own copy.
- The late-slot bench runs on the grade's synthesized and final netlists (section 3), in
  ``make signoff`` and, for the synthesized netlist, in CI.
- ``make views`` checks the grade's LEF (section 4).
- The floorplan stage sets the netlist-derived size of a frozen outline before it prints it. Its
  DEF is unchanged (compared on the grade's floorplan).
- Documents: the specification states where the grade's AHB slave is placed and why; the integration
  notes give what differs for the grade; the first-pass record's sentence on the fill bound is
  corrected.

2. Release run
--------------

From a clean clone of commit 3c28a42, with ``build/`` a link to a new, empty folder under
/var/cache and the locked limits read-only beside the checkout:

.. code-block:: text

    make signoff                                                                    163 min, exit 0
    signoff run signoff/fyne_eq.toml --release --out build/signoff/release_fyne_eq -j 8         22 min
    make views                                                                        2 min, exit 0
    make released-netlists THREADS=4                                                  1 min, exit 0
    signoff run signoff/fyne_eq_a1.toml --release --out build/signoff/release_fyne_eq_a1 -j 8   21 min
    signoff run signoff/fyne_eq_l4.toml --release --out build/signoff/release_fyne_eq_l4 -j 8   25 min
    make density-l4 SIGNOFF_THREADS=4                         64 min, TM2.c alone fails (section 5)
    make strict-antenna-l4                                                           26 min, exit 0
    make strict-antenna-bad                                                                  exit 0

``make released-netlists`` ran beside the start of ``make signoff``, and ``make views`` beside A0's
``--release`` run, which followed ``make signoff``. A first try of the A1 and grade ``--release`` runs, of the density
run and of the stricter antenna run was stopped unfinished to free the cores and gave no verdict;
the four were then run again, to the end, on the same build, with A1's beside the density run and
the grade's beside the density and antenna runs. The sha256 of the build's netlists, final DEFs and
filled GDS listed below were taken after ``make signoff`` and again after the last of these runs,
and were equal, so all of them ran on the layouts that ``make signoff`` signed off. ``make
density-l4`` rebuilt nothing (its ``make l4-gds`` found the GDS up to date).

``make signoff`` ran without ``SIGNOFF_ARGS``, so each level's record check compared its figures
with ``runs/signoff.csv`` (18 of 18 on each). Its verdict lines:

.. code-block:: text

    SIGNOFF PASS fyne_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fyne_eq_a1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fyne_eq_l4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The same run passed the floorplan check of A0 and of the grade with their bad cases, every own
check and bad case of the three layouts (scan flush, reset check, spare check, feed points, fill
check), A1's own checks and layer comparison, the late-slot bench on the RTL in both simulators with
its two broken copies of the lane, and the netlist runs of section 3. Lines of the grade's
floorplan and spare checks:

.. code-block:: text

    PASS outline: core 2244.00 x 1122.66 um, width over height 2.00 (target 2.0, long edge south), frozen at 2244.00 x 1122.66 um for 4 tap banks
    PASS pins_clear: no south signal pin under the 2 macros at the south edge
    PASS scan_chains: mclk 1029/1029/1029/1029/1029/1029, hclk 191/191 flops, one clock a chain
    SCAN FLUSH PASS: 8 chains, 6556 flops
    PASS reach: 632249 core points every 2 um, (4.8, 3.8) to (2248.8, 1126.4): worst 77.1 um at (2136.8, 409.8) from spare group 70 (at most 80 um)
    PASS leaf: 0 of 292 spare flops on clock leaves that clock no functional flop

The ``--release`` runs on the same build, one at a time, each with its own ``--out``:

.. code-block:: text

    SIGNOFF PASS fyne_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults      (22 min)
    SIGNOFF PASS fyne_eq_a1: 31 passed; not applicable: rebuilt, levels, faults           (21 min)
    SIGNOFF PASS fyne_eq_l4: 30 passed; not applicable: frozen, rebuilt, levels, faults   (25 min)

Each ``--release`` run gave the same checks as the level's run in ``make signoff`` and the same
``figures:`` line (each pair of lines compared equal as text), with the record check at 18 of 18.
``drc`` passed 3 of 3 on each (A0 1,300 s, A1 1,274 s, the grade 1,486 s); at a release of over
10,000 cells the kit's extra rules are not run, as the run's note says, and density is not checked
(section 5 runs it). ``goals`` passed 4 of 4 on A0 and on the grade, whose die-area goal now comes
from the specification's limits, and 8 of 8 on A1. A1's ``frozen`` check passed 6 of 6 against A0's
layout.

``make released-netlists`` on the same checkout synthesized A0 and A1 in clones of release 1.1's
commit (93028c3) and of the release commit, and found both netlists byte-equal::

    byte-equal: synth/lanes3/fyne_eq.v of 93028c3 and 3c28a42
    byte-equal: a1/build/synth/lanes3/fyne_eq.v of 93028c3 and 3c28a42

No layout of an earlier run was kept on this machine, so the layouts were compared with earlier
runs only through the record check's figures. The release build's files, for later comparison
(``sha256sum``, paths under ``build/``):

.. code-block:: text

    a22d5ed3645dbec1036f84c1be1d967711974c999f2763184915608e33b358b9  synth/lanes3/fyne_eq.v
    d3ec060e83f7719ab8db948a4cc8cd5a420ca5159da1c93478bdea2a12a83830  a1/build/synth/lanes3/fyne_eq.v
    4a71b318c941bcc510d31e12b59de8f62cbfc3d793742eaef07914a0f818ff6b  synth/lanes4/fyne_eq.v
    b4ee6779bda579dcf54b752ce6ea70ff191820a9738098d9ba358d92b2afb7a7  flow/final.def
    3058d85984a7acfaf81f8f9d640525af0c59cfc6aac1bd677a3bd27b9b976cb8  a1/flow/final.def
    f1bb3a644a359401149e4479e6d21fce82230b8cf4f511f40892cb719b855ab5  l4/flow/final.def
    0230e54d998dd2ce0b48f80d2da18b7289f2b383dab74cf0b3ed1e39201c22ae  flow/filled.gds
    f8091e17d937f7b2446b1c5c66df3caf6bd2d8c9f4b39cf451b03315b83bbbff  a1/flow/filled.gds
    a6a0fedc505ef31bf1c131a83833d6dcecdfd5c65c327c7cb8eecfe8dbf9dda8  l4/flow/filled.gds

3. Late slots on the grade's netlists
-------------------------------------

Review row R39's bench (``tests/four_lane/late_slot_tb.sv``) reads only the block's ports, so it
runs unchanged on the netlists with the kit's cell models (without timing) and the SRAMs' functional
models in the four-state simulator. A random start draws every register and SRAM word of
``fyne_eq``, and the start's number is also the bench's seed, which sets ``hclk``'s phase.
``make l4-late-slot-netlists`` in the release run:

.. code-block:: text

    PASS synth netlist, unknown start, seed 1  SUMMARY late slot: 3277 comparisons, 0 errors  (3 s)
    PASS synth netlist, random start 1, seed 1  SUMMARY late slot: 3277 comparisons, 0 errors  (201 s)
    PASS synth netlist, random start 2, seed 2  SUMMARY late slot: 3277 comparisons, 0 errors  (191 s)
    PASS synth netlist, random start 3, seed 3  SUMMARY late slot: 3277 comparisons, 0 errors  (202 s)
    PASS final netlist, unknown start, seed 1  SUMMARY late slot: 3277 comparisons, 0 errors  (3 s)
    PASS final netlist, random start 1, seed 1  SUMMARY late slot: 3277 comparisons, 0 errors  (299 s)
    PASS final netlist, random start 2, seed 2  SUMMARY late slot: 3277 comparisons, 0 errors  (366 s)
    PASS final netlist, random start 3, seed 3  SUMMARY late slot: 3277 comparisons, 0 errors  (366 s)

The eight runs' NOTE lines give the same landing of the window writes in each: of 28 writes, 8 were
first used by the late slot (they landed before its read), 11 by the slot after it and 9 by the slot
after that.

The bad case writes a copy of each netlist in which the gate driving bit 28 of lane 1's
``tap_word`` takes another function with the same pins, and runs it from unknown state
(``make l4-late-slot-netlists-bad``):

.. code-block:: text

    bad case synth netlist (sg13g2_o21ai_1 _090487_ made sg13g2_a21oi_1), failure expected: SUMMARY late slot: 2605 comparisons, 114 errors
    BAD CASE PASS synth netlist: the bench failed on the broken gate
    bad case final netlist (sg13g2_buf_1 rebuffer10358 made sg13g2_inv_1), failure expected: SUMMARY late slot: 2605 comparisons, 114 errors
    BAD CASE PASS final netlist: the bench failed on the broken gate

A run from a random start took 191 to 366 s on this machine (four runs side by side), against 3 s from unknown state, since the simulator
runs the drawn part at plain pace. The sign-off's own gate-level runs (``gatesim``, 24 of 24) cover
the top-level testbench's runs, which hold no late slot with a window write.

4. Views
--------

``make views`` wrote the GDS, LEF, netlist, Liberty and SPEF of each corner and the SDC of each mode
for the three levels under ``build/views``, each corner's timing view in a session of its own. On
the grade's fast view the ``cell_rise`` and ``cell_fall`` tables of ``hrdata[0]`` span 0.54 to
1.32 ns, against 1.36 to 3.09 ns on the slow one, so the fast view keeps the fast corner's delays. The LEF check
(``make l4-check-lef-pins``) compares the grade's LEF with the outline and pin groups in the
integration notes (section Four-lane speed grade), the spacing and layers in the specification
(section Pins at four lanes) and the final DEF:

.. code-block:: text

    outline 2253.60 x 1130.22 um and 228 signal pins in 7 groups as the specification gives, equal to the final DEF
    LEF PINS PASS
    bad case: irq moved from x 735.36 to 735.84
    FAIL hsel to irq at x 40.32 to 735.84, the specification gives 40.32 to 735.36
    FAIL LEF and final DEF differ at 1 pins: irq
    LEF PINS BAD CASE PASS: the moved pin fails

5. Density and stricter antenna run of the grade
------------------------------------------------

``make density-l4 SIGNOFF_THREADS=4`` ran the sign-off's ``drc`` with the kit's density rules on the
grade's filled GDS of the release build (a scratch copy of its configuration, its own ``--out``), in
64 minutes beside the other runs. Every rule passed but TM2.c, TopMetal2's global minimum, which only
the chip can meet, so the run ends in SIGNOFF FAIL with ``drc`` at 3 of 4 and make's exit status 2,
as on the first full pass. The figures equal the first pass's:

.. code-block:: text

    Activ      Density % = 35.27%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 23.52%  [Min = 15.00%]
    Metal1     Density % = 41.55%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 40.57%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 40.32%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 47.08%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 48.42%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 32.15%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    FAIL  drc          3 of 4 items passed, 3820 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1126.80, 565.11) in fyne_eq

The grade's sign-off configuration keeps density out for that reason, as A0's and A1's do.

The stricter antenna deck (the kit's antenna rules without diode credit), ``make
strict-antenna-l4``, ran to the end on the grade's filled GDS of the release build, and its failing
case (an inverter with a long input wire) failed as required:

.. code-block:: text

    31 antenna rules run on filled.gds (fyne_eq)
    STRICT ANTENNA PASS: no marker
    STRICT ANTENNA BAD CASE PASS: the long input wire fails the deck

6. Not run or not checked
-------------------------

- The grade's one-step proof of its stitched netlist against the RTL (``make l4-equivalence-placed``)
  was not rerun; the two-step chain of the first pass stands, and the sign-off's ``equiv`` passed.
- The fill-coupling bounds of the three levels were not rerun, since no layout changed.
- ``make density`` was not rerun on A0 and A1, whose filled GDS are unchanged since release 1.1.
- The stricter antenna deck was not rerun on A0's and A1's layouts, which are unchanged since it
  passed on them after release 1.1.
- An earlier version of this record listed as not looked into that the grade's global-route log
  ends with 20 tracks over the adjusted capacity on 19 gcell edges, where the first-pass record
  counts 11. Read in full, the log (``build/l4/flow/10_global_route.log``) gives 20 tracks on 19
  edges at the end of the first global route, and, after the stage's design, setup and hold repair,
  11 tracks on 11 edges, all with free tracks, at the end of its incremental route, whose congestion
  file the stage keeps (six antenna diodes follow). That last figure is the first-pass record's, so
  the two agree. The detailed router ended with no violation.
- The inside of the kit's SRAM macros is not checked, as before.
