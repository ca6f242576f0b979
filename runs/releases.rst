Release history
===============

Each release of Fyne-EQ is one commit. We rebuild it from a clean checkout with ``make signoff`` and
run ``signoff run --release`` on that build: on every level up to release 1.2, and from release 1.3
on each level whose netlist, final DEF or filled GDS differs from the last release's. Release 1.0
held A0 (``fyne_eq``) and its metal-only respin A1 (``fyne_eq_a1``), release 1.1 added metal fill to
both, release 1.2 added the four-lane speed grade ``fyne_eq_l4``, and release 1.3 added the grade's
A1 stepping ``fyne_eq_l4_a1``, a metal-only ECO on the grade's routed database. The README gives the
figures of release 1.3.

Release 1.3
-----------

Release 1.3 is commit d07b927. It releases the grade's A1 stepping beside A0, A1 and the grade,
which are release 1.2's: in the release build, their synthesized netlists, final DEFs and filled GDS
have the SHA-256 that the release 1.2 record lists (``make released-levels``, 9 of 9 equal), so
release 1.2's ``--release`` verdicts stand for them. From a clean checkout of the commit, one ``make
signoff`` (281 minutes, records compared) rebuilt the four levels from the RTL, checked the
grade against release 1.2's files ahead of the stepping's ECO, and ran the floorplan checks, every
own check and bad case of the four layouts, both steppings' layer comparisons and equivalence
chains, and the late-slot bench on the RTL and netlists of both four-lane levels; all of them passed.
On the same build, ``signoff run --release`` on the stepping repeated its verdict with the same
figures.

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - ``signoff run --release``
   * - ``fyne_eq``
     - SIGNOFF PASS, 30 passed
     - release 1.2's (files unchanged)
   * - ``fyne_eq_a1``
     - SIGNOFF PASS, 31 passed
     - release 1.2's (files unchanged)
   * - ``fyne_eq_l4``
     - SIGNOFF PASS, 30 passed
     - release 1.2's (files unchanged)
   * - ``fyne_eq_l4_a1``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed

``make views`` built the hand-off views of the four levels, and the stepping's LEF matched the
grade's frozen outline and pins. On the same build, ``make density-l4-a1`` passed every density rule
of the kit except TM2.c, and the stricter antenna deck gave no marker on the stepping. signoff/pending
and tb/pending are empty. The run record is `release_1_3.rst <release_1_3.rst>`__, the stepping's
build record is `l4_a1_respin.rst <l4_a1_respin.rst>`__, and the sign-off lines are in
`signoff_excerpt.txt <signoff_excerpt.txt>`__.

Changes since release 1.2 (commit 3c28a42): the stepping, with its patch at four lanes, ECO, own
checks and sign-off configuration; the ECO's check of its base against release 1.2's files; ``make
signoff`` over four levels; the late-slot bench on A1 at four lanes; CI with the levels side by side;
a short README, with this history moved here. The run record's section 1 lists them.

Release 1.2
-----------

Release 1.2 is commit 3c28a42. It releases the four-lane grade beside A0 and A1, whose RTL and
synthesized netlists are those of release 1.1. From a clean checkout of the commit, one ``make
signoff`` (163 minutes, records compared) rebuilt the three levels from the RTL. It ran the floorplan
check, every own check and bad case of the three layouts, A1's layer comparison, and the late-slot
bench on the grade's RTL and on its synthesized and final netlists, and all of them passed. On the
same build, ``signoff run --release`` repeated the verdicts of ``make signoff``, each with the same
figures.

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - ``signoff run --release``
   * - ``fyne_eq``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - ``fyne_eq_a1``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - ``fyne_eq_l4``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed

``make views`` built the hand-off views of the three levels, and the grade's LEF matched the outline
and pins frozen in the specification and the integration notes. On the same build, ``make
density-l4`` passed every density rule of the kit except TM2.c (TopMetal2's global minimum, which is
the chip's), and the stricter antenna deck gave no marker on the grade. signoff/pending and
tb/pending are empty. The run record is `release_1_2.rst <release_1_2.rst>`__, and the sign-off lines
are in `signoff_excerpt.txt <signoff_excerpt.txt>`__.

Changes since release 1.1 (commit 93028c3):

- The four-lane grade, with its own floorplan, layout and sign-off (section Four-lane speed grade).
  Its frozen outline is now a goal of the specification's limits (die area 2,540,000 to 2,550,000
  um2), which the level's configuration no longer repeats.
