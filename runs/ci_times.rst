CI step times
=============

These are the step times of ``make ci`` on commit afbe154, in a clean clone with an empty build
folder, an empty home folder and the locked limits read-only beside it, run as ``.ci/run`` runs it.
Nothing else ran on the machine (15 cores, 47 GB), whose load average was 0.54 at the start. All 25
steps passed in 1,085 s (18 minutes), against 1,733 s for the last sequential run of 16 steps on
commit 3bb2208.

The four levels run side by side. Each step holds a pinned thread count, and a step starts in the
plan's order once the steps that it follows have ended and while the running steps' threads fit
the cores. Synthesis and the flow through stitching run first, at the project's eight threads, so
that CI checks the netlists and layouts that ``make signoff`` builds. The four function runs of
sign-off (lock, design, bench, coverage and mutants) are the longest steps, at three threads each,
and the rest fills the cores beside them. The make steps of one level run one after another, since
two makes at once can rewrite the same content stamp. Each step is given 40 minutes and fails past
them.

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
     - 13
   * - l4-synthesis
     - l4
     - 8
     - 13
     - 15
   * - flow
     - a0
     - 8
     - 28
     - 37
   * - l4-flow
     - l4
     - 8
     - 65
     - 55
   * - a1-synthesis
     - a1
     - 8
     - 120
     - 12
   * - l4-a1-synthesis
     - l4-a1
     - 8
     - 132
     - 18
   * - l4-a1-model
     - l4-a1
     - 1
     - 150
     - 56
   * - l4-a1-late-slot
     - l4-a1
     - 1
     - 206
     - 73
   * - l4-function
     - l4
     - 3
     - 132
     - 569
   * - function
     - a0
     - 3
     - 132
     - 468
   * - a1-function
     - a1
     - 3
     - 150
     - 518
   * - l4-a1-function
     - l4-a1
     - 3
     - 150
     - 592
   * - floorplan
     - a0
     - 1
     - 150
     - 66
   * - l4-floorplan
     - l4
     - 1
     - 150
     - 82
   * - l4-equivalence
     - l4
     - 3
     - 279
     - 43
   * - l4-late-slot-netlist
     - l4
     - 4
     - 600
     - 303
   * - l4-a1-late-slot-netlist
     - l4-a1
     - 4
     - 668
     - 301
   * - equivalence
     - a0
     - 3
     - 701
     - 34
   * - l4-early
     - l4
     - 3
     - 735
     - 222
   * - early
     - a0
     - 3
     - 742
     - 210
   * - a1-early
     - a1
     - 3
     - 903
     - 130
   * - l4-a1-early
     - l4-a1
     - 3
     - 952
     - 133
   * - model
     - a0
     - 1
     - 952
     - 39
   * - a1-model
     - a1
     - 1
     - 952
     - 68
   * - l4-late-slot
     - l4
     - 4
     - 969
     - 57

The critical path runs through the grade's A1 function run (150 to 742 s), which makes the cores
free for the two netlist runs of the late-slot bench (about 300 s each, four threads each), and
the early sign-off runs that follow them.
