Sign-off of the routed layout
=============================

We ran the whole sign-off (every check, the three modes and the three corners) five times, one run
at a time with 8 cores, about 28 minutes a level, most of it in the DRC deck's extra rules. Short excerpts
of the reports are in ``runs/signoff_excerpt.txt``.

First run: stitch_cleanup layout
--------------------------------

Every physical and timing check passed at once: DRC, LVS, router check, antennas, grid, static drop,
placement, macros, slack in every mode and corner, electrical limits, clock trees and port skew. It
failed on five checks that the layout does not decide:

::

   FAIL  structure    5 of 6 items passed, 23 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
   FAIL  crossings    2 of 4 items passed, 135 s
           fail unlisted/func: 375 crossings with no [[crossing]] entry: ...
   FAIL  coverage     1 of 3 items passed, 149 s
   FAIL  mutants      1 of 2 items passed, 626 s
   ERROR record       0 of 1 items passed, 0 s

What followed:

- ``htrans[0]`` is listed under ``[[allow]]``: AHB-Lite's sequential bit means nothing to a slave
  without bursts.
- The crossings are listed by scheme: the eight handshake and status bits through ``eq_sync2``, both
  resets through ``eq_reset_sync`` (and bypassed in capture mode), the reset flags that cross, and four
  groups of held words (shadow configuration, window access, window read data, status capture), each
  taken by the other domain when its synchronized request rises. The check then verified the structure
  of each, with one exception: the AHB address-phase and response flops take the raw ``hresetn``, as
  the interface description asks (``hreadyout`` high while ``hresetn`` is low). That one is listed as
  ``other`` with its reason and is not verified by the check.
- Coverage (89.1% of lines, 79.5% of branches) and mutants (25 of 30) went into ``signoff/pending``.
  The bench then grew to cover 99.7% and 99.6% and to catch 29 of 30, and the rows were removed.
- The static drop check now feeds each rail only where the chip's TopMetal2 straps cross the block's
  TopMetal1 straps (205 ``VDD`` and 210 ``VSS`` points), not along the whole strap. The drop went from
  0.071% to 0.075%.

The second run, on the same layout with these settings, passed every check but the three pending
rows, which by then had nothing under them, and wrote ``runs/signoff.csv``.

Final run: fll_fix layout
-------------------------

The FLL's de-rotated pilot terms were widened to 16 bits in the RTL. That rebuilt the layout from
synthesis (45,817 cells, core 2081.28 x 1043.28 um in 276 rows), and ``make signoff
SIGNOFF_ARGS=--record`` on it ended:

::

   SIGNOFF PASS fyne_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - final run
   * - setup WNS, func, slow / typ / fast, ns
     - +0.371 / +2.351 / +2.598
     - +0.591 / +2.398 / +2.656
   * - setup WNS, shift and capture, slow, ns
     - +0.411
     - +0.704
   * - hold WNS, func, slow / typ / fast, ns
     - +0.146 / +0.111 / +0.055
     - +0.277 / +0.149 / +0.064
   * - TNS, setup and hold, every mode and corner, ns
     - 0
     - 0
   * - port register skew from the mean, ns (limit 0.5)
     - 0.066
     - 0.056
   * - clock slew at the typical corner, ps (limit 150)
     - 55
     - 60
   * - router violations, DRC markers, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - LVS
     - pass
     - pass
   * - static drop, worst rail
     - 0.071% (all strap shapes fed)
     - 0.072% (0.87 mV, fed at the TopMetal2 crossings)
   * - power at the typical corner, mW
     - 73.7 (earlier bench)
     - 65.9 (clock 9.9, SRAMs 20.7)
   * - cell area, um2 (utilization)
     - 839,418 (56.9%)
     - 834,722 (56.3%)

The worst setup path is the SRAM read of lane 0's tap bank into its read data flop, and the worst
hold is into the tap bank address and data pins at the fast corner. The flow's own figures on the
same layout were +0.590 ns and +0.058 ns, within 6 ps of sign-off. ``make signoff`` also ran the
floorplan check and the own checks: scan flush through all eight chains, the four-state reset check
and the spare check, each with its failing case, all as expected.

Not checked: density (sign-off leaves it out unless asked), the inside of the kit's SRAMs (black
boxes to DRC and LVS), and the stricter antenna deck of the closing notes, which matters for
hardened blocks and was not run.

