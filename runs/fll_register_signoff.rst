FLL correction register and sign-off of the four levels
=======================================================

The run record of the search and FLL mends left the four-lane grade failing setup at 7 ``mclk``
endpoints on commit 6e43309, two of them in the FLL's 41-bit correction sum, which took the loop
output straight from the loop filter across half the grade's die, and its A1 stepping unsigned. This
record mends that path in the RTL, moves A0's floorplan to keep the die within the area goal, puts a
carrier search into the sign-off bench, and gives the one ``make signoff`` of all four levels on
commit eb972be, 13:37 to 15:56 UTC.

RTL: the correction sums
------------------------

``eq_fll`` now takes the loop's term ``t`` and the slot's flags (a slot, a superframe start, a pilot
slot before the last) from a register one cycle after the slot, so the loop output's wire from ``u_loop_filter`` ends in
a register of its own (commit 14ea435). ``C`` is kept in two halves, the low 21 bits carrying into the
high 20 bits one cycle later. Slots are at least ``TAPS_PER_LANE`` cycles apart, so ``C``, ``V`` and
``W`` have settled two cycles after their last slot, before the next superframe start reads ``C`` and
``W`` and before the correlation after the last pilot reads ``W``: every value that the FLL reads is
the one it read before, and the model is unchanged (specification section FLL). ``eq_fll`` has 8,120
cells in the hierarchical synthesis of three lanes (675 flops, against 8,125 and 625).

Run on the new RTL: ``make unit-carrier`` passes 26 of 26 runs in Verilator and in the four-state
simulator, ``make unit-carrier-bad`` catches 24 of 24 bad cases (``fll_pilot_correction`` now edits the
new lines to sum over pilot slots alone), and ``make carrier-cases`` passes 8 of 8 runs.

Floorplan
---------

The register and the split sum add 3,849 um2 of cells at three lanes (804,634 um2 against 800,785). At
54.7% the die would be 2099.04 x 1050.84 um, 2,205,755 um2, above the specification's area goal of at
most 2,200,000 um2, so the floorplan now starts at 54.9%, the lowest setting in tenths of a percent
within the goal: 2091.36 x 1050.84 um, 2,197,685 um2 (commit e5b9e34, specification section
Floorplan). The statement of work's 52% stays an open item. The grade's core is frozen and unchanged.

Sign-off bench
--------------

A first ``make signoff`` on commit e5b9e34 (from 12:40 UTC) gave A0 SIGNOFF PASS, but its ``mutants``
check kept a survivor that no earlier record lists: mutant 94, ``rtl/eq_error.sv:107``, the step flag
to the lock monitor stuck at 0. None of the bench's twelve runs enters the carrier search, so a step
slot never reached the lock monitor. The same edit, run outside the suite through the testbench on
each carrier case, failed ``acquire`` (5,784 symbol errors), ``acquire_adapt`` (1,734) and ``burst``
(544), and passed the other five. The bench may run twelve runs at most and its file is locked, so
``acquire_adapt`` now takes the place of the second, unseeded ``reset_min`` run in ``design.json``
and ``design_l4.json`` (commit 53dbd76, testbench notes). The seeded ``reset_min`` run stays. The A1
patch replaces the new run with ``slip``, since A1's twelve runs were already full. ``make
carrier-cases-bad`` has the same edit as the bad case ``step_flag_dropped`` (commit eb972be), which
fails ``acquire_adapt`` on A0's RTL in our own suite and in CI.

``signoff run --only bench,coverage,mutants,gatesim`` on A0 with the new list (its own ``--out``)
passed: mutants 29 of 30 and 19 of 20, lines 99.0% and branches 98.8% (98.3% and 98.1% before). The
first ``make signoff`` was stopped during A1's sign-off, and the second was started on commit eb972be.

The same edit on A1's patched tree, run outside the suite in the same way, fails ``acquire_adapt``
(1,725 symbol errors) and ``burst`` (129) and passes without the edit. A1's sign-off bench has no run
with the search, so the mutant survives A1's ``mutants`` check (below).

Layout and sign-off
-------------------

