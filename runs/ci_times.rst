CI step times
=============

These are the step times of ``make ci`` on commit bebf22b, in a clean clone with an empty build
folder (run 2 of the side-by-side plan). The machine has 15 cores and 47 GB. Other jobs ran on it
throughout, with a load average of 4.75 at the start and 20.42 at the end. The run took 912 s,
against 1,733 s for the last sequential run of 16 steps (commit 3bb2208).

22 steps passed and ``l4-a1-function`` failed. The A1 patch brings bench cases at three lanes only,
so the four-lane bench compares the patched RTL with A0's four-lane cases, and 10 of its 16 runs fail
(``symbol 2: got i -28 q -3360 dec 15,2, expected i -49 q -3360 dec 15,2`` in the workload run).

.. list-table::
   :header-rows: 1

   * - step
     - level
     - threads
     - seconds
     - start offset, s
   * - l4-synthesis
     - l4
     - 3
     - 23
     - 0
   * - l4-function
     - l4
     - 3
     - 706
     - 0
   * - function
     - a0
     - 3
     - 616
     - 0
   * - synthesis
     - a0
     - 3
     - 18
     - 0
   * - a1-synthesis
     - a1
     - 3
     - 18
     - 0
   * - flow
     - a0
     - 3
     - 72
     - 18
   * - a1-function
     - a1
     - 3
     - 648
     - 18
   * - l4-flow
     - l4
     - 3
     - 87
     - 23
   * - floorplan
     - a0
     - 1
     - 89
     - 90
   * - l4-floorplan
     - l4
     - 1
     - 118
     - 110
   * - l4-a1-synthesis
     - l4-a1
     - 3
     - 35
     - 110
   * - l4-a1-function
     - l4-a1
     - 3
     - 227
     - 145
   * - l4-equivalence
     - l4
     - 3
     - 43
     - 228
   * - l4-late-slot-netlist
     - l4
     - 4
     - 344
     - 372
   * - equivalence
     - a0
     - 3
     - 47
     - 616
   * - l4-early
     - l4
     - 3
     - 228
     - 663
   * - early
     - a0
     - 3
     - 212
     - 666
   * - a1-early
     - a1
     - 3
     - 159
     - 706
   * - l4-a1-early
     - l4-a1
     - 3
     - 162
     - 716
   * - model
     - a0
     - 1
     - 61
     - 716
   * - a1-model
     - a1
     - 1
     - 76
     - 716
   * - l4-a1-model
     - l4-a1
     - 1
     - 80
     - 716
   * - l4-late-slot
     - l4
     - 4
     - 47
     - 865

The four levels run side by side. The plan table in ``scripts/ci_steps.sh`` gives every step a
pinned thread count, and a step starts only while the threads of the running steps fit the 15 cores,
taking its turn in the table's order. The grade's make chain (synthesis, flow, floorplan check,
equivalence and the late-slot netlist bench) is the longest that must run in sequence, so it heads
the table. The four function runs take most of the cores, at three each, and the early runs, the
model checks and the RTL late-slot bench fill in around them. Make steps of one level run one after
another, because two makes at once can race on a content stamp. Synthesis runs once per level, and
the steps after it reuse its netlist through the stamps.

The order cost time in this run. ``l4-late-slot-netlist`` was ready at 271 s but needs four threads,
and only three were free beside the four function runs, so it waited until 372 s. The steps below it
waited too, and A0's ``equivalence``, ready at 179 s, started at 616 s.
