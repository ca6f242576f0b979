The whole receiver with the FLL on, and sign-off of the four levels
===================================================================

With the FLL on and pilots present, which is how the block is run, the whole receiver (``EQ_CFG`` =
ENABLE | ADAPT | CARRIER | FLL | REACQ, ``MU_SHIFT`` 8, ``KP_SHIFT`` 4, ``KI_SHIFT`` 10, ``FLL_SHIFT``
12, superframes of 400 pairs whose first 64 carry pilots, noise of one sample unit per axis, no echo
and no offset) lost a static carrier phase on some data sequences and, more rarely, the carrier after
a burst of random samples. This record gives the causes found in the model, the mends in the RTL, the
tests that fail before the mends and pass after them, the floorplan that the larger netlist needs,
and the one ``make signoff`` of all four levels on commit e6af613.

What the model showed before the mends
--------------------------------------

The model reproduced both reported results (``model/carrier_cases.py``, ``whole_receiver_setup``, the
form before the mends as ``before_whole_receiver_mend``):

- From a static phase of +40 degrees, data sequence 6 of the model's channel, ``F`` reached -994 with
  no offset and 90% of the decisions were still wrong after 20,000 symbols; at -40 degrees, sequence
  44, ``F`` reached 665 and the decisions were right only from symbol 16,500. On most sequences that
  acquire, ``F`` still moved by 100 to 200.
- After 1,500 pairs of random samples in a locked receiver (from symbol 5,000, sequence 30), ``F``
  moved and the receiver stayed wrong to the end of 20,500 symbols.

A trace of the +40 degree case showed three causes. While the FLL pulled in, each miss cleared the
misses, so the search started 16 windows after the FLL settled, and until then the equalizer adapted
on wrong decisions and the integrator ran at a false lock: both turn the equalizer's output from one
superframe to the next, which the FLL's comparison of pilots takes for a frequency (the loop's
correction sum is added linearly, while ``D`` follows the turn with its sine). Each such move of more
than 64 set ``pulling_in`` again. The burst case has a cause of its own: random samples in the pilot
slots are valid symbols, so the FLL formed and applied estimates from them.

Mends
-----

Commit 48b059c (specification, sections Carrier loop, Carrier search and Frequency-locked loop; the
integration notes, section Carrier loop):

- ``eq_fll`` tests each superframe's pilots for coherence: ``r_i = (z_i >>> 6) * conj(c_i)``, ``A``
  the sum of ``r_i``, ``M`` the sum of ``|Re r_i| + |Im r_i|``, coherent when
  ``4 * (|Re A| + |Im A|) >= 3 * M``. An estimate is applied only when this superframe and the one
  before are coherent (``frame_coherent``). The code of each pilot comes from an LFSR of its own.
- ``eq_lock_monitor``: a miss while the FLL pulls in counts, up to 15, instead of clearing the misses,
  so the search starts at the first miss after the FLL has settled. With the FLL on, a miss at whose
  end the FLL has settled sets ``miss_hold``, which holds the LMS step up to the next window end, and
  restarts the loop through ``restart_integrator``. ``adapt_hold`` (the search or ``miss_hold``) is a
  register and is the hold that the error unit takes; the phase detector stays held by the search
  alone.

Variants tried in the model on the way, each against the same data sequences and the model's other
checks (runs outside the suite):

- Holding the detector as well as the LMS step after every miss, the FLL's pull-in included: the
  static-phase and burst cases pass, but the FLL check fails at 2e-4 rad per symbol (9.6% of the
  decisions wrong in the second half), since the loop no longer helps the FLL pull in.
- Holding the LMS step after every miss, the pull-in included: the workload case no longer converges
  from its cold start (329 errors in its last 1,000 symbols).
- Holding the detector after a settled miss as well: every model check passes. The mend keeps the
  detector on, so that the loop can still pull in by itself a phase just beyond the range in which a
  window passes, rather than wait 16 windows for the search; no check measures this choice.