- The late-slot bench of review row R39 runs on the grade's synthesized and final netlists, from
  unknown state and from three random start states each, with the kit's cell and SRAM models. It
  fails on a copy of each netlist with one broken gate in lane 1's tap path (``make
  l4-late-slot-netlists`` and ``make l4-late-slot-netlists-bad``). Both are part of ``make
  signoff``, and CI runs the synthesized netlist.
- ``make views`` checks the grade's LEF against its frozen outline and pins, with a bad case.
- The specification states where the grade's AHB slave is placed and why, with each AHB pin group's
  distance to its registers (``make l4-ahb-placement``). The integration notes give what differs
  for the grade: outline, pins, straps, insertion delay at every corner, power, ``ID``, function,
  and why a chip holds only one grade.
- A0 and A1 are unchanged. On the release build, ``make released-netlists`` found their synthesized
  netlists byte for byte those of release 1.1, and each level's record check found its sign-off
  figures equal to the committed ones (18 of 18). The run record lists the SHA-256 of each level's
  netlist, routed DEF and filled GDS from the release build.

Four-lane speed grade
---------------------

``fyne_eq_l4`` is A0's RTL built with four lanes: one symbol per six cycles (22.9 Mbaud), four tap
banks and two pilot buffers, with a layout of its own. The top takes its lane count from the define
``FYNE_EQ_LANES``, which ``design_l4.json`` sets to 4, so the bench, coverage, mutants and
gate-level runs of this level see four lanes. Without the define the sources build three lanes, and
A0's and A1's synthesized netlists are byte for byte those of release 1.1 (``make
released-netlists``). Every layout target runs for the grade as ``make l4-TARGET``, into
``build/l4``. The grade is the new level of release 1.2.

The four-lane floorplan is the plan's. TB0 and TB1 lie north, TB2 and TB3 in a lower row facing
north, lanes 0 and 2 in the west channel and 1 and 3 in the east, the datapath and carrier loop in
the centre column, and the FLL between TB3 and the pilot buffers. The pins keep A0's order, with no
pin under a macro. `doc/layout_levels.png <../doc/layout_levels.png>`__ shows A0's routed layout
above and the grade's below, at one scale (``make layout-picture``).

The following was closed in the first full pass. Its figures come from the layout built by the flow
of commit a081532, which later commits leave unchanged, and its run record is
`four_lane_first_pass.rst <four_lane_first_pass.rst>`__.

- Synthesis gave 51,523 cells and 6 SRAMs, against 45,817 at three lanes. The outline, derived at
  52% and 2:1, is frozen at a die of 2253.60 x 1130.22 um (2,547,064 um2) and a core of 2244.00 x
  1122.66 um. The pin positions are frozen with it (specification, section Four-lane speed grade).
- Unguided, the placement put the carrier loop on both sides of TB3, and ``mclk`` missed by 2.064
  ns. Fencing the datapath and carrier loop into the centre column and the FLL above the pilot
  buffers, for global placement only, gave +0.454 ns placed. Global routing left 11 gcell edges over
  the adjusted capacity by one track, none on the south edge, and the router ended clean.
