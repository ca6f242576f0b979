CI step times
=============

These are the step times of ``make ci`` on commit aaad8b7, in a clean clone with an empty build
folder, an empty home folder and the locked limits read-only beside it, run as ``.ci/run`` runs it
(15 cores, 47 GB). For its first 12 minutes our own checks of the stepping's layout and the layout
pictures ran beside it on up to 8 threads. All 30 steps passed in 1,213 s (20 minutes), against
1,113 s for 30 steps on commit d731e55 on a quiet machine; the carrier cases now run four cases and
four bad cases.

The four levels run side by side. Each step holds a pinned thread count, and a step starts in the
plan's order once the steps that it follows have ended and while the running steps' threads fit
the cores. Synthesis and the flow through stitching run first, at the project's eight threads, so
that CI checks the netlists and layouts that ``make signoff`` builds. The four function runs of
sign-off (lock, design, bench, coverage and mutants) and the carrier cases, whose testbench builds
take about four minutes each, are the longest steps, and the rest fills the cores beside them. The
make steps of one level run one after another, since two makes at once can rewrite the same content
stamp. Each step is given 40 minutes and fails past them.

.. list-table::
   :header-rows: 1

   * - step
     - level
     - threads
     - start, s
     - seconds
   * - synthesis
     - a0
     - 8
     - 0
     - 10
   * - l4-synthesis
     - l4
     - 8
     - 10
     - 4
   * - flow
     - a0
     - 8
     - 14
     - 20
   * - l4-flow
     - l4
     - 8
     - 34
     - 32
   * - a1-synthesis
     - a1
     - 8
     - 66
     - 10
   * - function
     - a0
     - 3
     - 76
     - 291
   * - l4-a1-synthesis
     - l4-a1
     - 8
     - 76
     - 10
   * - l4-function
     - l4
     - 3
     - 76
     - 306
   * - a1-function
     - a1
     - 3
     - 86
     - 308
   * - floorplan
     - a0
     - 1
     - 86
     - 27
   * - l4-a1-function
     - l4-a1
     - 3
     - 86
     - 308
   * - l4-a1-model
     - l4-a1
     - 1
     - 86
     - 135
   * - l4-floorplan
     - l4
     - 1
     - 86
     - 38
   * - l4-a1-late-slot
     - l4-a1
     - 1
     - 221
     - 43
   * - l4-equivalence
     - l4
     - 3
     - 264
     - 25
   * - l4-late-slot-netlist
     - l4
     - 4
     - 367
     - 109
   * - l4-a1-late-slot-netlist
     - l4-a1
     - 4
     - 382
     - 104
   * - equivalence
     - a0
     - 3
     - 394
     - 22
   * - l4-early
     - l4
     - 3
     - 394
     - 108
   * - early
     - a0
     - 3
     - 416
     - 95
   * - a1-early
     - a1
     - 3
     - 476
     - 65
   * - a1-model
     - a1
     - 1
     - 486
     - 124
   * - l4-a1-early
     - l4-a1
     - 3
     - 486
     - 71
   * - model
     - a0
     - 1
     - 486
     - 59
   * - sram-reset-paths
     - a0
     - 1
     - 486
     - 59
   * - l4-late-slot
     - l4
     - 4
     - 511
     - 27
   * - carrier-cases
     - a0
     - 4
     - 538
     - 515
   * - l4-carrier-cases
     - l4
     - 4
     - 542
     - 260
   * - a1-carrier-cases
     - a1
     - 4
     - 557
     - 421
   * - l4-a1-carrier-cases
     - l4-a1
     - 4
     - 802
     - 411

The critical path runs through the grade's A1 steps: its carrier cases follow its late-slot step,
start at 802 s once threads are free and take 411 s. A0's carrier cases, with their four bad copies
built side by side, take 515 s.