- Restarting the loop at every miss, the pull-in included: the FLL check fails at 4e-4 rad per symbol.
- Without the coherence test, the burst case still fails (``F`` up to 417 on one of 50 sequences).

Tests
-----

Model checks (``make check-model``), each judging the decisions against the symbols sent and ``F``
against the offset (within 64 of 0):

- ``check_receiver_static_phase``: -40 and +40 degrees, data sequences 1 to 48, 20,000 symbols each;
  decisions right within the acquisition bound. The form before the mends is late or wrong on 10 of
  the 96.
- ``check_receiver_burst``: sequences 1 to 50; right within three windows and the 1,000-symbol pull-in
  allowance of the burst's end. The form before fails 12 of the 50.
- ``check_receiver_cases``: the three new carrier cases below at three and four lanes, each failed by
  the form before.
- In A1's patch the same three checks run on the outer-ring detector (``_a1``), and pass.

Carrier cases through the top-level testbench (``make carrier-cases``), on data sequences on which
the form before is still wrong at the end of the case: ``receiver_phase_plus40`` (sequence 4),
``receiver_phase_minus40`` (7) and ``receiver_burst`` (32). The testbench checks every symbol and the
final registers, ``FREQ`` among them, against the model's files, so these runs check the RTL's
decisions and ``F`` through the model's check of the same cases. New bad cases of ``make
carrier-cases-bad`` take each rule back: ``pull_in_clears_misses``, ``no_miss_hold``,
``no_miss_restart`` and ``untested_pilots``.

The carrier unit bench has two new cases, ``settled_miss`` (the misses saturate while the FLL pulls
in, then each miss holds the LMS step and restarts the loop) and ``noise_pilots`` (random samples over
two superframes' pilots), and the same four bad cases. The ``reacquire`` case now runs 4,800 slots
(from 2,400). It was lengthened while the detector hold was tried, when the search took the
superframes in which its 2,400 slots had applied an estimate with a rounded shift; with the mend as
built the unit model reaches 4 such estimates in 2,400 slots and 6 in 4,800, and the longer case
stays.

Runs on commit 108a47f before the sign-off: model checks 21 of 21 on A0 and 37 of 37 on A1's patched
tree; ``make unit-carrier`` 28 of 28 in Verilator and in the four-state simulator; ``make
carrier-cases`` 11 of 11 on A0's RTL.

Whole-receiver acquisition over phases
--------------------------------------

``python3 runs/acquisition_times.py --whole`` runs the whole receiver from 12 static phases (-43.5 to
+44.5 degrees in steps of 8) on sequences 1 to 8, at three and four lanes:

.. code-block:: text

    model, offset 0, 3 lanes: 0 of 96 later than 10724, latest 7250
    model, offset 0, 4 lanes: 0 of 96 later than 10724, latest 7250
    model, offset 0.0001, 3 lanes: 7 of 96 later than 10724, latest 16750
    model, offset 0.0001, 4 lanes: 7 of 96 later than 10724, latest 16750
    before the mends, offset 0, 3 lanes: 7 of 96 later than 10724, latest 18250
    before the mends, offset 0, 4 lanes: 7 of 96 later than 10724, latest 18250
    before the mends, offset 0.0001, 3 lanes: 10 of 96 later than 10724, latest 16250
    before the mends, offset 0.0001, 4 lanes: 10 of 96 later than 10724, latest 16250

With an offset the FLL's slower pull-in remains (release history, section Open items).

The search's bound
------------------

The search's bound stays 9,724 symbols at the reset ``WINDOW`` (9,904 with the FLL on and superframes of
400 pairs, since the search then starts once the FLL has settled), against 5,508 before the search
returned to its start after each offset. ``python3 runs/acquisition_times.py`` measures it with
``ADAPT``, ``FLL`` and ``REACQ`` off (blocks of 250 decisions under 2% wrong):

