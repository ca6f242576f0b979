CI step times
=============

These are the step times of ``make ci`` on commit 16e1527, in a clean clone with an empty build
folder, an empty home folder and the locked limits beside it, run as ``.ci/run`` runs it (15 cores,
47 GB, nothing else running), copied from the step summary that the run prints at its end. All 31
steps passed in 1,834 s (31 minutes). On commit ffa5c6c, where A0's carrier cases and their nine bad
copies still ran as one step at four threads, 30 steps passed in 2,412 s and that step took 1,856 s
of its 2,400 s limit; the bad copies now run as a step of their own at six threads, three copies side
by side, once the good cases have passed. Earlier, on commit aaad8b7 with four bad copies, 30 steps
passed in 1,213 s.

On commit f05ae08, with the four fast-FLL carrier cases and seventeen bad copies, a trial on seven
cores beside the grade's layout and sign-off (not alone on the machine) passed all 31 steps in 7,125 s;
the bad copies took 2,182 s. Since that step grows with each bad case, the step limit is now 3,600 s
(commit eb480ab). No run alone on the machine was made on this RTL.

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
     - 11
   * - l4-synthesis
     - l4
     - 8
     - 11
     - 7
   * - flow
     - a0
     - 8
     - 18
     - 28
   * - l4-flow
     - l4
     - 8
     - 46
     - 38
   * - a1-synthesis
     - a1
     - 8
     - 84
     - 9
   * - l4-a1-synthesis
     - l4-a1
     - 8
     - 93
     - 12
   * - l4-a1-model
     - l4-a1
     - 1
     - 105
     - 271
   * - l4-a1-late-slot
     - l4-a1
     - 1
     - 376
     - 48
   * - l4-function
     - l4
     - 3
     - 93
     - 385
   * - function
     - a0
     - 3
     - 93
     - 346
   * - a1-function
     - a1
     - 3
     - 105
     - 395
   * - l4-a1-function
     - l4-a1
     - 3
     - 105
     - 428
   * - floorplan
     - a0
     - 1
     - 105
     - 29
   * - l4-floorplan
     - l4
     - 1
     - 105
     - 44
   * - l4-equivalence
     - l4
     - 3
     - 424
     - 29
   * - l4-late-slot-netlist
     - l4
     - 4
     - 453
     - 148
   * - l4-a1-late-slot-netlist
     - l4-a1
     - 4
     - 478
     - 136
   * - equivalence
     - a0
     - 3
     - 500
     - 29
   * - l4-early
     - l4
     - 3
     - 529
     - 135
   * - early
     - a0
     - 3
     - 533
     - 122
   * - a1-early
     - a1
     - 3
     - 602
     - 74
   * - l4-a1-early
     - l4-a1
     - 3
     - 614
     - 82
   * - model
     - a0
     - 1
     - 614
     - 114
   * - sram-reset-paths
     - a0
     - 1
     - 614
     - 75
   * - a1-model
     - a1
     - 1
     - 614
     - 221
   * - l4-late-slot
     - l4
     - 4
     - 664
     - 31
   * - carrier-cases
     - a0
     - 4
     - 676
     - 269
   * - l4-carrier-cases
     - l4
     - 4
     - 695
     - 270
   * - a1-carrier-cases
     - a1
     - 4
     - 696
     - 423
   * - l4-a1-carrier-cases
     - l4-a1
     - 4
     - 945
     - 446
   * - carrier-cases-bad
     - a0
     - 6
     - 965
     - 869

The critical path runs through A0's carrier cases: the good cases start at 676 s and take 269 s, and
the nine bad copies, each a build of the testbench on a copy of the RTL with one rule taken back or broken,
start at 965 s once six threads are free and take 869 s. The grade's A1 carrier cases follow its
late-slot step and its model check, and end at 1,391 s.
