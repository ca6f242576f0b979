Carrier search and FLL mends
============================

Two faults were reported against the levels signed off on commit bc0a08d, each seen at the ports with
legal inputs: the carrier search failed while the equalizer adapts and after long bursts, and the FLL
took an echo of the previous symbol for a frequency. Both are mended in the RTL, the model and the
documents on A0, A1, the four-lane grade and its A1 stepping, each with tests that fail on the earlier
form and pass on the mended one. The figures below come from the model checks and benches named with
them, run on the development tree of this record's commits (three lanes unless stated). The layouts
and sign-off of the four levels are in section Layout and sign-off.

Carrier search with the equalizer adapting
------------------------------------------

With ``EQ_CFG.ADAPT`` on, the taps adapted on wrong decisions through the 16 missed windows and the
search's steps, and at the right phase the eye was closed. The search stepped one way by 1.406
degrees, so a phase of +20 degrees needed about 55 steps, and after a burst longer than 16 windows it
stepped a right carrier away. The search now starts with a restore (snapshot or cold-start words,
whatever ``REACQ``), holds the LMS step as well as the detector while it runs, and visits the offsets
+1, -1, +2, .. -31, +32 steps with a return to the phase at which it started after each. A round of
126 positions without a passing window ends the search, and the next 16 misses start another
(specification, section Carrier search). The bound is now 16 + 126 + 1 windows, 9,724 symbols at the
reset ``WINDOW``.

``check_carrier_acquired`` runs the static phases with ``ADAPT`` 0 and 1 (the reported input: single
cursor, no pilots, ``MU_SHIFT`` 8, ``KP_SHIFT`` 4, ``KI_SHIFT`` 10, noise 2.8 per axis, 16,000
symbols with ``ADAPT`` 1). First symbol of the 500-symbol blocks from which every block to the end has
at most 1% of its decisions wrong, allowing a quarter turn, with ``ADAPT`` 1:

.. list-table::
   :header-rows: 1

   * - phase, degrees
     - A0 mended
     - A0 earlier search
     - A1 mended
     - A1 earlier search
   * - +3
     - 2,000
     - never
     - 1,500
     - never
   * - -3
     - 2,000
     - 1,500
     - 1,500
     - 1,500
   * - +10
     - 2,000
     - never
     - 2,000
     - never
   * - -10
     - 2,000
     - 1,500
     - 2,500
     - 1,500
   * - +20
     - 3,000
     - never
     - 3,000
     - never
   * - -20
     - 3,000
     - 1,500
     - 3,000
     - 1,500
   * - +40
     - 8,000
     - never
     - 8,000
     - never
   * - -40
     - 7,500
     - never
     - 8,000
     - never

Where the earlier search reached the phase before the taps had moved far, it acquired sooner, since it
spent no window at the starting phase. Every phase now lies within the bound. The check's failing
cases are the loop without the search (``ADAPT`` 0) and the earlier search (``ADAPT`` 1), and both
miss phases as the table shows.

``check_burst_recovery`` locks at phase 0 with ``ADAPT`` and ``REACQ`` on (the reported input), then
sends 1,500 or 3,000 pairs of random samples from symbol 5,000. Decisions were right before the burst
in every run. Symbols after the burst's end until every 250-symbol block has at most 1% wrong:

.. list-table::
   :header-rows: 1

   * - burst, pairs
     - ``ADAPT``
     - mended, A0 and A1
     - earlier search, A0 and A1
   * - 1,500
     - 1
     - 250
     - never
   * - 1,500
     - 0
     - 250
     - 4,000
   * - 3,000
     - 1
     - 250
     - never
   * - 3,000
     - 0
     - 250
     - 2,500

The first block after the burst still holds the window in which it ended. Bursts of 300 and 1,000 pairs,
shorter than the 16 misses, came back within the first block. The RTL runs both inputs through the
top-level testbench (``make carrier-cases``, cases ``acquire_adapt`` at +20 degrees and ``burst``),
which compares every symbol with the model. Their bad case takes the search back to its earlier form
(steps of +1, no restore, adaptation not held) and fails with 4,999 and 2,948 errors.