- One whole sign-off run on the filled GDS passed 29 checks and failed only ``record``, which had no
  row for the new level. A second whole run with ``--record`` wrote that row and gave SIGNOFF PASS
  fyne_eq_l4 with 29 passed. Its figures were ``mclk`` setup +0.297 ns and ``hclk`` +1.365 ns (slow
  corner), hold +0.113 ns (fast corner), DRC 0, LVS clean, antennas 0, drop 0.075%, 79.7 mW at the
  workload, 6 cycles a symbol with 4 lanes, coverage 99.7% and 99.6%, and mutants 29 of 30 and 19 of
  20. The floorplan check (with its bad case for R40's pins under a macro), scan flush, reset check,
  spare check and their bad cases passed on the same layout, as did the late-slot bench of review
  row R39 and its broken copies.
- One ``make signoff`` from a clean checkout of commit e8e10c4 (137 minutes, records compared)
  rebuilt the three levels and gave SIGNOFF PASS fyne_eq (30 passed), SIGNOFF PASS fyne_eq_a1 (31
  passed) and SIGNOFF PASS fyne_eq_l4 (30 passed), with every floorplan and own check. A0 and A1
  therefore still stood as released, and the grade's layout came out byte for byte that of its first
  pass (`signoff.rst <signoff.rst>`__, seventh run).
- CI runs the grade's function checks, the late-slot bench, synthesis, and the flow to the stitched
  placement with the floorplan check and ``signoff run --early``. It proves the last (stitched)
  netlist in two steps. The equivalence tool proves the RTL equal to the synthesized netlist, with
  every point decided, and the synthesized netlist is then compared with the stitched one register
  by register (``make l4-equivalence-stitched``, with the spare flops taken off and a bad case with
  one gate broken). The one-step proof of the stitched netlist against the RTL (``make
  l4-equivalence-placed``) passed once in 983 s but ran out of its half hour in a CI run on a loaded
  machine, so CI does not use it.

The kit's density rules on the grade's filled GDS (``make density-l4``, release 1.2 run) pass every
rule except TM2.c, TopMetal2's global minimum, which is the chip's, as on A0 and A1. The AHB slave is
not fenced. Its registers lie under the east part of TB2 and along the south-middle, east of its
pins, and not wholly under TB2 as the three-lane plan has it, because a fence there overflowed
global routing along the fence's east edge (specification, section AHB slave at four lanes). The
grade shares A0's surviving mutants and the open items below.

Release 1.1
-----------

Release 1.1 is commit 93028c3. It fills Metal1 to Metal5 to the kit's density rules, and nothing
else of the layout changes. From a clean checkout of it, one ``make signoff
SIGNOFF_ARGS=--record`` rebuilt A0 from the RTL to its filled GDS and built A1 from A0's routed
database. It gave SIGNOFF PASS fyne_eq (29 passed) and SIGNOFF PASS fyne_eq_a1 (30 passed), and the
floorplan check and every own check of both layouts passed. The kit's density rules (``make
density``, on scratch copies of both configurations) then passed on both filled layouts except
TM2.c, the global TopMetal2 minimum, which only the chip can meet. ``signoff run --release`` on both
levels of the same build gave SIGNOFF PASS fyne_eq (30 passed) and SIGNOFF PASS fyne_eq_a1 (31
passed), with the record check, and ``make views`` rebuilt the hand-off views of both revisions.
There was no pending item.

The run record is `release_1_1.rst <release_1_1.rst>`__. It gives the density of each layer and
window at the ceiling, at 1.0 and at 1.1, and the timing bound of the fill before and after. The
sign-off lines are in `signoff_excerpt.txt <signoff_excerpt.txt>`__ and the figures of both levels
in `signoff.csv <signoff.csv>`__. Later commits added documents, a picture of the fill, labels on the
bad cases' output and a make fix for ``a1-fill-coupling``. The RTL, layout and sign-off
configuration stayed those of the release.

Changes since release 1.0 (commit fabc853):

- Metal1 to Metal5 take fill shaped to the free area (``flow/metal_fill.py``). The fill takes every
  place at least 0.8 um from the layer's drawn metal, inside the rows between the rails too, cut
  into shapes of 1 to 5 um at 0.42 um spacing. The kit's rule values are checked at run time, and
  each shape is checked against the rules before the filled GDS is written. Global density went from
  19.3 to 28.0% to 40.7 to 52.2%, and the weakest 800 um window from 15.0% to 32.5%. Activ, GatPoly
  and TopMetal1 keep the kit's macro fill, TopMetal2 gets none, and A1 merges A0's base fill
  unchanged. `doc/fill_detail.png <../doc/fill_detail.png>`__ shows 60 x 30 um of A0's filled GDS,
  Metal1 above Metal2, with drawn metal grey and fill orange (``make layout-picture``).
