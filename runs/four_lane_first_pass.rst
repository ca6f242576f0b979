Four-lane grade: first full pass
================================

``fyne_eq_l4`` is A0's RTL at four lanes (one symbol per six cycles, six SRAMs) with a layout of its
own. This pass took it from synthesis to a routed, filled GDS and one whole sign-off run. Every
figure below comes from the flow's own reports in ``build/l4/flow`` of the commit named in the README,
unless a section names another run.

Synthesis and outline
---------------------

The flat synthesis at four lanes (``make l4-synth``) gave 51,523 cells and 6 SRAMs, with 6,264
registers and 734,713 um2 of cells, against 45,817 cells at three lanes. The specification's section
on the four-lane grade breaks the count down by unit. It is 61% above the unit estimate of the
architecture, for the reasons that the three-lane build has (lanes of about 6,000 cells and the
carrier path's multipliers), and within the limits' ``cells`` setting of 64,000.

The floorplan stage counts the flops at their scan size, 825,866 um2 of cells and 484,043 um2 of
macros, which at 52% and 2:1 gives a core of 2244.00 x 1122.66 um (297 rows) and a die of
2253.60 x 1130.22 um (2,547,064 um2). That outline is now frozen in ``flow/settings.tcl`` and in the
specification, and the level's sign-off configuration holds the die area to 2.54 to 2.55 mm2.

Placement
---------

The macros went where the plan puts them (TB0 and TB1 in the north row facing south, TB2 and TB3 at
30% of the core height facing north, the pilot buffers abutted in the south-east strip) and the pins
in A0's order, the stream groups ending 22.56 um short of pilot buffer 0. The first placement, with
the flow as it stood for the three-lane build (``make place LANES=4`` at commit 9db3059), missed
``mclk`` by 2.064 ns with 33 failing ends. Its worst path ran from ``u_error.err_magnitude[1]`` to
``u_lock_monitor.lock_loss_count[3]`` through two weak gates with long loads::

    2    0.139    0.195    0.186    0.564 v rebuffer6093/Y (sg13g2_inv_4)
    1    0.136    2.049    1.785    2.349 ^ _053719_/Y (sg13g2_o21ai_1)
    1    0.137    1.155    1.684    4.033 v _053720_/Y (sg13g2_nor2_1)
    ...
                                    -2.064   slack (VIOLATED)

The error unit's flops stood above lane 3's tap bank (y 500 um), these two gates below it (y 333)
and above it again (y 484): with no lower east bank the three-lane build had left the carrier loop
one open region east of the centre, and at four lanes TB3 split that region, so the placer spread
the loop on both sides of the bank and its paths crossed it twice. The lanes, in turn, took the
middle of the north half.

The fix puts the units where the plan draws them, for global placement only (``flow/place.tcl``,
four tap banks only): the delay lines, slot timer, lane adder and carrier loop are fenced into the
centre column between the channels' mouths, and the FLL between the pilot buffers and TB3. Cells
without a unit name join the unit that most of their neighbours belong to
(``flow/picture_groups.py --regions``). The fences are removed before timing repair and legalization.
A first try also fenced the AHB slave and bridge under TB2. It placed well (+0.360 ns) but the global
route overflowed 100 gcell edges by 111 tracks, nearly all in a column at x 756 to 792 um, y 144 to
345 um, at the fence's east edge, where the bridge's captured status and the window read data cross
to the rest of the block. Without that fence the AHB slave settles under the east part of TB2
and along the south-middle, next to its pins but not wholly under TB2 as the plan draws it, and the
overflow fell to 11 edges. That intermediate try was not committed.

.. list-table::
   :header-rows: 1

   * - placement
     - ``mclk`` setup, ns
     - TNS, ns
     - ``hclk`` setup, ns
     - global-route overflow
   * - no fences (the three-lane flow)
     - -2.064
     - -51.521
     - +1.577
     - not routed
   * - centre, FLL and AHB fenced
     - +0.360
     - 0
     - +1.829
     - 100 edges, 111 tracks
   * - centre and FLL fenced (kept)
     - +0.454
     - 0
     - +1.582
     - 11 edges, 11 tracks

All placement figures are at the slow corner with the scan flops and clock gates in place, the
func mode's OCV derates of 5% and its setup uncertainty, and ideal clocks.

Stages to the routed database
-----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - ``mclk`` setup, ns
     - ``hclk`` setup, ns
     - hold, ns (fast)
     - other
   * - placed
     - +0.454
     - +1.582
     - ideal clocks
     - 53% of the core
   * - spares and scan chains stitched
     - +0.604
     - +1.706
     - ideal clocks
     - 292 spare groups, eight chains (6 x 1,029 on ``mclk``, 2 x 191 on ``hclk``)
   * - clock trees
     - +0.467
     - +1.658
     - +0.100
     - 49 spare flops moved onto functional leaves
   * - global route
     - +0.640
     - +1.348
     - +0.100
     - 11 gcell edges over the adjusted capacity by one track each, all with free tracks; 18
       antenna diodes
   * - detailed route (extracted)
     - +0.298
     - +1.343
     - +0.062
     - 470, 32, 4, 0 violations in the router's passes; 0 antenna violations
   * - ECO round
     - +0.299
     - +1.343
     - +0.134
     - 812 hold buffers and 70 resized cells; 0 ends failing or inside the 0.10 ns hold margin;
       worst SRAM input hold 0.134 ns at the fast corner

The clock tree stage had to split one leaf: every free-running ``hclk`` leaf was full, and 15 spare
groups lie beside the register file, so a twin of one leaf buffer now drives half of its flops and
the spare flop (``flow/cts.tcl``). The same stage also removed each emptied clock net once only, where
two spare-only leaves hung on one parent.

Congestion
----------

``make l4-congestion-map`` routes the clock-tree placement again with the flow's layer adjustments
and writes the global router's map (``doc/congestion_l4.png``) and the use of the adjusted capacity
in 30 um bands:

.. code-block:: text

    band (30 um deep)                                           gcells   mean %    max %  >100%
    south edge, whole width                                       1252     61.9    100.0      0
    g_lane[0].u_lane.bank.memory, pin edge (south)                 288     65.0     91.2      0
    g_lane[1].u_lane.bank.memory, pin edge (south)                 288     62.9     82.4      0
    g_lane[2].u_lane.bank.memory, pin edge (north)                 288     76.8    100.0      0
    g_lane[3].u_lane.bank.memory, pin edge (north)                 288     71.4     94.1      0
    u_fll.buffers[0].pilot_buffer.memory, pin edge (north)         171     79.2    100.0      0
    south edge under u_fll.buffers[0].pilot_buffer.memory          114     50.6     64.7      0
    u_fll.buffers[1].pilot_buffer.memory, pin edge (north)         168     72.2     91.2      0
    south edge under u_fll.buffers[1].pilot_buffer.memory          112     47.5     60.0      0

The south edge is busy (62% on average) but reaches 100% nowhere, and the strip under the pilot
buffers carries half its capacity, since no boundary net runs there. The pin edges of the lower
banks and of pilot buffer 0 are the fullest bands (77 to 79% on average), where the lanes' and the
FLL's logic meets the SRAM pins. The flow's own global route put its 11 overflowing edges in two
places, none of them on the south edge: at x 1361 to 1397 um, y 497 to 533 um, the centre fence's
east side just above TB3's north-west corner (the tightest area, 108% of what detailed routing can
fill), and at x 1483 to 1490 um, y 144 to 194 um, between pilot buffer 0 and the FLL. The router
cleared every violation in four passes.

