CI step times
=============

These are the step times of ``make ci`` on commit d731e55, in a clean clone with an empty build
folder, an empty home folder and the locked limits read-only beside it, run as ``.ci/run`` runs it.
Nothing else ran on the machine (15 cores, 47 GB). All 30 steps passed in 1,113 s (19 minutes),
against 1,085 s for 25 steps on commit afbe154.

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
     - 5
   * - l4-synthesis
     - l4
     - 8
     - 5
     - 6
   * - flow
     - a0
     - 8
     - 11
     - 18
   * - l4-flow
     - l4
     - 8
     - 29
     - 24
   * - a1-synthesis
     - a1
     - 8
     - 53
     - 5
   * - l4-a1-synthesis
     - l4-a1
     - 8
     - 58
     - 7
   * - l4-a1-model
     - l4-a1
     - 1
     - 65
     - 74
   * - l4-a1-late-slot
     - l4-a1
     - 1
     - 139
     - 35
   * - l4-function
     - l4
     - 3
     - 58
     - 285
   * - function
     - a0
     - 3
     - 58
     - 236
   * - a1-function
     - a1
     - 3
     - 65
     - 252
   * - l4-a1-function
     - l4-a1
     - 3
     - 65
     - 302
   * - floorplan
     - a0
     - 1
     - 65
     - 23
   * - l4-floorplan
     - l4
     - 1
     - 65
     - 29
   * - l4-equivalence
     - l4
     - 3
     - 174
     - 24
   * - l4-late-slot-netlist
     - l4
     - 4
     - 294
     - 91
   * - l4-a1-late-slot-netlist
     - l4-a1
     - 4
     - 317
     - 91
   * - equivalence
     - a0
     - 3
     - 343
     - 20
   * - l4-early
     - l4
     - 3
     - 363
     - 89
   * - early
     - a0
     - 3
     - 368
     - 79
   * - a1-early
     - a1
     - 3
     - 385
     - 53
   * - l4-a1-early
     - l4-a1
     - 3
     - 408
     - 61
   * - model
     - a0
     - 1
     - 408
     - 33
   * - sram-reset-paths
     - a0
     - 1
     - 408
     - 49
   * - a1-model
     - a1
     - 1
     - 408
     - 73
   * - l4-late-slot
     - l4
     - 4
     - 441
     - 23
   * - carrier-cases
     - a0
     - 4
     - 452
     - 512
   * - l4-carrier-cases
     - l4
     - 4
     - 464
     - 242
   * - a1-carrier-cases
     - a1
     - 4
     - 469
     - 399
   * - l4-a1-carrier-cases
     - l4-a1
     - 4
     - 706
     - 407

The critical path runs through the grade's A1 late-slot steps and its carrier cases, which start
at 706 s once the late-slot step of that level has ended and take 407 s; A0's carrier cases, with
their two bad copies built side by side, take 512 s.