.. code-block:: text

    -43.5 degrees: right from symbol 8750
    -35.5 degrees: right from symbol 6000
    -27.5 degrees: right from symbol 4250
    -19.5 degrees: right from symbol 2750
    -11.5 degrees: right from symbol 1750
     -3.5 degrees: right from symbol 1750
     +4.5 degrees: right from symbol 1750
    +12.5 degrees: right from symbol 2250
    +20.5 degrees: right from symbol 3000
    +28.5 degrees: right from symbol 4250
    +36.5 degrees: right from symbol 6750
    +44.5 degrees: right from symbol 9500
    latest: 9500

This is listed as a miss against the earlier 5,508 (README, release history).

Floorplan
---------

The coherence test and the hold add 14,181 um2 of cells at three lanes (818,815 um2 against 804,634;
``eq_fll`` 9,159 cells in the hierarchical synthesis, 746 of them flops, against 8,120 and 675). At
54.9% the die would be above the area goal (2,223,835 um2 from the first synthesis of the mend), and
at 55.4% it is 2097.12 x 1050.84 um, 2,203,737 um2, so the floorplan now starts at 55.5%, the lowest
setting in tenths of a percent within the goal: 2093.28 x 1050.84 um, 2,199,702 um2 (commit 0b381d0).
The grade's frozen core starts at 54.9% (898,607 um2 of cells).

A1 patch
--------

Commit 108a47f regenerates ``eco/fyne_eq_a1.patch`` on the mended tree: the model check's imports and
check list and the case list merged with A1's, A1 wrappers of the three whole-receiver checks, and the
A1 case files of every case from A1's model. The patch applies to a clean export of the commit with
``patch -p1`` and gives the tree that the checks above ran on.

Layout
------

All four levels were laid out again from the synthesized netlists of the mended RTL: A0 and the grade
through every stage to GDS, A1 and the grade's A1 stepping as the metal-only ECO of the patch on those
routed databases. No stage of an earlier layout, and no ECO script or patch of an earlier layout, was
kept: the stage-12 ECO round and the A1 ECO select their targets from the database they run on, and
both ran on the new ones. In the flow's own timing after its ECO round A0 ends with ``mclk`` +0.179 ns
and hold +0.117 ns (global route: 1 track over on 1 gcell edge, 0 short of tracks), the grade with
``mclk`` +0.059 ns and hold +0.104 ns (42 tracks on 38 gcell edges, 0 short); the router ended with no
violation on both. The SRAM inputs' hold in the flow is at least +0.137 ns on A0 and +0.104 ns on the
grade.

Sign-off
--------

