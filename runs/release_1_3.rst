Release 1.3: the grade's A1 stepping beside A0, A1 and the grade
================================================================

Release 1.3 is commit d07b927. It adds ``fyne_eq_l4_a1``, the A1 stepping of the four-lane grade,
to the released levels: A1's patch and metal-only ECO on the grade's routed and filled database,
with the grade's own spares (the stepping's record is `l4_a1_respin.rst <l4_a1_respin.rst>`__). A0,
A1 and the grade are unchanged against release 1.2: the SHA-256 of their synthesized netlists, final
DEFs and filled GDS in the release build equal those that `release_1_2.rst <release_1_2.rst>`__
lists (section 2), so their release 1.2 ``--release`` verdicts stand for release 1.3. The
release run is complete: on one build of a clean checkout of the release commit, ``make signoff``
passed on all four levels with their records compared, and ``signoff run --release`` gave SIGNOFF
PASS on the stepping with the same figures. This record gives the release run's commands and
verdicts, the base and release checks, the stepping's own checks and late-slot runs, its views,
density, stricter antenna run and fill bound, and what was not run.

1. Changes since release 1.2
----------------------------

Since release 1.2 (commit 3c28a42):

- The stepping ``fyne_eq_l4_a1``: the patch ``eco/fyne_eq_a1.patch`` serves both grades (at four
  lanes it also patches ``design_l4.json`` and writes A1's four-lane and late-slot cases), the
  patched copy builds into ``build/l4_a1`` with its own synthesis at four lanes, and
  ``flow/a1_eco.tcl`` runs on the grade's final database through ``make l4-a1-TARGET``, with no
  second copy of the script. Its configuration ``signoff/fyne_eq_l4_a1.toml`` includes the
  specification's limits for the level and freezes the grade's final DEF.
- The ECO's base check: before the stepping's ECO, the grade's synthesized netlist, final DEF and
  filled GDS are compared with the SHA-256 that the release 1.2 record lists, and the ECO stops on a
  mismatch (``make released-base``, with its bad case ``make released-base-bad``).
- ``make signoff`` signs off four levels (``scripts/signoff_levels.sh``): the sign-off runs go one at a
  time, with the layouts of the next levels and the own checks of the last one beside them, and a
  run counts only with its SIGNOFF PASS line. ``make released-levels`` compares all nine release 1.2
  files.
- The late-slot bench runs on the stepping's patched RTL, synthesized netlist and ECO'd netlist,
  against A1's model, with a broken ring gate that must fail.
- CI runs the levels side by side at pinned thread counts, with the stepping's function checks and
  ``signoff run --early`` (``runs/ci_times.rst``).
- The README is short; the release history is `releases.rst <releases.rst>`__.

2. Release run
--------------

From a clean clone of commit d07b927, with ``build/`` a link to a new, empty folder under
/var/cache and the locked limits read-only beside the checkout:

.. code-block:: text

    make signoff                                                                    281 min, exit 0
    make density-l4-a1 SIGNOFF_THREADS=4                      62 min, TM2.c alone fails (section 5)
    make views                                                                      2.5 min, exit 0
    make strict-antenna-l4-a1                                                        25 min, exit 0
    make strict-antenna-bad                                                           4 min, exit 0
    make l4-a1-fill-coupling                                                          6 min, exit 0
    signoff run signoff/fyne_eq_l4_a1.toml --release --out build/signoff/release_fyne_eq_l4_a1 -j 8   24 min

The runs after ``make signoff`` in this list ran beside it, once the stepping's filled GDS was
built (the density run beside A0's and A1's sign-off runs, the others beside A0's and A1's), and
the ``--release`` run followed the stepping's sign-off run in ``make signoff``, beside its last own
checks and late-slot runs. None of them is a sign-off run of a whole level, so one whole sign-off
run ran at a time. ``make signoff`` took 281 minutes (00:17 to 04:58 UTC): A0's layout 20 minutes
with the grade's and the stepping's beside it, then the sign-off runs of A0 52, A1 56, the grade 60
and the stepping 64 minutes, one after another, and the stepping's own checks and late-slot runs 29
minutes after its sign-off run. For the ``make`` targets beside it, make rebuilt nothing (each found
the GDS up to date).

``make signoff`` ran without ``SIGNOFF_ARGS``, so each level's record check compared its figures
with ``runs/signoff.csv``. Its verdict lines:

.. code-block:: text

    SIGNOFF PASS fyne_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fyne_eq_a1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fyne_eq_l4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fyne_eq_l4_a1: 31 passed; not applicable: rebuilt, levels, faults

Each record check passed 18 of 18, so each level's figures equal its committed rows of
``runs/signoff.csv``. The stepping's ``frozen`` check passed 6 of 6 against the grade's final DEF,
its ``goals`` 8 of 8 (no cell added, removed, moved or resized), and its ``drc`` 3 of 3 with the
kit's extra rules (3,849 s). The ``--release`` run on the same build, with its own ``--out``:

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 335 s
    PASS  drc          3 of 3 items passed, 1417 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles_per_symbol=6 bench_lanes=4 synth_cells=51477 die_area_um2=2.5471e+06 core_area_um2=2.5192e+06 cell_area_um2=9.4924e+05 wire_length_um=3.2548e+06 power_mw=79.83 period_ns=7.272 setup_slack_ns=0.29693 hold_slack_ns=0.1134 timed_endpoints=57713 exceptions=30 excepted_endpoints=25838 max_delays_ns=7 lane_cycles_per_symbol=24
    SIGNOFF PASS fyne_eq_l4_a1: 31 passed; not applicable: rebuilt, levels, faults

It gave the same checks, with the same item counts, as the stepping's run in ``make signoff``, and
the same ``figures:`` line (compared as text). At a release of over 10,000 cells the kit's extra
rules are not run, as the note says; ``make signoff`` ran them. Density is not in the sign-off
configuration (section 5 runs it). The survivors of ``mutants`` were those of the development run:
6 (``window_armed``), 91 (the saturation of ``LOCK_LOSS_COUNT``) and 101 (``held_restore`` never
reset in lane 0), for 29 of 30 and 18 of 20.

The base check ran in the grade's layout part of ``make signoff``, ahead of the stepping's ECO, and
``make released-levels`` ran after the grade's sign-off run; both found every file equal to the
release 1.2 record:

.. code-block:: text

    equal synth/lanes4/fyne_eq.v: 4a71b318c941bcc510d31e12b59de8f62cbfc3d793742eaef07914a0f818ff6b
    equal l4/flow/final.def: f1bb3a644a359401149e4479e6d21fce82230b8cf4f511f40892cb719b855ab5
    equal l4/flow/filled.gds: a6a0fedc505ef31bf1c131a83833d6dcecdfd5c65c327c7cb8eecfe8dbf9dda8
    RELEASED FILES PASS: 3 files equal to the record
    ...
    RELEASED FILES PASS: 9 files equal to the record

The release build's files (``sha256sum``, paths under ``build/``), taken after the layouts were
built and again after the last run; the two lists are equal. The nine files of A0, A1 and the grade
equal the release 1.2 record, and the stepping's four (under ``l4_a1/``) equal those of the
development build of ``l4_a1_respin.rst``:

.. code-block:: text

    a22d5ed3645dbec1036f84c1be1d967711974c999f2763184915608e33b358b9  synth/lanes3/fyne_eq.v
    d3ec060e83f7719ab8db948a4cc8cd5a420ca5159da1c93478bdea2a12a83830  a1/build/synth/lanes3/fyne_eq.v
    4a71b318c941bcc510d31e12b59de8f62cbfc3d793742eaef07914a0f818ff6b  synth/lanes4/fyne_eq.v
    216c0a414b3ea793602f13662145cb8a473722de4585c51c696b0f5d36553daa  l4_a1/build/synth/lanes4/fyne_eq.v
    b4ee6779bda579dcf54b752ce6ea70ff191820a9738098d9ba358d92b2afb7a7  flow/final.def
    3058d85984a7acfaf81f8f9d640525af0c59cfc6aac1bd677a3bd27b9b976cb8  a1/flow/final.def
    f1bb3a644a359401149e4479e6d21fce82230b8cf4f511f40892cb719b855ab5  l4/flow/final.def
    2a4d3cb7e0edea1dca833518cec6ebbd5ce4a0dc1ace86e2cc2fcc06e471ce02  l4_a1/flow/final.def
    0230e54d998dd2ce0b48f80d2da18b7289f2b383dab74cf0b3ed1e39201c22ae  flow/filled.gds
    f8091e17d937f7b2446b1c5c66df3caf6bd2d8c9f4b39cf451b03315b83bbbff  a1/flow/filled.gds
    a6a0fedc505ef31bf1c131a83833d6dcecdfd5c65c327c7cb8eecfe8dbf9dda8  l4/flow/filled.gds
    30a18b7afb6f165b86a37eb50cabaf8e3b4a436f2582fdcbb06bde5916504bc4  l4_a1/flow/filled.gds
    156de43017812e65b095a076ee69736ab4816600e48193b410a0daa498da7df6  l4_a1/flow/final.v

3. The stepping's own checks
----------------------------

``make l4-a1-checks`` and the late-slot targets ran in ``make signoff`` after the stepping's sign-off
run, and every check and bad case passed. The model's self-checks at four lanes passed 17 of 17,
and its late-slot cases 18 of 18. Lines of the checks:

.. code-block:: text

    SCAN FLUSH PASS: 8 chains, 6556 flops
    SCAN FLUSH BROKEN CASE PASS: the check fails on chains 2 and 5 and only there
    RESET X CHECK PASS: fwd_valid sym_valid hreadyout hresp irq scan_out known from two cycles after assertion to 200 mclk cycles after release
    RESET X BAD CASE PASS: without a reset the check fails
    left for a later change: 2025 of 2044 spare gates and 292 of 292 spare flops free, farthest core point 77.1 um from a group with a free gate, at (2136.8, 409.8)
    SPARE CHECK PASS
    SPARE CHECK BAD CASE PASS: a missing group fails reach and chain
    SPARE CHECK BAD CASE PASS: a spare flop on a leaf of its own fails leaf alone
    cells added: 0 (0 of them spare)
    cells removed: 0 (0 of them spare)
    cells moved: 0 (0 of them spare)
    cells resized: 0 (0 of them spare)
    spare gates used: 19 (budget 30)
    spare flops used: 0 (budget 3)
    ECO SPARES PASS
    ECO SPARES BAD CASE: failed as expected (moved)
    layers that differ: 10/0 Metal2, 10/22 Metal2, 19/0 Via1, 29/0 Via2, 30/0 Metal3, 30/22 Metal3, 49/0 Via3, 50/0 Metal4, 50/22 Metal4, 66/0 Via4, 67/0 Metal5, 67/22 Metal5
    A1 XOR PASS: every layer below Metal1 equals A0's
    A1 XOR BAD CASE PASS: missing base fill fails the comparison
    RELEASED FILES BAD CASE PASS: the changed file fails alone
    STITCHED EQUIVALENCE BAD CASE PASS: the broken gate is found

The layer comparison's ``A0`` is the stepping's base, the grade. The equivalence chain proved the
patched four-lane RTL against the stepping's synthesized netlist with all 1,849 compare points
compared, and that netlist against the ECO'd netlist, spare flops taken out, register by register
with all 20,633 compare points compared; both verdicts were equivalent. Its bad case turns the ring
gate ``spare_114_3`` from NOR2 into NAND2, and the proof then fails at ``pd_enable``. The recipe
of that bad case also prints an error of ``awk``: make expands the instance argument a second time,
inside the proof's work folder, where the spare list's relative path does not resolve. The first
expansion, which the netlist edit uses, finds the gate, as the ``bad case:`` line shows, so the
result stands; the message is a defect of the recipe, listed in section 6.

The late-slot bench on A1 at four lanes (the patched RTL in Verilator and in the four-state
simulator, two seeds each, then its three broken copies of the lane, which failed on every seed),
and on the stepping's netlists against A1's model:

.. code-block:: text

    PASS synth netlist, unknown start, seed 1  SUMMARY late slot: 3277 comparisons, 0 errors  (4 s)
    PASS synth netlist, random start 1, seed 1  SUMMARY late slot: 3277 comparisons, 0 errors  (238 s)
    PASS synth netlist, random start 2, seed 2  SUMMARY late slot: 3277 comparisons, 0 errors  (240 s)
    PASS synth netlist, random start 3, seed 3  SUMMARY late slot: 3277 comparisons, 0 errors  (230 s)
    PASS final netlist, unknown start, seed 1  SUMMARY late slot: 3277 comparisons, 0 errors  (4 s)
    PASS final netlist, random start 1, seed 1  SUMMARY late slot: 3277 comparisons, 0 errors  (329 s)
    PASS final netlist, random start 2, seed 2  SUMMARY late slot: 3277 comparisons, 0 errors  (273 s)
    PASS final netlist, random start 3, seed 3  SUMMARY late slot: 3277 comparisons, 0 errors  (268 s)
    bad case synth netlist (sg13g2_nand4_1 _067237_ made sg13g2_nor4_1), failure expected: SUMMARY late slot: 3037 comparisons, 40 errors
    BAD CASE PASS synth netlist: the bench failed on the broken gate
    bad case final netlist (sg13g2_nor2_1 spare_114_3 made sg13g2_nand2_1), failure expected: SUMMARY late slot: 3061 comparisons, 36 errors
    BAD CASE PASS final netlist: the bench failed on the broken gate

The same ``make signoff`` also passed, for A0, A1 and the grade, the floorplan checks with their bad
cases, every own check and bad case (scan flush, reset check, spare check, feed points, fill check),
A1's own checks, layer comparison and base check, and the grade's late-slot bench on its RTL and
netlists.

4. Views
--------

``make views`` (2.5 minutes) wrote the hand-off views of the four levels under ``build/views``, each
corner's timing view in a session of its own. All twelve of the stepping's view files (GDS, LEF,
netlist, the Liberty view and SPEF of each corner, the SDC of each mode) are byte-equal to those of
the development build that the integration notes describe.
On the stepping's fast view the ``cell_rise`` and ``cell_fall`` tables of ``hrdata[0]`` span 0.54 to
1.32 ns, against 0.83 to 1.99 ns on the typical and 1.36 to 3.09 ns on the slow one. The LEF's
pins and outline part is byte-equal to the grade's, and its obstructions differ where the ECO's
wires run. The LEF check of the stepping:

.. code-block:: text

    outline 2253.60 x 1130.22 um and 228 signal pins in 7 groups as the specification gives, equal to the final DEF
    LEF PINS PASS
    bad case: irq moved from x 735.36 to 735.84
    FAIL hsel to irq at x 40.32 to 735.84, the specification gives 40.32 to 735.36
    FAIL LEF and final DEF differ at 1 pins: irq
    LEF PINS BAD CASE PASS: the moved pin fails

5. Density, stricter antenna run and fill bound of the stepping
--------------------------------------------------------------

``make density-l4-a1 SIGNOFF_THREADS=4`` ran the sign-off's ``drc`` with the kit's density rules on
the stepping's filled GDS of the release build (a scratch copy of its configuration, its own
``--out``), in 62 minutes beside ``make signoff``; make rebuilt nothing for it. Every rule passed but
TM2.c, TopMetal2's global minimum, which only the chip can meet, so the run ends in SIGNOFF FAIL
with ``drc`` at 3 of 4 and make's exit status 2, as on the grade. Against the grade's release 1.2
figures, Metal3 to Metal5 moved by 0.01 to 0.03 points where the ECO's wires and their fill changed:

.. code-block:: text

    Activ      Density % = 35.27%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 23.52%  [Min = 15.00%]
    Metal1     Density % = 41.55%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 40.57%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 40.31%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 47.06%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 48.39%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 32.15%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    FAIL  drc          3 of 4 items passed, 3708 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1126.80, 565.11) in fyne_eq

The stricter antenna deck (the kit's antenna rules without diode credit), ``make
strict-antenna-l4-a1``, ran to the end on the stepping's filled GDS in 25 minutes beside ``make
signoff``, and ``make strict-antenna-bad`` failed its case (an inverter with a long input wire) as
required:

.. code-block:: text

    31 antenna rules run on filled.gds (fyne_eq)
    STRICT ANTENNA PASS: no marker
    STRICT ANTENNA BAD CASE PASS: the long input wire fails the deck

The fill's bound on timing (``make l4-a1-fill-coupling``, 6 minutes beside ``make signoff``), every
fill shape taken as grounded and its coupling added to the nets beside it, adds 37.2 pF to 55,216
nets of the stepping, as on the grade (37.2 pF, 55,207 nets), and moves the flow's timing as on the
grade, so the sign-off margins cover it:

.. code-block:: text

    fill coupling: routed: mclk setup 0.299 ns at g_lane[2].u_lane.bank.a_rdata[4]$_DFF_PP0_/D, slow corner
    fill coupling: routed: hclk setup 1.343 ns at u_ahb_regs.hrdata[20]$_DFFE_PN0P_/D, slow corner
    fill coupling: with fill: mclk setup 0.241 ns at g_lane[2].u_lane.bank.a_rdata[4]$_DFF_PP0_/D, slow corner
    fill coupling: with fill: hclk setup 1.280 ns at u_ahb_regs.hrdata[28]$_DFFE_PN0P_/D, slow corner
    fill coupling: with fill: mclk hold 0.136 ns at g_lane[1].u_lane.tap_entries[1].word[13]$_DFF_PP0_/SCD, fast corner
    fill coupling: with fill: hclk hold 0.133 ns at u_cdc_bridge.window_hold_wdata[30]$_DFFE_PP_/D, fast corner

6. Not run or not checked
-------------------------

- signoff/pending and tb/pending are absent (empty) in the release commit, and no locked limit
  misstates the requirements.
- ``signoff run --release`` was not rerun on A0, A1 and the grade: their nine files equal release
  1.2's, and release 1.2's verdicts (SIGNOFF PASS on each, `release_1_2.rst <release_1_2.rst>`__)
  stand. ``make signoff`` signed each off again on this build with its record compared.
- Density, the stricter antenna deck and the fill bound were not rerun on A0, A1 and the grade,
  whose filled GDS are unchanged.
- The recipe of the stepping's equivalence bad case (``make l4-a1-equivalence-final-bad``) prints
  an error of ``awk`` from its second expansion of the instance argument (section 3). Its result is
  not affected. The release commit keeps the recipe; commit 001c775, after the release, lets make
  decide the bad-case test, so the argument reaches the shell once. On the development build's
  stepping the changed recipe's bad case failed the proof as required, without the error, and its
  good case was equivalent. That commit is not part of release 1.3 and was not in its release run.
- Open items carried over: the surviving mutants (``window_armed``, the saturation of
  ``LOCK_LOSS_COUNT``, ``held_restore``), the ring gate's benefit not shown by the model, the
  ``ID`` and cell name shared with the grade, TM2.c, and the inside of the kit's SRAM macros, which
  is not checked.