- On each revision only the metal fill of Metal1 to Metal5 differs from 1.0, so the masks that
  change are Metal1, Metal2, Metal3, Metal4 and Metal5, for A0 and for A1 (a layer-by-layer
  comparison of the filled GDS of 1.0 and 1.1). Between A0 and A1 the layers that differ are still
  Via1 to Metal5, because Metal1's fill is the same in both.
- The extracted parasitics do not see the fill. Its bound, with the fill taken as grounded, adds
  8.4% of wire capacitance and costs at most 111 ps of ``mclk`` setup in the flow's timing (9 ps with
  1.0's fill). The sign-off margin of +0.642 ns covers it.
- ``make signoff`` fails when an own check is missing instead of skipping it. The floorplan check
  takes its spare figures from the spare check, so both give one figure for one layout. Bad cases
  label their expected failures, the fill's rule check has a bad case, and ``design.json`` claims
  the 8 cycles a symbol that are built.

Release 1.0
-----------

Release 1.0 (commit fabc853) passed the same way, with the kit's fill macro on every metal and
Metal1 to Metal5 short of the density minimums (`a1_respin.rst <a1_respin.rst>`__,
`signoff.rst <signoff.rst>`__).

The A1 respin
-------------

The RTL is frozen (the specification's section on RTL freeze, which also gives the pin order), and
A1's RTL is A0's with ``eco/fyne_eq_a1.patch``. A1's layout is a metal-only ECO on A0's routed
database. It rewires 19 spare gates and no spare flop, and only Via1, Metal2, Via2, Metal3, Via3,
Metal4, Via4 and Metal5 differ from A0. `doc/layout_a1_eco.png <../doc/layout_a1_eco.png>`__ shows
the ECO's nets and the cells on them. After release 1.0 the patch gained the review's remaining A1
tests (the ``hresetn`` and ``mrst_n`` cases of the ``slip`` run, the case ``slip_turn``, two model
checks and the S-curve), and A1's bench, coverage, mutants and gate-level runs pass with them
(`a1_respin.rst <a1_respin.rst>`__).

Notes on the figures
--------------------

These notes belong to the README's table of targets and results, whose figures come from the
release 1.2 run.

- The scan figure of each level is the max-delay bound from ``hresetn`` at the slow corner, and the
  scan clock paths' figure is A0's.
- A0's core is 2081.28 x 1043.28 um inside its die of 2090.88 x 1050.84 um. A1 keeps A0's outline,
  pins and pin order (the ``frozen`` check).
- A0's drop is fed at the chip's TopMetal2 strap crossings, and the grade's at the crossings of its
  own chip strap table.
- The spare figures come from the spare check on the final layout. The floorplan check counts the
  same way and reads 3.66% on A0 at the stitched placement. Every spare flop of A0 and of the grade
  is on a clock leaf with functional flops (15 of the grade's on ``hclk``), and on A1 the rewired
  spares still count.
- A1's layers below Metal1 are shown equal to A0's by the ``frozen`` base-layer check and by ``make
  a1-xor``.
- The plan expected about 46,000 cells after the first synthesis (specification, section on
  sizing). A1's own synthesis gives 45,477 cells, but its layout keeps A0's cells.
- A0's fill is the kit's macro fill on Activ, GatPoly and TopMetal1 and, on Metal1 to Metal5,
  shapes fitted to the free area within the kit's fill rules. A1 takes A0's base fill and its own
  metal fill, and the grade is filled as A0 with its own fill.
- The density deck is run by ``make density`` and is not part of the sign-off configuration. Its
  limits are at least 35% and at most 60% of the die and at least 25% and at most 75% of every 800
  um window on Metal1 to Metal5, and at least 25% on TopMetal1. The figures per layer are in the
  table below. A1 is within 0.1 point of A0, and A0's weakest window is 32.5% (Metal3).

.. list-table::
   :header-rows: 1

   * - layer
     - A0
     - four-lane grade
   * - Metal1
     - 41.6%
     - 41.6%
   * - Metal2
     - 40.8%
     - 40.6%
   * - Metal3
     - 40.7%
     - 40.3%
   * - Metal4
     - 49.4%
     - 47.1%
   * - Metal5
     - 52.2%
     - 48.4%
   * - TopMetal1
     - 32.3%
     - 32.2%

- Equivalence is proved in full in two steps. The equivalence tool proves the RTL equal to the
  synthesized netlist (1,520 of 1,520 points on A0, and on A1 against the patched RTL, none
  undecided), and sign-off's ``equiv`` proves the synthesized netlist equal to the final one. On the
  grade the equivalence tool decides 1,849 of 1,849 points between the RTL and the synthesized
  netlist and 1,841 of 1,841 between the RTL and the stitched netlist, and ``equiv`` passes.
- Sign-off's ``rtl`` check also passes but is not a full proof. On A0, 442 of its 18,414 compare
  points (the lane multipliers' high bits) rest on 20,000 random cycles (64 runs). On A1 it is 440
  of 18,444 points and on the grade 517 of 20,402.
- The late-slot bench passes on the grade's RTL and on its synthesized and final netlists, from
  unknown state and three random starts each, and fails on its broken copies. It does not apply to
  A0 and A1, whose slot n + 3 reads at edge 24 or later.
- Power is taken at the typical corner.

Open items
----------

- Carrier acquisition on a channel that the cold-start taps do not open. The carrier search
  restores the taps and holds them while it steps, so it acquires any static phase where the
  restored taps open the eye at the right phase, with ``ADAPT`` on or off (model checks and the
  ``acquire`` and ``acquire_adapt`` cases, single cursor). On the model of the workload channel,
  whose cold-start set is a single cursor against echoes and cross-polarization leakage, 14 seeds of
  16 acquire from the channel's own 0.6 degrees and none from 17 or 40 degrees (run record of the
  search and FLL mends, section Not reproduced).
- A static carrier phase takes up to 9,724 symbols to acquire by the specification's bound (section
  Carrier search; 9,904 with the FLL on and superframes of 400 pairs, and 10,992 where the loop runs at
  a false frequency over the first pilots, since the FLL then settles only on pilots that follow the
  16th miss), against 5,508 before the
  search's order was changed to return to its start after each offset. With ``ADAPT``, ``FLL`` and
  ``REACQ`` off the model is right from symbol 9,500 at +44.5 degrees, 8,750 at -43.5 and 6,750 at
  +36.5 (``python3 runs/acquisition_times.py``, blocks of 250 decisions under 2% wrong), within the
  bound but beyond the earlier 5,508 plus the 1,000 that the model's acquisition check allows for the
  pull-in. This slower acquisition is a miss against the earlier figure, kept for the return to the
  start after a burst.
- With the FLL on, the carrier search waits until the FLL has settled, since the FLL forms no estimate
  across a search step; misses count meanwhile, up to 15. Without pilots the FLL never settles, so a
  static phase beyond the detector's range is then acquired only with the FLL off. While the search
  runs ``F`` keeps the value at which the FLL settled, so an ``F`` that settled wrong is not corrected
  until a window passes.
- While the FLL pulls in, the hold and the restart after a miss start at the 16th miss in a row, so
  that the loop can pull in a real offset by itself first (at 4e-4 rad per symbol it needs about 19
  windows; holding from the first, fourth or eighth miss loses the model's FLL check there). During
  those 15 windows a loop at a false lock still turns the pilots; the consistency test keeps such an
  estimate from moving ``F`` by more than 64, and ``F`` stayed within 63 of 0 in every run of the
  whole receiver from +-30 and +-40 degrees at ``FLL_SHIFT`` 10 to 14 and within 62 at ``KP_SHIFT`` 2,
  ``KI_SHIFT`` 8 and ``FLL_SHIFT`` 10 (``python3 runs/fast_fll_gains.py``, run record of a loop at a
  false lock while the FLL pulls in). A small inconsistent estimate is applied and settles the FLL.
- The consistency test passes a loop whose correction carries up to twice the real residual offset.
  A loop that overshoots the offset by more while the FLL pulls in gives estimates that are not
  applied if they move ``F`` by more than 64; from the 16th miss the restarts end the overshoot.
- The FLL counts as settled when an applied estimate moves ``F`` by 64 or less. At 64 pilots the move
  is 0.5 to 1 times ``P * 23.6 / 2**FLL_SHIFT`` of the residual offset, so at ``FLL_SHIFT`` 12 the
  FLL can settle with up to about 350 NCO units of residual (1.3e-4 rad per symbol), which the search
  then meets with ``F`` held.
- The coherence test of the pilots tells little with few pilots: random samples give
  ``|Re A| + |Im A|`` of about ``M / sqrt(P)``, so at ``P`` of 16 or less they may pass. A burst that
  starts or ends inside a superframe's pilots leaves them partly random, and such pilots pass while
  about three quarters of them are right, so an estimate from them can still move ``F`` somewhat.
- On A1 and the grade's A1 stepping a mutant that drops the error unit's step flag to the lock
  monitor survives the sign-off bench: the bench may run twelve runs, A1's twelve include the
  ``slip`` run, and none enters the carrier search. On A0 and the grade the carrier case
  ``acquire_adapt`` took the place of the second ``reset_min`` run and catches it. The carrier case
  catches the same edit on A1's RTL (1,725 symbol errors, run outside the suite), and ``make
  carrier-cases-bad`` holds it as the bad case ``step_flag_dropped`` on A0's RTL (run record of the
  FLL correction register, section Sign-off bench).
- Two mutants of the mended RTL survive the sign-off bench of A0: mutant 97, ``miss_hold`` taking its
  next value in every cycle but the window end (``rtl/eq_lock_monitor.sv``), and mutant 109,
  ``pilot_fault`` never set after a superframe's first slot (``rtl/eq_fll.sv``); the grade keeps both
  (as 98 and 106), and both A1 levels keep the second.
  None of the bench's twelve runs has a settled miss outside the search or a restore slot among the
  pilots. The bench is locked and its twelve runs are full, so the better tests are our own: the
  carrier unit bench fails on both (6 and 4 of its 28 runs), and the carrier case
  ``receiver_burst`` fails on the first (1,690 symbol errors); both are bad cases of ``make
  unit-carrier-bad``, the first also of ``make carrier-cases-bad``.
- The FLL applies an estimate at most every second superframe, so it pulls in about half as fast as
  the earlier estimate. At 2e-3 rad per symbol with the loop on, A0 is right within 20,000 symbols and
  A1 only from about 19,000. With the whole receiver as it is run, a static phase and 1e-4 rad per
  symbol, 7 of 96 runs (12 phases, 8 data sequences) are right later than the model's acquisition
  bound, the latest from symbol 16,750 (10 of 96 before the mends of the whole receiver), and none of
  96 with no offset (7 before); ``python3 runs/acquisition_times.py --whole``. The estimate follows a residual offset of up to a quarter turn a
  superframe (3.9e-3 rad per symbol at 400 slots), where the earlier one followed up to a quarter turn
  a symbol.
- ``eq_fll`` holds about 10,200 cells (10,193 with the consistency test, 803 of them flops; 9,159 with
  the coherence test alone, 8,120 before it), against the architecture's 2,200 (5,228 before the
  comparison with the previous superframe).
