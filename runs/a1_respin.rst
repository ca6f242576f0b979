Revision A1: metal-only respin
==============================

A1 is A0 with the two changes of the specification's section on revision A1, made on A0's spare
cells in metal. Its RTL is A0's with ``eco/fyne_eq_a1.patch``, which make applies to a copy of the
tracked sources under ``build/a1/src``; that copy is synthesized by its own Makefile, and the
layout is the ECO stage ``flow/a1_eco.tcl`` on A0's routed database.

Patch and synthesis
-------------------

The RTL part of the patch adds the outer-ring term to ``pd_enable`` (with an assertion that the ring
belongs to the symbol in the product stage) and sets ``status_slip`` from the synchronized
``reacquiring``. The synthesized A1 netlist (``files.synth`` of A1) has 45,477 cells against A0's
45,817, with the same 5,704 registers under the same names. Synthesis redraws the whole netlist
after any change of logic: other seeds of A0 itself gave 45,556 to 45,642, and each change alone
gave 45,435 and 45,403, so the difference is the tool's spread and not new logic. The
synthesized netlist is equivalent to the patched RTL, and not to A0's RTL (it differs at
``hrdata[7]``, behind the new gate in front of ``status_slip``).

ECO
---

The stage finds ``pd_enable``, ``status_slip``, the ten decision registers and the second stage of
the ``reacquiring`` synchronizer by query, and builds the two new D functions from spare gates:

- per axis, the low four bits all 0 or all 1 (NOR2 and NAND2 pairs), picked by a mux on bit 4,
  a NOR2 across the axes and a mux as the AND into A0's enable term;
- for the flag, one mux as the OR with the group's tie-high, selected by the synchronized
  ``reacquiring``.

It uses 19 spare gates (7 NOR2, 6 NAND2, 2 inverters, 4 muxes) in five groups next to the slicer,
the detector and the AHB registers, and no spare flop. Before routing it evaluates both D nets
through the cells in the database for all 2,052 input values. The 38 touched nets (19 new, the ten
decision nets, the two old D nets, the synchronizer output and six tie nets) are routed again
incrementally; ``flow/a1_wires.py`` compares the two DEFs and finds no other net whose wiring
changed and every line ahead of the nets (cells, pins, supply wiring) equal.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted wires)
     - A0
     - A1
   * - ``mclk`` setup, slow corner
     - +0.597 ns
     - +0.597 ns
   * - ``hclk`` setup, slow corner
     - +1.461 ns
     - +1.461 ns
   * - hold, fast corner (``mclk``, ``hclk``)
     - +0.137 ns, +0.129 ns
     - +0.137 ns, +0.129 ns
   * - ring path (decision registers, six spare gates, ``pd_enable``), slow corner
     -
     - +4.355 ns setup, +0.482 ns hold
   * - wire on the touched nets
     - 1,071 um
     - 3,059 um (Metal2 to Metal5)
   * - spare gates and flops used
     -
     - 19 of 30, 0 of 3