FLL with an echo
----------------

The estimate summed the phase steps from pilot to pilot within one superframe. An echo ``e`` of the
previous symbol left ``2e * Im(c_(P-2) * conj(c_(P-1)))`` in the sum, fixed by the sequence, which the
FLL took for a rotation. The FLL now compares each pilot with the same pilot of the superframe before,
``D = sum of Im(q_i * conj(q'_i))``, so a distortion that both superframes carry cancels. The
correction sums cover every slot between the two pilots, the update shifts by ``FLL_SHIFT`` plus the
bit length of the superframe length, and an estimate is skipped where ``F`` changed at the superframe
start or a search step fell between the pilots (specification, section Frequency-locked loop).
``check_pilot_sequence`` shows the cancellation on the sequence itself: an echo of 0.02 on both
superframes gives ``D = 0``, where the earlier sum gives the turn of 3.5e-4 rad per symbol.

``check_fll_with_echo`` runs the FLL alone (``CARRIER`` and ``ADAPT`` 0), pilots of ``31 + 31j``
times ``c_i``, 64 of every 400 symbols, noise 2.8 per axis, 12,000 symbols, and takes the mean of
``F`` over the superframe starts after symbol 8,000 (A0 and A1 alike):

.. list-table::
   :header-rows: 1

   * - echo
     - offset, rad per symbol
     - ``F`` that cancels it
     - mended
     - earlier estimate
   * - 0
     - 0
     - 0
     - 0.0
     - +11.6
   * - 0.005
     - 0
     - 0
     - +0.6
     - +285.5
   * - 0.01
     - 0
     - 0
     - -0.1
     - +482.5
   * - 0.02
     - 0
     - 0
     - +0.8
     - +972.3
   * - 0.02
     - 1e-4
     - -267.0
     - -261.7
     - +677.5

``check_receiver_with_echo`` runs the whole receiver (``ADAPT``, ``CARRIER``, ``FLL`` and ``REACQ``,
``MU_SHIFT`` 8) with an echo of 0.02 for 16,000 symbols. With the mended FLL every decision is right
from the first block, at no offset and at 2e-5 rad per symbol, on A0 and A1. With the earlier
estimate A0 stays wrong to 15,000 symbols at no offset and to the end at 2e-5, and A1 the other way
round. At ``MU_SHIFT`` 8 the step rounds to zero for errors below about 128 symbol units, so the
equalizer leaves the echo of 0.02 in place and the monitor stays in ``ACQUIRE``, with windows between
``UNLOCK`` and ``LOCK``. The RTL runs the FLL alone and the whole receiver with the echo through the
top-level testbench (cases ``fll_echo`` and ``receiver_echo``); with the earlier lag-one sum they fail
with 2,527 and 602 errors.

The FLL and the search together
-------------------------------

While the search steps, the FLL forms no estimate, because a step of up to 45 degrees enters ``D``
through its sine while the correction sums add it linearly. With the FLL and the loop on, a search
started before ``F`` reached the offset therefore stopped the FLL. At 4e-4 rad per symbol the receiver
was right only from symbol 8,000, and at 1e-3 to 2e-3 it never locked in 20,000 symbols. With the FLL
on, the lock monitor now counts no misses while the FLL pulls in: from reset and enable until an applied
estimate moves ``F`` by 64 or less, and again after a larger move. The search then starts on a settled
``F``.

The wait took away the search that had rescued A1 from a false frequency lock at 2e-4 rad per
symbol with ``REACQ`` 0, where ``F`` was on the offset but the loop's integrator held a frequency of
its own: the phase turned slowly past the lock points, windows passed and missed by turns, and 35% to
55% of the decisions were wrong to the end. With the FLL on, a loss of lock now restarts the loop
from 0 in the window's last slot, whatever ``REACQ`` (specification, section Carrier loop). Mean
``F`` over the second half of ``check_fll_with_carrier`` (20,000 symbols, loop on, ``FLL_SHIFT``
12) and the share of wrong decisions there:

.. list-table::
   :header-rows: 1

   * - offset, rad per symbol
     - ``F`` that cancels it
     - A0
     - A1
   * - 1e-4
     - -267
     - -266, 0%
     - -266, 0%
   * - 2e-4
     - -534
     - -533, 0%
     - -531, 0%
   * - 4e-4
     - -1,068
     - -1,064, 0%
     - -1,064, 0%
   * - 1e-3
     - -2,670
     - -2,638, 0%
     - -2,657, 0%
   * - 2e-3
     - -5,340
     - -5,317, 0%
     - -5,431, 87% wrong

The check runs the first three offsets. At 2e-3 A1 was right only from about symbol 19,000 in a
longer run, so its half of this run is mostly wrong. An estimate applies at most every second
superframe, and during the pull-in the loop of A1's outer-ring detector loses the carrier often.
This is listed as an open item.

Unit benches
------------

The carrier unit bench's slot model follows every new rule, and its runs reach a full round of 126
positions, search starts warm and cold, the LMS hold at both lane rates, the pull-in wait, the loss
restart, and estimates formed, applied and discarded for each new reason. ``make unit-carrier``: 26 of
26 runs pass in both simulators, on A0 and on A1's patched tree. ``make unit-carrier-bad``: 24 of 24
bad cases fail, among them ``search_one_way``, ``search_without_restore``, ``lms_not_held``,
``search_needs_reacq``, ``search_without_round_end``, ``search_during_pull_in``,
``loss_keeps_integrator``, ``fll_lag_one``, ``fll_pilot_correction``, ``fll_after_frequency_change``,
``fll_across_step`` and ``fll_shift_without_length``. ``make unit-datapath`` passes at both lane
counts with slots that are a restore and a step at once.

The model's self-check gives 18 of 18 on A0 and 31 of 31 on A1's patched tree, and every case file
was written again from it. ``make carrier-cases`` passes 8 of 8 runs on A0 and on A1, and its 8 bad
cases fail. ``signoff run --only lock,design,bench,coverage,mutants`` passed on A0's RTL before the
layouts.

Not reproduced
--------------

A third input reported with the faults (FLL and ``REACQ`` on, 63 per level, noise 6, superframes of 80 pairs with
16 pilots, clean and random phases of 1,500 to 4,500 cycles) was built in the model from its text,
but in our reading of it no form locked, release 1.3's included, so it gives no comparison and is not
among the checks. On the model of the workload channel (echoes, cross-polarization leakage, a
single-cursor cold start, the FLL on, 12,000 symbols, 16 seeds) 14 seeds acquire from 0.6 degrees
(13 with the earlier search) and none from 17 or 40 degrees (none before). These runs used scripts
outside the repository.

Area
----

The comparison with the previous superframe needs both buffers' words at once, a 56-bit accumulator,
the correction sums over the whole superframe and the previous superframe's values. ``eq_fll`` grew
from 5,228 to 8,125 cells in the hierarchical synthesis of three lanes (625 flops against 349), and
the flat netlist from 46,243 to 49,289 cells.

Layout and sign-off
-------------------

One ``make signoff SIGNOFF_ARGS=--record`` (with the same for the four-lane levels) ran on commit
8e3c6c9 from 07:36 UTC. A0's run passed every check but ``goals``: the comparison with the previous
superframe added 49,431 um2 of cells (800,785 against 751,354), and at 52.4% the die came to
2,294,600 um2, above the specification's goal of at most 2,200,000 um2. The run was stopped, and the
floorplan now starts at 54.7%, the lowest setting in tenths of a percent that keeps the die within the
goal (commit f4826ab, specification section Floorplan). At global route the three-lane layout then had
setup +0.414 ns and hold +0.100 ns in the flow's timing, 60.2% utilization and nine gcell edges over
their adjusted capacity, all with free tracks.

The second ``make signoff`` on commit f4826ab (08:30 to 10:00 UTC) gave:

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
     - +0.267 ns
     - +0.128 ns, +0.363 ns
     - +0.967 ns (``hresetn``)
     - 2,198,694
     - 49,708 cells, coverage 98.3% and 98.1%, mutants 29 of 30 and 18 of 20, drop 0.060% and 0.074%
   * - ``fyne_eq_a1`` (A1)
     - SIGNOFF PASS, 30 checks
     - +0.267 ns
     - +0.128 ns, +0.363 ns
     - +0.966 ns
     - 2,198,694
     - 19 spare gates, no flop; mutants 29 of 30 and 17 of 20
   * - ``fyne_eq_l4`` (grade)
     - not built
     - 
     - 
     - 
     - 
     - the metal fill's own check stopped the merge (below)

A0's own checks and the floorplan check passed, and so did A1's own checks. The grade's metal fill
stopped at its own rule check: one Metal4 shape had two inner corners 0.9999 um apart (MFil.a1, which
the deck measures Euclidean). Its width marker joins two points and has no area, so the split of
broken shapes, which looks for shapes that touch a marker polygon, had not seen it. The pattern now
drops, as its last step, any shape that a marker widened by one database unit touches (commit
6e43309): one shape of 58,825 on the grade's Metal4. Run again with the mended script, A0's and A1's
metal fill came out byte for byte equal to the ones signed off (sha256 ccf44a41 and 4cb29e70), so
their sign-off holds for that commit.

The grade's half of ``make signoff`` (its layouts, its stepping's ECO, the two sign-off runs and their
checks, run by hand in the order of scripts/signoff_levels.sh) ran on commit 6e43309 from 10:03 UTC.
The grade's sign-off failed ``slack`` alone: 7 of 13,997 ``mclk`` endpoints missed setup at the slow
corner by 0.369 ns in all, the worst -0.077 ns from ``u_loop_filter.correction[0]`` into the FLL's
correction sum ``u_fll.correction_total[39]`` (a 41-bit accumulation in one cycle). The five worst
ends are two bits of that sum, one of the rotator's product sums and two sums of lane 2. The flow's own timing after its ECO round had
shown -0.218 ns at 17 endpoints. Every other check passed: hold +0.112 ns (fast) and +0.330 ns (slow),
test-mode recovery +0.712 ns (``mrst_n``), drop 0.070% and 0.056%, coverage 98.3% and 98.1%, mutants
29 of 30 and 18 of 20, 82.1 mW. Its cells are 6.7% more than before in the frozen outline, which
now starts at 54.4%.

The worst path runs 6.25 ns of ripple carry from the loop output through the 41-bit sum, and the
flow's repair changed no cell on the failing paths. The layout picture (doc/layout_levels.png) shows
why the grade and not A0 misses there: the grade's FLL sits in the strip between TB3 and the pilot
buffers, sized for the 2,200 cells of the architecture and now packed with about 8,100, while the
loop filter lies in the centre column, so the loop output crosses half the die into the sum. A0's FLL
spreads over the east of its core, next to the carrier loop. A second repair
round on the extracted wires, tried as an uncommitted edit of the flow's ECO stage with the setup
margin of the earlier stages and the repair's price of speed raised from its default to 20, left the
same 17 ends failing at -0.218 ns in the flow's timing, so it was not kept. Two of the seven ends are
the FLL's sum, whose mend is in the RTL (the correction sums taking their term from a register one
cycle later, and the 41-bit sum split in two). The other five, in the rotator and lane 2, missed by at
most 0.065 ns in a frozen core that now holds 6.7% more cells, and ask for work on the grade's
layout. The RTL mend asks for all four levels to be laid out and signed off again, and the layout
work for the grade and its stepping. Neither was done in this record, so the grade and its A1
stepping stay open. The stepping's sign-off on the failing grade layout was
stopped, and its rows in ``runs/signoff.csv`` are still those of commit bc0a08d. The grade's floorplan
check, own checks and late-slot benches were not run on its new layout.

A CI run of .ci/run on a clean clone of commit 6e43309 (empty HOME, the locked limits beside it
read-only) passed 30 of 30 steps in 2,134 s, with the grade's sign-off running beside it.
