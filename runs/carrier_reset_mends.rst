Carrier loop and modem reset mends
==================================

Five faults were reported against the released levels, each seen at the ports with legal inputs.
All five are mended here in the RTL, the model and the documents, each with a test that fails on the
earlier form and passes on the mended one. The acquisition with the equalizer adapting on a channel
that the cold-start taps do not open stays open (section Carrier search). The figures
below come from the model checks and benches named with them, run on the development tree of this
record's commits; the layouts and sign-off of the four levels on the mended RTL are in the release
history.

Reset loop gains on a clean carrier
-----------------------------------

The integral term was ``pe >>> KI_SHIFT``. The floor takes half a unit from the integrator in every
counted symbol, and the loop can cancel that push only with a standing phase error whose mean ``pe``
is about ``2**(KI_SHIFT-1)``. At the reset gains the detector cannot give that much under noise, and
``I`` ran away. Both loop filter shifts and the FLL's shift now round half up (specification,
sections Arithmetic, Carrier loop and Frequency-locked loop).

``check_clean_carrier_held`` in ``make check-model`` runs a single cursor of 22,795 on tap 1, uniform
data, no offset, ``EQ_CFG`` = ENABLE | CARRIER and the reset ``LOOP_CFG``, for 10,000 symbols at both
lane counts, and runs the same with the floored filter as its failing case. Wrong decisions, allowing
a quarter turn, in the first and second half (the same at three and four lanes):

.. list-table::
   :header-rows: 1

   * - noise per axis
     - rounded shifts
     - floored integral term (earlier form)
   * - 39 (35.6 dB)
     - 0.14%, 0.30%
     - 79.4%, 97.9%
   * - 31 (37.7 dB)
     - 0%, 0%
     - 77.3%, 97.0%

A1 counts only outer-ring symbols, so its floor pushes less often. Its check runs 20,000 symbols,
where the floored filter leaves 63% and 29% of the decisions wrong at noise 31 and the rounded one
none. The RTL runs the noise-39 case through the top-level testbench (``make carrier-cases``, case
``carrier_hold``), which compares every symbol with the model, and its bad case with the floored
integral term fails with 5,785 errors.

FLL with the carrier loop on
----------------------------

The FLL took the pilots after the rotator, whose phase carries the loop's correction, so once the
integrator held the offset nothing pulled ``F`` to it. The FLL now adds back ``24`` times the sum of
the NCO's correction terms over the pilot steps (specification, section Frequency-locked loop).
``check_fll_with_carrier`` runs pilots of ``31 + 31j`` times ``c_i``, 64 of every 400 symbols,
``KP_SHIFT`` 4, ``KI_SHIFT`` 10, ``FLL_SHIFT`` 12 and noise 2.8 per axis for 20,000 symbols, and
takes the mean of ``F`` over the superframe starts of the second half:

.. list-table::
   :header-rows: 1

   * - offset, rad per symbol
     - ``F`` that cancels it
     - with the correction sum
     - without it (earlier form)
   * - 0
     - 0
     - -5
     - +54
   * - 1e-4
     - -267
     - -248
     - +64
   * - 2e-4
     - -534
     - -545
     - -66
   * - 4e-4
     - -1,068
     - -1,069
     - +314

The check asks for the mean within 10% or 64 of the target and no more than 1% wrong decisions, and
for the earlier form to miss the target at every non-zero offset. The RTL runs the 2e-4 case
(``fll_carrier``) in the testbench, and its bad case without the correction sum fails with 3,203
errors. The carrier unit bench holds the same rules at unit level, with four bad cases
(``make unit-carrier-bad``: each floored shift and the FLL without the correction sum), all caught.

A1 settles ``F`` at every offset as well, but at 2e-4 rad per symbol its outer-ring loop ends in a
false lock with 46% of the decisions wrong. That check runs as a listed miss in A1's model checks.

Modem reset and the SRAM inputs
-------------------------------

``mrst_n`` cleared every modem flop asynchronously, and the tap bank and pilot buffer pins were logic
of those flops. An assertion within the macro's setup and hold window could move an address while
the port was enabled, and write a word that was not addressed. The modem's flops now take a copy of
the reset that two more flops assert at an ``mclk`` edge, the output-valid registers keep the
asynchronous one, and the copy also gates every SRAM memory enable, so each port is off at the edge
after the assertion (specification, section Clocks and resets; interface, section Resets).

``make sram-reset-paths`` traces every SRAM input pin of the flattened RTL back to flops and lists
any flop whose reset is asserted between clock edges. On the mended RTL it traced 1,232 pins and 355
flops at three lanes and 1,540 pins and 442 flops at four, and listed none. Its bad case, on the RTL
of release 1.3, lists 674 flop-to-pin paths, among them ``window_addr_held`` into lane 0's
``A_ADDR``. ``make reset-assertion-timing`` times the paths that the clocked assertion makes, which
sign-off's timing leaves out (Own checks, section Reset assertion timing). The locked testbench's
runs passed on all four levels with the new reset.