The picture shows the ECO's nets (green), the rewired spare cells (red) and the A0 cells on those
nets (magenta), in a 523 x 262 um window whose lower left corner is at (1009, 145) um: the slicer's
decision registers and ``pd_enable`` at the right, with groups 108, 109, 122 and 123 beside them,
and ``status_slip`` with group 105 at the left (``make layout-picture``, on the release's A1 layout).

.. image:: ../doc/layout_a1_eco.png

The spare budget check (``make check-eco-spares``) counts the spare gates and flops whose
connections differ from A0 and fails above 30 gates or three flops or on any added, removed, moved
or resized cell; its bad case moves one register by a site in a copy and must fail, which it does.

Layers
------

A1's GDS is its routed DEF streamed as A0's, its own metal fill, and A0's base fill file merged
unchanged. ``make a1-xor`` compares every layer of A0's and A1's filled GDS: all layers below
Metal1 (Activ, GatPoly and their fill, Cont, pSD, NWell and the marker layers), Metal1, TopVia1 and
TopMetal1 are equal, and Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 differ, local
metal fill included. Text labels are not compared.

Bench side of the patch
-----------------------

The patch also gives the model an A1 switch (ring gate, ``SLIP`` at the model's status level; A0's
case files regenerate byte for byte with it off), five A1 cases (``slip_noise``, ``slip_set``,
``slip_clear_idle``, ``slip_clear_busy`` and ``slip_turn``, three lanes, expected files in ``l3/a1``)
and A1 expected files for the other carrier cases. Built with ``FYNE_EQ_A1``, the testbench checks
``SLIP`` and ``irq`` on every ``STATUS`` read, and its ``slip`` run adds the reset cases of the review:
``hresetn`` during ``REACQUIRE`` released at eight phases of ``hclk`` (R31), and ``mrst_n`` swept over
16 ``mclk`` cycles around the entry into ``REACQUIRE`` (R37, where SLIP came out 1 for the cuts from
4 cycles before the first read of ``REACQUIRING`` onwards and 0 for earlier ones). The model's
self-checks gain ``check_ring_starved`` (R35) and ``check_slip_turn`` (R36), and ``make a1-s-curve``
prints the detector's S-curve of both revisions (R34):

.. list-table::
   :header-rows: 1

   * - phase offset, degrees
     - A0 mean ``pe``
     - A1 mean ``pe``
     - ring points decided wrongly
     - inner points decided wrongly
   * - 1.00
     - 1521
     - 343
     - 0%
     - 0%
   * - 1.50
     - 2193
     - 456
     - 6.1%
     - 0.45%
   * - 1.75
     - 2106
     - 274
     - 34.1%
     - 3.6%
   * - 2.00
     - 1411
     - -66
     - 76.4%
     - 13.7%
   * - 2.50
     - 0
     - -203
     - 99.9%
     - 41.5%

(200,000 uniform symbols a point, additive noise 0.12 per axis, equalizer gain 1.) The small-angle
gain of A1 is 0.226 of A0's.

The reset cases of the ``slip`` run, ``slip_turn``, the two model checks and the S-curve came after
release 1.0 (commit 96e9760); the release's bench held the first four A1 cases and the ``SLIP`` and
``irq`` checks. Each new check was seen to fail on a copy with the fault it looks for (a fabric reset
that keeps the flag, an ``mrst_n`` that sets it, a flag gated by ``REACQ``, a ring that also takes
decisions 1 and 30). With them, ``signoff run signoff/fyne_eq_a1.toml --only
lock,design,bench,coverage,mutants,gatesim`` passed on the release's A1 netlist: bench 16 of 16,
coverage 99.7% of lines and 99.6% of branches, mutants 29 of 30 and 19 of 20, gate-level runs 24 of
24. In the model the ring gate did not reduce slips either: over phase
noise of 0.001 to 0.004 rad per square-root symbol, additive noise 0.12 to 0.25 and four loop
settings, with A1's shifts lowered by 2 as the specification advises, A1 did as well as A0 or
worse. ``slip_noise`` therefore shows only that the revisions differ (A0 reacquires once, A1 locks
late and never reacquires).

Sign-off
--------

Release 1.0 is commit fabc853. A whole ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of it rebuilt A0 from the RTL to its filled GDS, built A1 from A0's database, and ended (70 minutes,
``runs/signoff_excerpt.txt``):

::

   SIGNOFF PASS fyne_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fyne_eq_a1: 30 passed; not applicable: rebuilt, levels, faults, record

The floorplan check and the own checks of both layouts passed in the same run: scan flush of all
eight chains (5,947 flops), the four-state reset check, the spare check with its failing cases, and
for A1 the spare budget (19 of 30 gates, 0 of 3 flops, no cell added, removed, moved or resized,
with its failing case) and the layer comparison (every layer below Metal1 equal to A0's).
``equiv`` proves A1's final netlist against the resynthesized patched RTL and ``rtl`` against the
patched RTL itself, with 440 of about 18,400 compare points resting on 20,000 random cycles, as in
A0. ``frozen`` passed all six kept items with 38 nets rerouted. Both levels are recorded in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - A0
     - A1
   * - ``mclk`` setup, func, slow corner
     - +0.642 ns
     - +0.642 ns
   * - ``hclk`` setup, func, slow corner
     - +1.467 ns
     - +1.467 ns
   * - hold, fast corner (``mclk``, ``hclk``)
     - +0.122 ns, +0.123 ns
     - +0.122 ns, +0.123 ns
   * - worst setup of any mode (the max-delay bound from ``hresetn``)
     - +0.628 ns
     - +0.628 ns
   * - static drop, worst rail
     - 0.0718%
     - 0.0719%
   * - power at the workload, typical corner
     - 66.1 mW
     - 66.6 mW
   * - wire length
     - 2,635,334 um
     - 2,637,321 um
   * - coverage, lines and branches
     - 99.7%, 99.6%
     - 99.7%, 99.6%
   * - mutants, overall and control
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - DRC, LVS, antennas, router check
     - 0, clean, 0, 0
     - 0, clean, 0, 0

A1's power rises by 0.45 mW because its workload runs the A1 testbench, whose symbols differ once
the ring gate changes the loop. The worst paths are A0's, since the ECO's paths have slack to
spare (the ring path at +4.355 ns setup in the flow).

The configuration has no ``[frozen] except``: the first trial listed the 19 used spares there, and
sign-off refused them because they match no change (the spares are rewired, not moved or resized).
This was tried again with signoff 1.6d and gave the same answer.
