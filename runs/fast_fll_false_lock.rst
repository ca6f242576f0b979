A loop at a false lock while the FLL pulls in, and sign-off of the four levels
==============================================================================

With the FLL on at a faster gain than the model's whole-receiver checks used (``LOOP_CFG`` 0x000A0A04:
``KP_SHIFT`` 4, ``KI_SHIFT`` 10, ``FLL_SHIFT`` 10, a stable FLL gain of 0.74 to 1.47 at 64 pilots), the
whole receiver (``EQ_CFG`` = ENABLE | ADAPT | CARRIER | FLL | REACQ, ``MU_SHIFT`` 8, superframes of 400
pairs whose first 64 carry pilots, noise of one sample unit per axis, no echo and no offset) acquired
a static carrier phase of +-30 or +-40 degrees late, with ``F`` moving by several hundred although no
offset was present. This record gives the cause found in the model, the variants tried, the mend in
the RTL, the tests that fail before the mend and pass after it, the floorplan, and the one ``make
signoff`` of all four levels.

What the model showed before the mend
-------------------------------------

``check_receiver_fast_fll`` (below) runs the case from -40, -30, +30 and +40 degrees on data sequences
1 to 12 (48 runs, 20,000 symbols, three lanes; decisions right from the first block of 250 after which
every block has at most 1% wrong). In the form before the mend
(``carrier_cases.before_false_lock_mend``) 31 of the 48 runs on A0's model and 37 on A1's are right
only later than the acquisition bound with the FLL's wait (9,724 + 180 + 1,000 symbols), one on A0's
never within 20,000 symbols, and ``F`` passes 64 in 46 runs on each, up to 834 on A0 and 820 on A1.
At ``KP_SHIFT`` 2 and ``KI_SHIFT`` 8 ``F`` ran to 121,657 and 15 of 32 runs were never right
(``runs/fast_fll_gains.py --fast``, below).