Carrier search
--------------

The decision-directed detector's range is about 2 degrees, and a start or a phase hit beyond it ended
in a false lock. An earlier attempt with a blind quadrant detector outside ``LOCKED`` locked on too few
seeds of the workload channel and was not built. The search now in the RTL keeps the
decision-directed detector and finds the phase by trial: after 16 lock windows in a row below
``UNLOCK`` it holds the detector and steps the NCO by 1.406 degrees after every further such window,
and the first window at ``UNLOCK`` or above hands the phase back to the loop (specification, section
Carrier search). A window reaches the reset ``UNLOCK`` within about 1.2 degrees of a lock point, so
no lock point is stepped over, and 64 steps cover a quarter turn.

The held integrator mends the reacquisition with the FLL off: the loop filter keeps ``I`` of every
window that ends ``LOCKED``, and restores and search steps start from it when ``EQ_CFG.FLL`` is 0
(from 0 when it is 1, since ``F`` then holds the offset). A first form that started from the held
value with the FLL on too failed ``check_fll_with_carrier`` at 4e-4 rad per symbol (96% of decisions
wrong): ``F`` took the offset while the held ``I`` still carried it, and the search ran with twice the
offset. The search step enters the FLL's correction sum, since a step during the pilots otherwise
reads as a frequency.

First symbol from which every block of 500 has at most 1% of its decisions wrong, from a static phase
at ``KP_SHIFT`` 4 and ``KI_SHIFT`` 10, three lanes, noise 2.8 per axis, 20,000 symbols
(``check_model.acquisition``; "earlier loop" is the model without the search and the held
integrator, "never" means some block after it stays wrong):

.. list-table::
   :header-rows: 1

   * - phase, degrees
     - A0, earlier loop
     - A0, search
     - A1, earlier loop
     - A1, search
   * - 3
     - never
     - 5,500
     - never
     - 5,500
   * - -3
     - never
     - 1,500
     - never
     - 1,500
   * - 10
     - 1,500
     - 5,000
     - 18,000
     - 5,000
   * - -10
     - 1,500
     - 1,500
     - 11,000
     - 1,500
   * - 20
     - 17,000
     - 5,000
     - never
     - 5,000
   * - -20
     - 8,500
     - 1,500
     - never
     - 1,500
   * - 40
     - 19,000
     - 4,000
     - never
     - 4,000
   * - -40
     - never
     - 3,000
     - never
     - 3,000

Every phase from -45 to +45 degrees in steps of 1 degree settled by symbol 5,500 on A0 and A1 at
these gains, and every third degree at the reset gains (A0) and at a noise of 20 per axis (A1). The
specification's bound at the reset ``WINDOW`` is 5,508 symbols to the hand-over, and the model check
allows 1,000 more for the pull-in. The search also mends A1's false lock while the FLL pulls in 2e-4
rad per symbol, which had run as a listed miss: ``check_fll_with_carrier`` now judges A1's decisions
at every offset.

Reacquisition with an offset of 1e-4 rad per symbol, the FLL off, ``LOCK_CFG`` threshold 64 and
window 5, ``LOCK_LEVEL`` 24 and 16, bursts of 64 random pairs at symbols 25,000, 35,000 and 45,000
(55,000 symbols, three lanes, A1 at ``KP_SHIFT`` 4 and ``KI_SHIFT`` 10, four seeds): with the earlier
loop and ``REACQ`` 1, 35% to 93% of the decisions from 20,000 to 25,000 were wrong and at most one
burst of three was recovered; with the search and the held integrator every seed was right before
the bursts and recovered each burst within the first 250 symbols, with ``REACQ`` 1 as with 0. A0's
earlier loop already reacquired in this input.

The search cannot help where the taps do not open the eye at the right phase. On the model of the
workload channel (echoes, cross-polarization leakage, a single-cursor cold start, the FLL on), no
seed of 16 was acquired from 17 or 40 degrees with ``ADAPT`` on, and none of 4 with ``ADAPT`` off
from the channel's own 0.6 degrees; from 0.6 degrees with ``ADAPT`` on, the same 4 of 16 seeds fail
to converge with and without the search, and the 12 others give the same error counts and ``F`` with
and without it.
These runs used scripts outside the repository on copies of the model; the acquisition with the
equalizer adapting stays an open item.

Layout and sign-off
-------------------

The first layouts of the mended RTL (commit 6e6571e) signed off A0 and A1, while the grade and its
stepping missed one path in the shift and capture modes by 15 ps: ``mrst_n``, which ``scan_mode``
hands straight to the reset tree, ran on through the new memory-enable gate into pilot buffer 1.
Holding the memory enables open while ``scan_mode`` is 1 took that path out (commit 2808018). The
grade's layout of that commit then missed the same bound in recovery instead:

.. code-block:: text

    fail recovery/shift/slow_1p08V_125C: -0.706 ns (at least 0), mrst_n to g_lane[2].u_lane.tap_word[9]$_DFF_PP0_/RESET_B; 392 of 6024 endpoints miss, by 70.24 ns in all
    fail recovery/capture/slow_1p08V_125C: -0.706 ns (at least 0), mrst_n to g_lane[2].u_lane.tap_word[9]$_DFF_PP0_/RESET_B; 392 of 6024 endpoints miss, by 70.24 ns in all

The path took 2.45 ns of weak buffers from the west pin to the bypass mux beside the synchronizer,
then 5.0 ns of reset tree. The flow times the func mode alone, where ``scan_mode`` is 0 and neither
half is pressed: the port's wire only has to reach the synchronizer within 7.0 ns, and the tree the
next clock edge. We now bound both halves in the flow's own timing (``flow/reset_budget.sdc``): 1.5
ns from ``mrst_n`` and 5.0 ns from the synchronizer's last stage. Sign-off reads the mode files
without these lines. On the grade's ECO database the test-mode path then took 4.24 ns (OpenSTA,
slow corner), and the flow's ``mclk`` setup stayed at +0.253 ns. The stepping's sign-off of commit
2808018 was stopped, since the grade's layout had to change.

One ``make signoff SIGNOFF_ARGS=--record`` (with the same for the four-lane levels) on commit
bc0a08d, with the carrier search, the held integrator and the budget, rebuilt the four levels in the
development build and signed them off one at a time, from 01:55 to 04:16 UTC:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - worst setup, func
     - worst hold
     - worst test-mode recovery
     - minutes
   * - ``fyne_eq``
     - SIGNOFF PASS, 29 passed
     - +0.366 ns
     - +0.117 ns
     - +1.908 ns (``mrst_n``)
     - 25
   * - ``fyne_eq_a1``
     - SIGNOFF PASS, 30 passed
     - +0.366 ns
     - +0.117 ns
     - +1.908 ns
     - 24
   * - ``fyne_eq_l4``
     - SIGNOFF PASS, 29 passed
     - +0.349 ns
     - +0.111 ns
     - +2.224 ns (``hresetn``; ``mrst_n`` more)
     - 30
   * - ``fyne_eq_l4_a1``
     - SIGNOFF PASS, 30 passed
     - +0.349 ns
     - +0.111 ns
     - +2.224 ns (``hresetn``)
     - 30

The die of A0 is 2093.28 x 1050.84 um (2,199,702 um2), within the specification's goal at 52.4%
starting utilization, with 46,238 synthesized cells (sign-off's count; 46,211 at commit 2808018
without the search). A1's ECO rewired 19 spare gates, as before.

Beside the sign-off runs, ``make signoff`` ran each level's floorplan check and own checks, A1's and
the stepping's ECO checks and the grade's late-slot benches on the RTL and both netlists, with their
bad cases. All passed but two of the stepping's: its final netlist's equivalence came out
inconclusive and its netlist bad case stopped before it ran, on the two script faults that CI found
on this commit (below). After the mend (commit aaad8b7) we ran ``make l4-a1-checks`` and ``make
l4-a1-late-slot-netlists-bad`` again on the same layouts, which make did not rebuild: every check
passed, the final netlist is equivalent to the synthesized one with its 292 spare flops taken out,
and both netlists' bad cases fail on the broken gate. The reset checks on the routed layouts (own
checks, section Reset assertion timing):

.. list-table::
   :header-rows: 1

   * - level
     - hold through the clear arcs, fast corner (address and data, memory enables)
     - memory enables gated, setup at the slow corner
   * - ``fyne_eq``
     - +0.813 ns, +0.279 ns
     - 8 of 8, +3.855 ns
   * - ``fyne_eq_l4``
     - +0.713 ns, +0.433 ns
     - 10 of 10, +3.014 ns

Continuous integration on a clean clone of commit bc0a08d failed two of its 30 steps, both our own
checks and not the levels: the grade's stitched equivalence came out inconclusive, because timing
repair had upsized two spare flops to ``sg13g2_sdfrbpq_2`` and the filter that takes spare flops out
of the proof matched the ``_1`` cell alone, and the stepping's netlist bad case traced to a NAND3,
which its table of swapped functions did not list. Both scripts are mended in the commit after it;
the grade's stitched netlist is then equivalent and the bad case fails on the broken gate.

Not run
-------

The density rules, the stricter antenna deck, the fill bound and the hand-off views were not run on
this build. The fabric and window documents' figures (interface, sections Registers, Commit, Window) come from a reading of the RTL,
with simulations that are not part of the repository as a cross-check.