Sign-off
--------

One whole ``signoff run signoff/fyne_eq_l4.toml -j 8`` on this layout (28 minutes, most of it the
kit's DRC deck) passed every check but ``record``, which had no row to compare with yet::

    PASS  slack        57 of 57 items passed, 217 s
    PASS  power        4 of 4 items passed, 387 s
    PASS  ir           2 of 2 items passed, 565 s
    PASS  lvs          11 of 11 items passed, 624 s
    PASS  drc          3 of 3 items passed, 1704 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fyne_eq_l4: run once with --record, and commit it
    SIGNOFF FAIL fyne_eq_l4 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The failing class was therefore the record alone, a missing row and no miss of the layout. A second
whole run with ``--record`` wrote the grade's figures to ``runs/signoff.csv``
(section Record run below). The first run's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - first pass
   * - ``mclk`` setup, func, slow corner
     - at least 0
     - +0.297 ns (lane 2's SRAM read data into its capture flop)
   * - ``hclk`` setup, func, slow corner
     - at least 0
     - +1.365 ns
   * - hold, fast corner
     - at least 0
     - ``mclk`` +0.113 ns, ``hclk`` +0.123 ns
   * - shift and capture, slow corner
     - at least 0
     - +0.402 ns (the max-delay bound from the resets)
   * - clock latency and skew
     - port skew at most 0.5 ns
     - ``mclk`` mean arrival 1.760 ns at the slow corner, port-register skew 0.058 ns
   * - electrical, antennas, routing
     - no violation
     - none
   * - DRC, LVS
     - none, clean
     - 0 markers on the filled GDS, clean (163,779 instances, 63,918 nets)
   * - static IR drop
     - at most 3% a rail
     - 0.067% (``VDD``), 0.075% (``VSS``), fed at the chip's strap crossings
   * - power at the workload, typical corner
     - reported
     - 79.7 mW (clock 12.2 mW, SRAMs 25.9 mW)
   * - throughput
     - at most 6 cycles a symbol, at most 24 for cycles times lanes
     - 6 and 24
   * - die area
     - the frozen outline
     - 2,547,064 um2
   * - equivalence
     - final netlist against the RTL
     - ``equiv`` (synthesized to final) passes; ``rtl`` passes but leaves 517 of 20,402 compare
       points to random cycles; the equivalence tool proved the RTL against the synthesized netlist
       (1,849 of 1,849 points, 17 s) and against the stitched netlist (1,841 of 1,841, 983 s on four
       threads), none undecided, and the synthesized against the stitched netlist register by
       register (20,633 points, one second)
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 99.7% lines, 99.6% branches; 29 of 30 and 19 of 20

Power came out 7% under the specification's estimate of 85.5 mW, and under the 90 to 100 mW that
the grid and the drop check were planned for.

The one-step proof of the stitched netlist against the RTL is slow because the layout's repairs
reshape the datapath's adders, where the synthesis hints no longer guide the search. A CI run on a
loaded machine (a whole ``make signoff`` beside it) left 179 compare points of the lane adder,
rotator and error sums undecided after 1,800 s. CI therefore proves the stitched netlist in two
steps: the RTL against the synthesized netlist, then the synthesized against the stitched one
register by register, with the scan outputs and the 292 spare flops taken off
(``make l4-equivalence l4-equivalence-stitched``). The bad case breaks one NAND2 of the stitched
copy into a NOR2, and the tool names that gate.

Record run
----------

A second whole run on the same layout, ``signoff run signoff/fyne_eq_l4.toml -j 8 --record``, wrote
the grade's 16 figures to ``runs/signoff.csv`` and passed every other check with the same figures::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fyne_eq_l4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Later runs compare with those rows. No item of the grade is pending.

Fill and timing
---------------

The extraction does not see the metal fill, which exists in the GDS alone. The grade's own bound,
computed on its routed layout and fill by the method of the three-lane build (``make l4-fill-coupling``,
every fill shape taken as grounded and its coupling added to the nets beside it), adds 37.2 pF to
55,207 nets and moves the flow's timing as follows, so the sign-off margins cover it:

.. code-block:: text

    fill coupling: routed: mclk setup 0.299 ns at g_lane[2].u_lane.bank.a_rdata[4]$_DFF_PP0_/D, slow corner
    fill coupling: routed: hclk setup 1.343 ns at u_ahb_regs.hrdata[20]$_DFFE_PN0P_/D, slow corner
    fill coupling: with fill: mclk setup 0.241 ns at g_lane[2].u_lane.bank.a_rdata[4]$_DFF_PP0_/D, slow corner
    fill coupling: with fill: hclk setup 1.280 ns at u_ahb_regs.hrdata[28]$_DFFE_PN0P_/D, slow corner
    fill coupling: with fill: mclk hold 0.136 ns at g_lane[1].u_lane.tap_entries[1].word[13]$_DFF_PP0_/SCD, fast corner
    fill coupling: with fill: hclk hold 0.133 ns at u_cdc_bridge.window_hold_wdata[30]$_DFFE_PP_/D, fast corner

Own checks
----------

``make l4-check-floorplan l4-own-checks`` on the same layout: the floorplan check passed every item
(outline frozen at 2244.00 x 1122.66 um, no south pin under an edge macro, chains of 6 x 1,029 and
2 x 191 flops, 292 spare groups, farthest point 77.1 um, 3.93% of cell area) and its bad case failed
``pins_clear`` as it must. Scan flush passed on all eight chains (6,556 flops) and its broken case
failed on chains 2 and 5 only. The four-state reset check passed at four lanes, and failed without
a reset. The spare check passed. Its own-leaf bad case first failed two items instead of one: the
copied leaf buffer's pin had been written after the net's properties, which the four-lane DEF keeps
on the net's first line. With that fixed in ``scripts/check_spares.py`` it fails ``leaf`` alone on
both grades. The feed points' bad case (a strap above the TopMetal1 straps' ends, in a table of its
own for this grade) and the fill check's bad case passed. The late-slot bench and its two broken
copies passed (``make late-slot late-slot-bad``).

Density run
-----------

``make density-l4`` ran the kit's density rules on the grade's filled GDS (a scratch copy of its
configuration with density on, sign-off's drc alone, its own output folder). Every rule passed but
TM2.c, TopMetal2's global minimum, which only the chip can meet, as on both three-lane revisions:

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
    FAIL  drc          3 of 4 items passed, 1759 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1126.80, 565.11) in fyne_eq

The grade's normal configuration keeps density out for that reason, as A0's does. A row for TM2.c in
signoff/pending would match nothing in the normal runs, which sign-off refuses, so the miss is
recorded here and in the README.

Not checked
-----------

- The late-slot bench runs on the RTL only; the sign-off's gate-level runs take the top bench's
  twelve runs, none of which holds a late slot with a window write.
- The inside of the SRAM macros, and the stricter antenna deck, were not run on this layout.