- A third reported input (the FLL and reacquisition on, short superframes, alternating clean and random
  phases) gave no lock with any form of the loop in our model, so the mends are not shown on it (run
  record of the search and FLL mends, section Not reproduced).
- The FLL's correction weight (24) is the detector's gain at the nominal pilot, ``31 + 31j`` times
  ``c_i``. With the loop locked ``F`` settles on the offset at any pilot level, but while the loop
  is not tracking, pilots of another level leave part of the loop's correction in the estimate.
- The floorplan starts at 55.9% utilization, not the statement of work's 52%, since at 52% the
  mended cells give a die above the specification's area goal (2,294,600 um2 at 52.4% before the
  correction register, 2,205,755 um2 at 54.7% with it, 2,203,737 um2 at 55.4% with the coherence test
  and the hold after a miss, 2,200,207 um2 at 55.8% with the consistency test). The grade's frozen core
  starts at 55.6%.
- A base check for the new layouts. The release records hold the bases before the mends, so the
  steppings' ECOs run on the bases of the same build without a comparison (design review R41).
- The ring gate's purpose is not shown by our model. Under the phase noise tried, A1 slipped as
  often as A0 or more. The detector's S-curve shows A1's output turning negative at 2.0 degrees of
  phase error against 2.5 degrees for A0, besides its gain of 23% of A0's. The change is built as
  the statement of work asks.