A trace of the form before at +40 degrees on data sequence 4 (A0's model, a run outside the suite)
showed the cause. From the first window on, every window ended below ``UNLOCK`` and the loop ran at a
false lock, its integrator between 483 and 2,471 NCO units a slot over the first 100 windows, and the
estimates applied every second superframe moved ``F`` to -101, -389, -138, -350, -628 and on, with no
offset present; the decisions were never right within 20,000 symbols. The FLL's estimate adds the loop's correction back
linearly, ``24 * S``, while ``D`` follows the pilots' turn with its sine, and the equalizer adapting
on wrong decisions turns the pilots too, so each estimate was a remainder of two large terms and moved
``F`` by more than 64: ``pulling_in`` stayed set, the misses stopped at 15, no search started, and the
hold and restart that act on a miss waited for the FLL to settle. The faster the FLL, the larger each
move.

Variants tried
--------------

Each was tried in the model of both revisions against the same cases and the model's other checks
(runs outside the suite, 16 or 48 runs of the case above at ``FLL_SHIFT`` 10, and the FLL check
``check_fll_with_carrier`` at 0 to 8e-4 rad per symbol):

- Holding the LMS step and restarting the loop at every miss with the FLL on, the pull-in included:
  no run of the case late, but the FLL check loses 4e-4 rad per symbol (17.5% of the decisions wrong in
  its second half, ``F`` at -1,005 against -1,068) and 8e-4 (30.5%). From the first miss the loop
  no longer carries the offset while the FLL pulls in; the FLL alone settles with a residual of about
  135 units at ``FLL_SHIFT`` 12, and the search then runs with ``F`` held there.
- Restarting the loop alone at every miss: the same as the first for the case.
- Holding the LMS step alone at every miss: 8 of 16 runs late on A0 and 9 on A1. The loop's false
  frequency alone (integrator up to 2,800) still moved ``F`` by 150 with the first estimate.
- Holding and restarting from the k-th miss in a row while the FLL pulls in: at k = 4 and 8 the FLL
  check loses 4e-4 (27.7% and 31.1% wrong), since at that offset the loop needs about 19 windows to pull
  in by itself; at k = 16 every check passes and no run of the case is late, but ``F`` reaches 243 at
  ``FLL_SHIFT`` 10 (122 at 11, 61 at 12), from the first estimate, whose pilots come before the 16th
  miss.
- k = 16 with estimates applied only when consistent (``2 * |D'| >= |24 * S|``): ``F`` within 39, but
  a loop restarted at every window still gives small inconsistent estimates, so the FLL went on pulling
  in and on one sequence (-30 degrees, sequence 11) the search started only at symbol 8,400.
- k = 16, consistent estimates, and inconsistent ones applied where they move ``F`` by 64 or less: the
  mend below.

Mend
----

Commit c6a24d6 (specification, sections Carrier loop, Carrier search and Frequency-locked loop, and
the integration notes, section Carrier loop, in commit 3fede6b):

- ``eq_lock_monitor``: a held miss is a window that ends below ``UNLOCK`` with the carrier loop on
  while the FLL has settled, as before, or, while the FLL pulls in, the 16th miss in a row or a later
  one (``misses`` at 15): ``held_miss = window_missed & cfg_fll & (~fll_pulling_in | misses_full)``. A
  held miss holds the LMS step to the next window end (``miss_hold``, ``adapt_hold``) and restarts the
  loop (``restart_integrator``). The first 15 misses leave the loop to pull in a real offset by itself.
- ``eq_fll``: a second sum, ``correction_accumulator``, holds the correction part ``24 * S`` beside
  ``D'``; ``estimate_consistent`` is ``2 * |D'| >= |24 * S|``, and an estimate is applied only if it
  is consistent or moves ``F`` by 64 or less (``estimate_small``). A loop whose correction carries a
  real residual offset, up to twice over, passes the test. The comment above ``pulling_in`` now says
  that misses count up to 15 while the FLL pulls in.

The same RTL serves all four levels; the outer-ring gate of A1 is unchanged.

Tests
-----

Model checks (``make check-model``), judging decisions against the symbols sent and ``F`` against the
offset:

- ``check_receiver_fast_fll``: -40, -30, +30 and +40 degrees at ``LOOP_CFG`` 0x000A0A04, data sequences
  1 to 12; every run right within the bound with the FLL's wait (10,904 symbols with the 1,000 for the
  loop's pull-in) and ``F`` within 64 of 0 throughout, and the form before the mend failing more than
  half of the runs. The mended model is right from symbol 3,750 at the latest on A0 and A1, with ``F``
  within 60 and 62; the form before fails 46 of 48 on each. A1's patch runs it as
  ``check_receiver_fast_fll_a1``.
- ``check_receiver_cases`` now also runs the four carrier cases below at three and four lanes, each
  failed by the form before.
- ``check_fll_with_carrier`` judges the FLL without the correction sum by the check's whole pass
  condition (``F`` settled and decisions right) instead of ``F`` alone: on A1 at 4e-4 that FLL's ``F``
  now lands within 10% of the offset while 73.5% of its decisions are wrong.

Carrier cases through the top-level testbench (``make carrier-cases``), data sequence 2, 8,000
symbols, on which the form before is still wrong at the end (74% to 99.7% of the last 1,000 decisions,
``F`` reaching 744, 692, 558 and 539): ``fast_fll_plus40``, ``fast_fll_minus40``, ``fast_fll_plus30``
and ``fast_fll_minus30``. The testbench checks every symbol and the final registers, ``FREQ`` among
them, against the model's files. New bad cases of ``make carrier-cases-bad``: ``pull_in_not_held``,
``inconsistent_applied`` and ``small_rejected``.

The carrier unit bench has a new case, ``false_lock`` (``KP_SHIFT`` 2, ``KI_SHIFT`` 8, ``FLL_SHIFT``
10, pilots at the nominal level, a static phase of 0.7 rad and no offset: misses held while the FLL
pulls in, an inconsistent estimate rejected and a small one applied), and three bad cases,
``pull_in_not_held``, ``fll_inconsistent_applied`` and ``fll_small_rejected``. The bad cases that take
the consistency test back also take its assertion back, so that they fail on the symbols and ``F``.

Runs on commit c6a24d6 and the patch of commit 42510c1: model checks 22 of 22 on A0 and 39 of 39 on
A1's patched tree, late-slot cases 11 and 18; ``make carrier-cases`` 15 of 15 on A0's RTL, ``make
a1-carrier-cases`` and ``make l4-carrier-cases`` 15 of 15 each; ``make unit-carrier`` 29 of 29 in
Verilator and in the four-state simulator; ``make unit-carrier-bad`` 33 of 33 caught.

Gains
-----

``python3 runs/fast_fll_gains.py`` runs the case from the four phases on data sequences 1 to 8 at
``FLL_SHIFT`` 10 to 14, and ``--fast`` at ``KP_SHIFT`` 2, ``KI_SHIFT`` 8 and ``FLL_SHIFT`` 10 (blocks
of 250 decisions under 2% wrong, three lanes):

.. code-block:: text

    KP_SHIFT 4, KI_SHIFT 10, FLL_SHIFT 10, model: 0 of 32 later than 10904 (0 never right), latest 3750, largest |F| 41
    KP_SHIFT 4, KI_SHIFT 10, FLL_SHIFT 10, before the mends: 23 of 32 later than 10904 (1 never right), latest 19000, largest |F| 803
    KP_SHIFT 4, KI_SHIFT 10, FLL_SHIFT 11, model: 0 of 32 later than 10904 (0 never right), latest 3750, largest |F| 63
    KP_SHIFT 4, KI_SHIFT 10, FLL_SHIFT 11, before the mends: 1 of 32 later than 10904 (0 never right), latest 11000, largest |F| 122
    KP_SHIFT 4, KI_SHIFT 10, FLL_SHIFT 12, model: 0 of 32 later than 10904 (0 never right), latest 3750, largest |F| 61
    KP_SHIFT 4, KI_SHIFT 10, FLL_SHIFT 12, before the mends: 0 of 32 later than 10904 (0 never right), latest 5750, largest |F| 61
    KP_SHIFT 4, KI_SHIFT 10, FLL_SHIFT 13, model: 0 of 32 later than 10904 (0 never right), latest 3500, largest |F| 30
    KP_SHIFT 4, KI_SHIFT 10, FLL_SHIFT 13, before the mends: 0 of 32 later than 10904 (0 never right), latest 5250, largest |F| 30
    KP_SHIFT 4, KI_SHIFT 10, FLL_SHIFT 14, model: 0 of 32 later than 10904 (0 never right), latest 3500, largest |F| 15
    KP_SHIFT 4, KI_SHIFT 10, FLL_SHIFT 14, before the mends: 0 of 32 later than 10904 (0 never right), latest 5000, largest |F| 15
    KP_SHIFT 2, KI_SHIFT 8, FLL_SHIFT 10, model: 0 of 32 later than 10904 (0 never right), latest 8500, largest |F| 62
    KP_SHIFT 2, KI_SHIFT 8, FLL_SHIFT 10, before the mends: 16 of 32 later than 10904 (15 never right), latest 12750, largest |F| 121657

At ``FLL_SHIFT`` 12 and above the form before was already within the bound on these sequences; the mend
makes acquisition faster there (latest 3,750 against 5,750 at 12).

The acquisition bound
---------------------

Where the estimate at the third superframe start is applied, the FLL settles there as before and the
bound stays 9,904 symbols. Where the loop runs at a false frequency over the first pilots, that
estimate may be inconsistent and larger than 64, and then it is not applied; the held misses from the
16th on restart the loop at every window end, so the estimate from the first two superframes whose
pilots follow the 16th miss settles the FLL within ``3N`` slots of that miss, and the search starts
within ``3N + 2**W + 4`` slots of it: 1,268 symbols at ``N`` of 400 against 180 before, and a bound of
10,992 symbols against 9,904. In the runs above the search started at about symbol 2,050, and every
run was right by symbol 3,750 (8,500 at ``KP_SHIFT`` 2 and ``KI_SHIFT`` 8). The larger bound is
listed in the release history's open items.

Floorplan
---------

The consistency test adds 6,648 um2 of cells at three lanes (825,463 um2 against 818,815; the flat
synthesis gives 51,537 cells against 50,959). At 55.5% the die would be 2,212,172 um2 and at 55.8%
2,200,207 um2, both above the area goal of 2,200,000, so the floorplan now starts at 55.9%, the lowest
setting in tenths of a percent within the goal: 2089.92 x 1050.84 um, 2,196,172 um2 (commit 561ed72).
The grade's core stays frozen.

A1 patch
--------

Commit 42510c1 regenerates ``eco/fyne_eq_a1.patch``: the earlier A1 tree merged with the mended A0
tree (the check list and the case list merged by hand), an A1 wrapper of the new check, and the A1
case files of every case regenerated from A1's model in the merged tree (``python3 -m
model.make_cases`` and ``python3 -m model.late_slot``). The patch applies to the commit's tree with
``patch -p1`` and gives the tree that the A1 checks above ran on.

Layout
------

All four levels were laid out again from the synthesized netlists of the mended RTL: A0 and the grade
through every stage to GDS, A1 and the grade's A1 stepping as the metal-only ECO of the patch on those
routed databases. No stage, ECO script or patch of an earlier layout was kept: the stage-12 ECO round
and the A1 ECO select their targets from the database they run on.

A first ``make signoff`` on commit 42510c1 (from 07:15 UTC) was stopped during A0's sign-off, after a
CI trial on a clean clone failed the grade's floorplan check: a point on the grade's east core edge,
beside lane 3's tap bank, lay 83.5 um from a spare gate or flop (limit 80). The spare stage had
measured 74.3 um, because it counted the tie cells at each group's east end and did not measure after
legalization, which pushed the nearest group west. Commit 67accf9 plans the groups by their gates and
flop, measures the reach every 4 um from the legalized cells, and gives a point beyond 77 um a group
of its own, held in place while the others are legalized around it (A0 245 groups, 77.1 um; the grade
293 groups, 79.0 um, as the floorplan check counts them).

The second ``make signoff THREADS=8 SIGNOFF_ARGS=--record L4_SIGNOFF_ARGS=--record
L4_A1_SIGNOFF_ARGS=--record``, on commit 67accf9 from 08:11 UTC, built A0 and A1 and signed both off,
but the grade's global routing stopped: 6,000 tracks over on 4,000 gcell edges around the FLL's
placement fence between the pilot buffers and the lower east tap bank, which the FLL's 10,273 cells
filled to about 87% (1,008 nets across an edge with 700 tracks). The run ended at 10:00 UTC with
exit 1. Commit f05ae08 moves the FLL fence's west edge, and the centre fence's east edge with it, 150 um
west (the FLL fence 904 x 195 um); the grade's global routing then left 2 tracks over on 2 gcell
edges, 0 short. The grade's A1 ECO then stopped in its hook query, which traced the reacquiring
synchronizer to ``STATUS`` bit 9 through at most six levels of gates and found the ``hrdata[9]``
register further away behind repair buffers; commit 026f010 traces up to twelve. A0 has no fences, so
its stages are the same: rebuilt from commit 026f010 in a second checkout, A0's DEF of every stage from
the floorplan to the stage-12 ECO is byte for byte that of the signed-off build, and so is A1's ECO
database (``a1_eco.def``).

The grade's sign-off on that layout (commit 026f010, from 09:49 UTC) failed one check, ``electrical``:
pilot buffer 0's ``A_DIN[18]`` had a slew of 0.645 ns at the slow corner against its limit of 0.595 ns,
in every mode; the other 27 checks passed. The stage-12 ECO round's hold repair had left that one
net over its limit, and the flow had reported it ("1 limit violations after the repair round") and
gone on. Commit 292c757 adds a limit round (``flow/eco_limits.tcl``) that runs only where the repair
round leaves a net over a limit: repair on the extracted wires, hold repair with its margin, the
touched nets routed again, and a stop if any miss is left. On the grade it resized the driver and
added 56 hold buffers, and left 0 ends failing or inside the hold margin, 0 limit violations and 0
router violations. A0's repair round leaves no violation, so the round does not run there, and A0's
stage-12 DEF rebuilt on commit 292c757 is again the signed-off one, byte for byte. The stepping's
sign-off on the layout before the limit round was stopped.

In the flow's own timing after its ECO round, A0 ends with ``mclk`` +0.230 ns and hold +0.139 ns
(global route: 4 tracks over on 4 gcell edges, 0 short of tracks), the grade after its limit round
with ``mclk`` +0.172 ns and hold +0.136 ns (2 tracks on 2 gcell edges, 0 short); the router ended
with no violation on both. The SRAM inputs' hold in the flow is at least +0.142 ns on both.

Sign-off
--------

A0 and A1 come from the ``make signoff`` on commit 67accf9 (08:11 to 10:00 UTC); the grade and its
stepping from the grade's part of the same script's steps (``signoff run`` of each configuration with
``--record``, the grade's floorplan, own and late-slot checks, the stepping's A1 checks and late-slot
bench) run by hand in a second checkout of commit 292c757 whose grade layouts were built there, from
11:02 UTC. Verdict lines: ``runs/signoff_excerpt_fast_fll.txt``; the figures below come from
each run's report through ``python3 runs/signoff_figures.py``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, slow
     - hold, fast and slow
     - test-mode recovery
     - die, um2
     - notes
   * - ``fyne_eq`` (A0)
     - SIGNOFF PASS, 29 checks
     - +0.280 ns
     - +0.127 ns, +0.328 ns
     - +2.021 ns (``mrst_n``)
     - 2,196,172
     - 51,532 cells, coverage 99.1% and 98.8%, mutants 29 of 30 and 17 of 20, drop 0.065% (VDD) and
       0.073% (VSS), 70.8 mW
   * - ``fyne_eq_a1`` (A1)
     - SIGNOFF PASS, 30 checks
     - +0.280 ns
     - +0.127 ns, +0.328 ns
     - +2.021 ns
     - 2,196,172
     - 51,843 cells in its own synthesis, coverage 98.4% and 98.2%, mutants 29 of 30 and 16 of 20,
       drop 0.067% and 0.073%, 71.0 mW
   * - ``fyne_eq_l4`` (grade)
     - SIGNOFF PASS, 29 checks
     - +0.133 ns
     - +0.098 ns, +0.359 ns
     - +1.926 ns (``mrst_n``)
     - 2,547,064
     - 57,632 cells, coverage 99.1% and 98.8%, mutants 29 of 30 and 18 of 20, drop 0.062% and 0.058%,
       82.5 mW
   * - ``fyne_eq_l4_a1`` (grade's A1)
     - SIGNOFF PASS, 30 checks
     - +0.137 ns
     - +0.098 ns, +0.359 ns
     - +1.925 ns
     - 2,547,064
     - 57,523 cells in its own synthesis, coverage 98.4% and 98.2%, mutants 29 of 30 and 17 of 20,
       drop 0.063% and 0.056%, 81.8 mW

Mutants. Every level keeps ``window_armed`` in the bridge (mutant 6) and the saturation of
``LOCK_LOSS_COUNT`` (91), which the testbench's notes explain, and both A1 levels keep the step flag
(94 on A1). With this RTL A0 and A1 keep mutant 101, ``held_restore`` in ``eq_mac_lane`` without its
reset, and mutant 108, ``pilot_fault`` never set after a superframe's first slot. The first reaches
only a tap bank's port B address between slots, while the port is disabled, so no symbol shows it:
commit d3dab50 makes the four-state reset check require known SRAM enables, strobes and addresses
after reset, and it fails on that mutant at three and four lanes (its new bad case). Our carrier unit
bench fails on the second (bad case ``pilot_fault_only_at_start``). The grade keeps 6, 91 and, as 105, the ``pilot_fault`` mutant, and no mutant of ``held_restore``'s reset survives there.

Own checks. A0: 245 spare groups, the farthest core point 77.1 um from a spare gate or flop, 3.17%
of the standard-cell area in spares (3.32% as the floorplan check counts them), 6,523 flops flushed
on 8 chains, no SRAM input reached from a flop reset between edges, hold through the gated memory
enables +0.345 ns and their setup +3.249 ns. A1's own checks passed: the model's self-check with the
A1 switch (39 of 39) and its late-slot cases (18), scan flush, the four-state reset check (in its
form before commit d3dab50, as in A0's own checks of that run), the spare
checks, with 19 of 1,715 spare gates and no spare flop used, no cell added, removed, moved or resized,
and every layer below Metal1 equal to A0's. The grade: its floorplan check (292 groups, 78.9 um on the stitched placement), 79.1 um and 3.41%
(3.57% as the floorplan check counts them) on the final layout, 7,130 flops flushed on 8 chains, the
four-state reset check with the SRAM inputs at four lanes and both its bad cases, no SRAM input
reached from a flop reset between edges, hold through the gated memory enables +0.273 ns and their
setup +3.215 ns, and the late-slot bench on the RTL and both netlists with its broken copies failing.
The stepping's own checks passed: the model's self-check with the A1 switch (39 of 39) and its
late-slot cases (18), scan flush (7,130 flops on 8 chains), the four-state reset check with the SRAM
inputs, the spare checks, with 19 of 2,044 spare gates and no spare flop used, no cell added,
removed, moved or resized, and every layer below Metal1 equal to the grade's.