Before the sign-off, the grade was laid out on commit 14ea435 and judged at global route (setup
+0.407 ns, hold +0.100 ns in the flow's timing; after the stage's repair 12 gcell edges over their
adjusted capacity by 12 tracks, all with free tracks) and after routing and the flow's ECO round
(setup +0.203 ns, hold +0.130 ns, no failing end), against -0.218 ns at 17 ends on commit 6e43309. A0
at 54.9% routed with +0.159 ns of setup in the flow's timing. In sign-off the grade's five worst setup
ends are sums of lanes 1 and 3 and a read of lane 2's tap bank (+0.328 to +0.374 ns), and A0's three
worst the lane adder's total and two of lane 0's sums (+0.261 to +0.303 ns); the FLL is no longer
among them.

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record L4_SIGNOFF_ARGS=--record
L4_A1_SIGNOFF_ARGS=--record`` ran on commit eb972be from 13:37 UTC. The four layouts were built
between 12:33 and 13:02 UTC from the content of commit e5b9e34 (A0 by hand just before that commit,
the others by the first run), whose RTL, constraints, flow and A1 RTL eb972be keeps: the second run
found every stage's inputs the same by content and did not redo them.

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
     - +0.261 ns
     - +0.120 ns, +0.356 ns
     - +1.508 ns (``hresetn``)
     - 2,197,685
     - 49,953 cells, coverage 99.0% and 98.8%, mutants 29 of 30 and 19 of 20, drop 0.068% (VDD) and
       0.079% (VSS), 70.3 mW
   * - ``fyne_eq_a1`` (A1)
     - SIGNOFF PASS, 30 checks
     - +0.261 ns
     - +0.120 ns, +0.356 ns
     - +1.508 ns
     - 2,197,685
     - 49,570 cells in its own synthesis, coverage 98.5% and 98.2%, mutants 29 of 30 and 17 of 20,
       70.5 mW
   * - ``fyne_eq_l4`` (grade)
     - SIGNOFF PASS, 29 checks
     - +0.328 ns
     - +0.116 ns, +0.368 ns
     - +2.316 ns (``mrst_n``)
     - 2,547,064
     - 55,655 cells, coverage 99.0% and 98.8%, mutants 29 of 30 and 19 of 20, drop 0.053% and 0.062%,
       82.8 mW
   * - ``fyne_eq_l4_a1`` (grade's A1)
     - SIGNOFF PASS, 30 checks
     - +0.328 ns
     - +0.116 ns, +0.368 ns
     - +2.312 ns
     - 2,547,064
     - 55,500 cells in its own synthesis, coverage 98.5% and 98.2%, mutants 29 of 30 and 18 of 20,
       drop 0.053% and 0.063%, 82.1 mW

The survivors of ``mutants`` are ``window_armed`` in the bridge (mutant 6) and the saturation of
``LOCK_LOSS_COUNT`` (mutant 91) on every level, which the testbench's notes explain. Both A1 levels
keep mutant 94 (the step flag, above), and A1 also mutant 101, ``held_restore`` never reset in lane 0,
which the testbench's notes explain.

A0's floorplan check and own checks passed: core 2081.76 x 1043.28 um, 58.0% of the core in cells and
macros, 243 spare groups with the farthest core point 78.0 um from a spare and 3.25% of the
standard-cell area in spares (3.39% as the floorplan check counts them), every scan chain flushed, no SRAM input reached from a flop reset between edges, and the last reset
stage's paths into the SRAMs held at both corners (hold through the gated memory enables +0.359 ns,
their setup +3.475 ns). The grade's floorplan check and own checks passed: 57.8% of its frozen core,
292 spare groups, 79.1 um, 3.51% of spare area, 7,000 flops flushed on 8 chains, no SRAM input reached
from a flop reset between edges, hold through the gated enables +0.450 ns and their setup +3.239 ns.
Its late-slot bench passed on the RTL (Verilator and the four-state simulator, two seeds each) and on
the synthesized and final netlists (unknown state and three random starts each), and failed on its
broken copies. A1's own checks passed: the model's self-check with the A1 switch (31 of 31), scan
flush, the four-state reset check and the spare checks, with 19 of 1,701 spare gates and no spare
flop used, no cell added, removed or moved, and every layer below Metal1 equal to A0's. The
stepping's checks passed the same way: 19 of 2,044 spare gates, no spare flop, no cell added, removed or moved, every layer below Metal1 equal to the
grade's, and its late-slot bench on the RTL and both netlists, with its bad cases failing.

The layout pictures (``make layout-picture``) were drawn from these layouts: doc/layout.png (A0),
doc/layout_levels.png (A0 and the grade), doc/layout_a1_eco.png and doc/layout_l4_a1_eco.png (the
spare gates that the two ECOs use) and doc/fill_detail.png. In the grade's picture the FLL still fills
the strip between TB3 and the pilot buffers; with the loop output registered at the FLL's edge, the
distance from the loop filter in the centre column no longer sets a path.

The verdict lines are in ``runs/signoff_excerpt_fll_register.txt`` and the recorded figures in
``runs/signoff.csv``.

Third reported input
--------------------

The third input reported with the faults (FLL and ``REACQ`` on, ``MU_SHIFT`` 9, lock window 16 with
``LOCK`` 12 and ``UNLOCK`` 8, 63 per level, superframes of 80 pairs with 16 pilots, clean and random
phases of 1,500 to 4,500 cycles) was run again in the model on this RTL's form, with the script of the
earlier record outside the repository (16,000 pairs, four seeds, three lanes). As there, no form
locked, release 1.3's included, so no snapshot was taken and the report's lock and loss cycle is not
reproduced. ``F`` at the end of the run, with no frequency offset in the input, was +188, +315, -1,734
and +610 on this form, against +40,472, +52,977, +21,035 and -9,319 with the earlier search and the
earlier FLL, and +46,396, +55,916, +27,082 and -8,441 with release 1.3's loop: the FLL no longer
follows the search's steps. Decisions over the second half were 84% to 94% wrong on this form and
over 99% on the other two. The input stays an open item.