- A0 and A1 read the same ``ID``, so software cannot tell them apart from the block (design review
  R27).
- The fill exists in the GDS alone, so the extracted parasitics do not see it. Our bound, which
  takes the fill as grounded, adds 8.4% of wire capacitance and costs 111 ps of ``mclk`` setup and
  69 to 70 ps of ``hclk`` setup in the flow's timing (``make fill-coupling``, ``make
  a1-fill-coupling``). The sign-off margins cover it. The bound leaves out the cells' own Metal1
  facing Metal1 fill at 0.8 um or more.
- The density rules stay out of the sign-off configuration, because TM2.c (TopMetal2's global
  minimum) can only be met by the chip. TopMetal2 is the chip's layer and the block draws none.
  ``make density`` runs the rules on scratch copies, and every other density rule passes. The
  density run's lines on the release build are A0's below, and A1's differ by at most 0.01 points.

  .. code-block:: text

      Metal1     Density % = 41.63%  [Min = 35.00%,  Max = 60.00%]
      Metal2     Density % = 40.77%  [Min = 35.00%,  Max = 60.00%]
      Metal3     Density % = 40.69%  [Min = 35.00%,  Max = 60.00%]
      Metal4     Density % = 49.44%  [Min = 35.00%,  Max = 60.00%]
      Metal5     Density % = 52.15%  [Min = 35.00%,  Max = 60.00%]
      TopMetal1  Density % = 32.25%  [Min = 25.00%,  Max = 70.00%]
      TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
      FAIL  drc          3 of 4 items passed, 1475 s
              fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1045.44, 525.42) in fyne_eq