Fourth run: a0_closure layout
-----------------------------

After the closure work on spare leaves, hold margin at the tap banks, feed points and fill, a whole
run from a clean checkout of commit c45d380 gave SIGNOFF PASS with every own check passing:
setup +0.642 ns on ``mclk`` and +1.467 ns on ``hclk`` (func, slow), hold +0.122 ns (fast), on the
filled GDS. The figures, before and after, are in ``runs/a0_closure.rst``, and ``runs/signoff.csv``
holds this run's figures.

Fifth run: release 1.0, both revisions
--------------------------------------

With A1 built from A0's database, a whole ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit fabc853 rebuilt both levels and ended, after 70 minutes:

::

   SIGNOFF PASS fyne_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fyne_eq_a1: 30 passed; not applicable: rebuilt, levels, faults, record

The floorplan check and the own checks of both layouts passed in the same run. A0's routed DEF came
out byte for byte equal to the a0_closure build, so A0's figures are those of the fourth run.
``runs/signoff.csv`` now holds both levels, and ``runs/a1_respin.rst`` compares them.

On the same build, ``signoff run --release`` (each level with its own output folder, 7 cores each,
11 minutes) gave:

::

   SIGNOFF PASS fyne_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fyne_eq_a1: 31 passed; not applicable: rebuilt, levels, faults

A release compares the figures with ``runs/signoff.csv`` (``record``, 18 of 18 items on each level)
and, above 10,000 cells, leaves the kit's extra DRC rules out, which the whole runs had passed.

After the release, with the A1 review's tests in the patch and two more own checks (the model's A1
self-checks and the layer comparison's bad case), a whole ``make signoff`` from a clean checkout of
commit 6cd5024 (79 minutes, without ``--record``, so ``record`` compared the figures with the
release's) ended:

::

   SIGNOFF PASS fyne_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fyne_eq_a1: 31 passed; not applicable: rebuilt, levels, faults

with every own check and bad case of both layouts passing, A1's model self-checks 16 of 16.


Sixth run: release 1.1, both revisions
--------------------------------------

Release 1.1 changes the metal fill of Metal1 to Metal5 only (the release 1.1 run record). A whole
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 93028c3, with a read-only copy
of the locked limits beside it, ended after 79 minutes:

::

   SIGNOFF PASS fyne_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fyne_eq_a1: 30 passed; not applicable: rebuilt, levels, faults, record

with the floorplan check and every own check and bad case of both layouts passing, the fill check's
new bad case among them. ``runs/signoff.csv`` was written again and came out byte for byte equal to
release 1.0's: the cells, wiring and parasitics are 1.0's, and sign-off's timing, drop and power do
not see the fill. The kit's DRC (main and extra rules) and LVS passed on both new filled layouts.

On the same build, ``make density`` ran the kit's density rules on both filled layouts (scratch
configurations, own output folders): every rule passed but TM2.c, TopMetal2's global minimum, which
is the chip's. ``signoff run --release`` on each level, one after the other (own output folders, 7
cores each), gave:

::

   SIGNOFF PASS fyne_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fyne_eq_a1: 31 passed; not applicable: rebuilt, levels, faults

with ``record`` 18 of 18 on each level.

Seventh run: three levels, with the four-lane grade
---------------------------------------------------

``make signoff`` now builds and signs off the four-lane grade after A0 and A1. One run from a clean
checkout of commit e8e10c4, with a read-only copy of the locked limits beside it and no
``SIGNOFF_ARGS``, so that each level's figures were compared with ``runs/signoff.csv``, ended after
137 minutes with exit 0:

::

   SIGNOFF PASS fyne_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fyne_eq_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fyne_eq_l4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The floorplan checks, every own check and bad case of the three layouts, A1's layer comparison and
spare budget, and the four-lane late-slot bench with its broken copies passed. The record check
passed 18 of 18 figures on each level, so A0 and A1 are unchanged from release 1.1 and the grade
repeats its first pass; its routed DEF and filled GDS are byte for byte those of the first pass
(runs/four_lane_first_pass.rst). Later commits change CI, the equivalence tool's budget and
documents only. The lines are in ``runs/signoff_excerpt.txt``.