A first ``make signoff`` on commit 108a47f (from 20:13 UTC) gave A0 and A1 SIGNOFF PASS, but A0's own
checks failed: the SRAM reset-path check's SystemVerilog reader refused two uses before declaration
in ``eq_fll`` (``frame_coherent`` and ``write_valid``). Commit ce60b3f declares and orders them; the
synthesized netlists of both grades came out the same, byte for byte, so no layout stage was redone.
The run was stopped during the grade's sign-off, and commit e6af613 adds the bad cases below.

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record L4_SIGNOFF_ARGS=--record
L4_A1_SIGNOFF_ARGS=--record`` then ran on commit e6af613 from 21:20 UTC. It found every layout stage's
inputs the same by content and used the layouts that the first run had built from the same netlists
(A0 and the grade routed by 20:14, both ECOs by 20:26, every filled GDS by 20:31). A CI trial on a
clean clone of commit adb04e7 ran beside it on seven cores. Verdict lines:
``runs/signoff_excerpt_whole_receiver.txt``.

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
     - +0.181 ns
     - +0.088 ns, +0.278 ns
     - +0.802 ns (``hresetn``)
     - 2,199,702
     - 50,959 cells, coverage 99.1% and 98.8%, mutants 29 of 30 and 17 of 20, drop 0.065% (VDD) and
       0.061% (VSS), 69.6 mW
   * - ``fyne_eq_a1`` (A1)
     - SIGNOFF PASS, 30 checks
     - +0.181 ns
     - +0.088 ns, +0.278 ns
     - +0.802 ns
     - 2,199,702
     - 50,545 cells in its own synthesis, coverage 98.4% and 98.2%, mutants 29 of 30 and 17 of 20,
       drop 0.065% and 0.062%, 69.8 mW
   * - ``fyne_eq_l4`` (grade)
     - SIGNOFF PASS, 29 checks
     - +0.189 ns
     - +0.092 ns, +0.306 ns
     - +1.739 ns (``mrst_n``)
     - 2,547,064
     - 56,319 cells, coverage 99.1% and 98.8%, mutants 29 of 30 and 17 of 20, drop 0.068% and 0.075%,
       82.7 mW
   * - ``fyne_eq_l4_a1`` (grade's A1)
     - SIGNOFF PASS, 30 checks
     - +0.188 ns
     - +0.092 ns, +0.306 ns
     - +1.739 ns
     - 2,547,064
     - 56,857 cells in its own synthesis, coverage 98.4% and 98.2%, mutants 29 of 30 and 17 of 20,
       drop 0.068% and 0.074%, 82.0 mW

Mutants. Every level keeps ``window_armed`` in the bridge (mutant 6) and the saturation of
``LOCK_LOSS_COUNT`` (91), which the testbench's notes explain, and both A1 levels keep the step flag
(94). Two survivors are new with this RTL: on A0 mutant 97, ``miss_hold`` taking its next value in
every cycle but the window end, and mutant 109, ``pilot_fault`` never set after a superframe's first
slot; the grade keeps the same two as 98 and 106, A1 keeps 109 and the grade's A1 stepping 106. None of the bench's twelve runs
has a settled miss outside the search, or a restore slot among the pilots of a compared superframe.
The bench is locked and its twelve runs are full, so the better tests are our own: run outside the
suite, the carrier unit bench fails on each (6 and 4 of its 28 runs), and the carrier case
``receiver_burst`` fails on the first (1,690 symbol errors); both are bad cases of ``make
unit-carrier-bad`` and the first also of ``make carrier-cases-bad`` (commit e6af613). They are listed
in the release history's open items.

Floorplan and own checks. A0: core 2083.68 x 1043.28 um, 58.8% of the core in cells and macros, 244
spare groups, the farthest core point 77.4 um from a spare, 3.20% of the standard-cell area in spares
(3.33% as the floorplan check counts them), 6,465 flops flushed on 8 chains, no SRAM input reached from
a flop reset between edges, hold through the gated memory enables +0.474 ns and their setup +3.693
ns. The grade: 58.3% of its frozen core, 292 spare groups, 78.9 um, 3.45% (3.61%), 7,073 flops on 8
chains, no SRAM input reached from a flop reset between edges, hold through the gated enables +0.434
ns and their setup +3.590 ns. A1's own checks passed: the model's self-check with the A1 switch (37 of
37), scan flush, the four-state reset check and the spare checks, with 19 of 1,708 spare gates and no
spare flop used, no cell added, removed, moved or resized, and every layer below Metal1 equal to A0's.
The stepping's checks passed the same way: the model's self-check with the A1 switch (37 of 37), 19 of
2,044 spare gates and no spare flop, no cell added, removed, moved or resized, every layer below Metal1
equal to the grade's, and its late-slot bench on the RTL and both netlists, with its bad cases
failing. The grade's late-slot bench passed on the RTL and both netlists, and failed on its broken
copies. ``make signoff`` ended at 23:33 UTC with exit 0.

The layout pictures (``make layout-picture``) were drawn from these layouts: doc/layout.png (A0),
doc/layout_l4.png, doc/layout_levels.png, doc/layout_a1_eco.png, doc/layout_l4_a1_eco.png and
doc/fill_detail.png.