- The cell count is 45,817 against the statement of work's estimate of 32,000, mostly because each
  lane holds its tap file in scan flops and the carrier path has eight two-stage multipliers
  (specification, section on sizing).
- One mutant in the bridge (``window_armed``) survives on every level, and two in control logic
  survive on A0 and A1 and one on the grade. They are a backup protection that legal resets cannot
  reach, a 16-bit saturating counter that needs over two million symbols, and a reset of a register
  that is reloaded before any use (`tb/README.rst <../tb/README.rst>`__). Earlier versions of the
  README gave A1 19 of 20 control mutants, but the seventh sign-off run and the release 1.2 run give
  18 of 20.
- The four-lane grade keeps the cell name ``fyne_eq``, because it is A0's RTL with a define and
  renaming the top would change the released sources. A chip therefore holds only one grade
  (integration notes, section Four-lane speed grade). The grade's AHB slave is placed without a
  fence (section Four-lane speed grade).
- The grade's fill bound, taken the same way on its own layout, adds 37.2 pF and costs 58 ps of
  ``mclk`` setup in the flow's timing (``make l4-fill-coupling``). The sign-off margin of +0.297 ns
  covers it.
- The AHB address-phase flops release on the raw ``hresetn`` as the interface requires, so the
  crossings check lists that path with a reason and does not verify it.
- The ``[frozen] except`` list of used spares is empty, because sign-off refuses names that match no
  change and the spares are rewired in place.
- The inside of the kit's SRAM macros is not checked.
- The stricter antenna deck (the kit's without diode credit, ``make strict-antenna``) is not part of
  ``make signoff``. It was run after release 1.1 on A0's and A1's layouts and gave no marker. On the
  grade (``make strict-antenna-l4``) it gave no marker on the release 1.2 build.
