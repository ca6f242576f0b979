Carrier loop and modem reset mends
==================================

Five faults were reported against the released levels, each seen at the ports with legal inputs.
Three are mended here in the RTL, the model and the documents, with a test that fails on the earlier
form and passes on the mended one. Two, both about acquiring the carrier, stay open. The figures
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

Carrier acquisition (open)
--------------------------

The decision-directed detector's range is about 2 degrees, and a start or a phase hit beyond it ends
in a false lock. We tried a blind quadrant detector for the states other than ``LOCKED`` (each level
replaced by the corner of the symbol's quadrant, with a slower integrator while acquiring). In a
symbol-level loop model with a single cursor it acquired carrier phases of ±3 to ±44 degrees within
20,000 symbols at ``KP_SHIFT`` 4 on A0 and A1, and held the clean carrier at the reset gains. In a
copy of the bit-exact model on the workload channel, with echoes, leakage and the equalizer
adapting, it did not lock within 6,000 symbols on three, four and six of eight seeds at three gain
settings, where the decision-directed loop locks from the workload's small start phase. A magnitude
gate that keeps only the outer corners removed the detector's self-noise but could not follow the
workload's offset of 1.5e-4 rad per symbol. Neither prototype, the loop model nor the modified
model copy, is kept. The acquisition therefore stays open, and with it the reacquisition of a
receiver that has a frequency offset and the FLL off, since a restore slot still clears ``I``.

Layout and sign-off
-------------------

One ``make signoff SIGNOFF_ARGS=--record`` (with the same for the four-lane levels) on commit 6e6571e
in the development build rebuilt the four levels and signed them off one at a time, from 21:12 to
23:10 UTC. A first run on commit 96b41e7 had stopped after A0's sign-off, which failed its goals
check: at 52% starting utilization the mended cells gave a die of 2,212,700 um2, above the
specification's goal of 2,200,000. 52.4% is the lowest utilization that keeps the die within the
goal, and the floorplan now starts there (specification, section Floorplan).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - worst setup, func
     - worst hold
     - minutes
   * - ``fyne_eq``
     - SIGNOFF PASS, 29 passed
     - +0.446 ns
     - +0.119 ns
     - 23
   * - ``fyne_eq_a1``
     - SIGNOFF PASS, 30 passed
     - +0.446 ns
     - +0.119 ns
     - 23
   * - ``fyne_eq_l4``
     - SIGNOFF FAIL, slack: 55 of 57
     - +0.384 ns
     - +0.130 ns
     - 29
   * - ``fyne_eq_l4_a1``
     - SIGNOFF FAIL, slack: 55 of 57
     - +0.384 ns
     - +0.130 ns
     - 28

The grade and its stepping miss one path in the shift and capture modes, where ``scan_mode`` hands
the raw ``mrst_n`` to the reset tree:

.. code-block:: text

    fail setup/shift/slow_1p08V_125C: -0.014698 ns (at least 0), mrst_n to u_fll.buffers[1].pilot_buffer.memory/A_MEN; 1 of 13286 endpoints miss, by 0.0147 ns in all
    fail setup/capture/slow_1p08V_125C: -0.014698 ns (at least 0), mrst_n to u_fll.buffers[1].pilot_buffer.memory/A_MEN; 1 of 13286 endpoints miss, by 0.0147 ns in all

The path is the memory-enable gate that the reset mend added: the port's wire buffers, the scan
bypass, the reset tree and a weak AOI gate that drives the long wire to pilot buffer 1 (0.70 ns at
58 fF) take 6.586 ns against the 7.0 ns bound that the specification sets for the resets in test
modes. A0's same path has 1.148 ns to spare. The flow's ECO round times the func mode alone and
did not see it. The gate is needed in the func mode only, so the mend is to hold every memory
enable open while ``scan_mode`` is 1, which takes the path out; that is an RTL change that every
level must be laid out again for, and it was not made in this run. The two items stand in
``signoff/pending``.

Beside the sign-off runs, ``make signoff`` ran each level's floorplan check and own checks, A1's and
the stepping's ECO checks (19 spare gates, no flop, every layer below Metal1 equal to the base's) and
the grade's late-slot benches on the RTL and both netlists, with their bad cases; all passed. The
reset checks on the routed layouts (own checks, section Reset assertion timing):

.. list-table::
   :header-rows: 1

   * - level
     - hold through the clear arcs, fast corner
     - memory enables gated, setup at the slow corner
   * - ``fyne_eq``
     - +0.535 ns
     - 8 of 8, +1.887 ns
   * - ``fyne_eq_l4``
     - +0.696 ns
     - 10 of 10, +1.350 ns

Not run
-------

The density rules, the stricter antenna deck, the fill bound and the hand-off views were not run on
this build. The fabric and window documents' figures (interface, sections Registers, Commit, Window) come from a reading of the RTL,
with simulations that are not part of the repository as a cross-check.
