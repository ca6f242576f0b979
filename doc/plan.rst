Fyne-EQ specification
=====================

Fyne-EQ is the adaptive equalizer and carrier recovery of one polarization of a dual-polarization
microwave backhaul modem. It takes the front end's 12-bit I/Q samples at two samples per symbol,
equalizes them with a 16-tap fractionally spaced filter, cancels the other polarization's leakage with
an 8-tap canceller fed from the twin instance, removes the carrier's phase and frequency offset, and
hands each symbol with its 1024-QAM decision to the demapper. It runs on the modem clock ``mclk``
(137.5 MHz) in IHP SG13G2. A 32-bit AHB-Lite slave on the fabric clock ``hclk`` (100 MHz) holds the
registers. The ports and registers are specified in the interface description (Fyne-EQ interface);
this document covers the function, the pipeline, the memories, the clocking and the floorplan.

The block is laid out flat as one level, ``fyne_eq``. Flat timing across a hierarchy therefore does not
arise. The metal-only respin is a second level, ``fyne_eq_a1``, and the four-lane speed grade a
third, ``fyne_eq_l4`` (section Four-lane speed grade).

Sizing
------

The parameter ``LANES`` (3 or 4) sets the number of MAC lanes. Each lane serves
``TAPS_PER_LANE = 24 / LANES`` taps, and a symbol slot lasts ``TAPS_PER_LANE`` cycles, so one symbol
takes 6 cycles at four lanes (22.9 Mbaud) and 8 cycles at three (17.2 Mbaud). Both values build and
meet both loop bounds.

The rule was to build the value whose first synthesis lies nearest 32,000 cells. The first flat
synthesis at the slow corner (the runs' record of cells per unit) gave these counts, SRAM macros excluded:

.. list-table::
   :header-rows: 1

   * - unit
     - LANES = 4
     - LANES = 3
   * - MAC lanes (all)
     - 23,955
     - 18,557
   * - rotator, error, NCO
     - 12,388
     - 12,411
   * - FLL and pilot buffers
     - 4,558
     - 4,564
   * - delay lines, slot timer, lane adder
     - 4,506
     - 4,170
   * - phase detector, loop filter, slicer, lock monitor
     - 2,633
     - 2,624
   * - AHB slave, bridge, synchronizers, clock gates
     - 3,132
     - 3,056
   * - flat build
     - 51,202
     - 45,208

Both builds are far above the statement of work's estimate of 32,000 cells (32,500 in the unit
breakdown of the Fyne-EQ architecture), mostly because each lane (about 6,000 cells against 4,500)
keeps its tap file, step queue and sign history in scan flops, and the rotator and error
de-rotation hold eight two-stage multipliers. Three lanes lie nearer 32,000, so the design is built
with ``LANES = 3``, at one symbol per eight cycles, which the statement of work accepts. Four lanes
still build and pass the unit benches.

The first synthesis therefore corrects the planned size to about 46,000 cells at three lanes, SRAM
macros excluded (45,208 at the first synthesis, 45,817 after the FLL's pilot terms were widened,
46,180 after the carrier loop and modem reset mends).
The specification's limits set ``cells`` to 64,000, which is a ceiling and not the plan, and the
sign-off's size check lets the synthesized netlist reach 1.5 times that setting (96,000 cells).

Data flow
---------

Symbol slots
~~~~~~~~~~~~

Each stream (own front end and twin) enters its own staging logic, which holds one half pair and a
queue of two complete pairs. A sample arrives with its stream's ``valid`` and ``sof`` flags.

- A sample with ``sof`` set always starts a new pair. A half pair that it replaces is discarded and
  counted in ``MISALIGN_COUNT`` (own stream only).
- Otherwise the sample starts a pair if no half pair is held, and completes the held half pair if one
  is. The first sample of a pair is the older one.
- A completed pair joins the queue. If the queue already holds two pairs, the new pair is dropped whole,
  the own stream's ``DROP_COUNT`` (or the twin's ``TWIN_DROP_COUNT``) counts it and the sticky flag
  ``STATUS.OVERFLOW`` (own stream) is set. Dropping whole pairs keeps the pairing of later samples.
- A pair remembers whether its first sample carried ``sof``.
- A twin half pair replaced by ``tw_sof`` is discarded without being counted.

A slot starts in a cycle in which the own queue holds a pair and at least ``TAPS_PER_LANE`` cycles have
passed since the previous slot started (a slot can start ``TAPS_PER_LANE`` cycles after the previous
one at the earliest). The slot takes the oldest own pair and, if the twin queue
holds one, the oldest twin pair. If the twin queue is empty the slot uses a pair of zeros and counts
it in ``TWIN_MISS_COUNT``, so a twin in reset degrades the cancellation without stopping the block.
While ``EQ_CFG.ENABLE`` is 0 no slot starts, both stagings are held empty and arriving samples are
discarded without being counted. When ``ENABLE`` falls, slots already started complete and give their
symbols, and nothing else starts.

The staging is cycle-exact, and the model follows it cycle by cycle. Every input is registered at the
port. A twin sample presented in cycle ``t`` is in its port register in cycle ``t+1`` and changes the
twin staging at the clock edge that ends cycle ``t+1``. The own stream passes two more registers, so an
own sample presented in cycle ``t`` changes the own staging at the edge that ends cycle ``t+3``. This
lets a twin stream arrive up to two cycles after its own pair (the twin's forwarding register alone
costs one). The slot decision in a cycle sees both queues as they were at the start of that cycle, so a
pair completed at the end of cycle ``u`` can start a slot in cycle ``u+1`` at the earliest. When a
queue holds two pairs, one leaves for a slot in the same cycle and a new pair completes, the new pair
is kept.

The front end must space own pairs at least ``TAPS_PER_LANE`` cycles apart on average. At full rate
(one sample every three cycles at four lanes) the queue never holds more than one pair.

Delay lines
~~~~~~~~~~~

The main line holds 16 samples ``x[0..15]`` at half-symbol spacing, ``x[0]`` the newest. The cross-polar
line holds 8 twin samples ``c[0..7]``. At the start of every slot both lines shift by two: the pair's
second sample becomes ``x[0]``, its first ``x[1]``, and ``x[k+2]`` takes the old ``x[k]``. The twin
line shifts alike with the twin pair (or zeros). All taps of a slot see one line state. Reset clears
both lines to zero.

Taps are numbered 0 to 23. Tap ``k < 16`` multiplies ``x[k]`` and tap ``16 + j`` multiplies ``c[j]``. The
filter output of slot ``m`` is

``y(m) = sum over k of w_k(m) * s_k(m)``

where ``s_k`` is the complex sample at tap ``k`` and ``w_k(m)`` the complex tap value used in slot ``m``.

Lanes
~~~~~

Lane ``L`` serves taps ``L + LANES * c`` for ``c = 0 .. TAPS_PER_LANE - 1``, one per cycle of the slot,
in order of ``c``. At four lanes lane 0 has taps 0, 4, 8, 12, 16 and 20. The delay lines select each
lane's sample for each cycle and register it, so each lane receives one complex sample per cycle.
Local index ``c`` is also the tap's word address in the lane's tap bank.

Each lane keeps a copy of its taps in registers (the tap file), one 32-bit word per local tap with a
valid bit. In cycle ``c`` of every slot port B of the bank reads active word ``c``. The lane takes the
tap file entry if it is valid and the bank word otherwise, adds the pending LMS step for that tap (see
below), uses the sum as ``w_k(m)`` and writes it back to the tap file (valid) and, through port A, to
active word ``c``. A window write to an active word writes the bank word and the tap file entry. If it
lands after the slot has read that tap and before the tap's write-back, the write-back of that tap in
that slot is cancelled, so the window value stands. Reset and ``ENABLE`` rising clear every valid bit.

Arithmetic
~~~~~~~~~~

All values are two's complement. ``>>>`` is an arithmetic right shift (floor). ``rnd(v, s)`` is
``(v + 2**(s-1)) >>> s`` for ``s > 0`` and ``v`` for ``s = 0``, a shift that rounds half up.
``sat_N(v)`` clamps ``v`` to the range of an N-bit signed number.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - rule
   * - sample ``s``
     - 12-bit I and Q
     - as received
   * - tap ``w``
     - 16-bit I (word bits 31:16) and Q (15:0), 14 fraction bits
     - 16384 is 1.0
   * - products
     - 28 bits, exact
     - ``si*wi``, ``sq*wq``, ``si*wq``, ``sq*wi``
   * - lane sum
     - 33 bits, exact
     - ``acc_i += si*wi - sq*wq``, ``acc_q += si*wq + sq*wi`` over the lane's taps
   * - filter output ``y``
     - 18 bits
     - ``y_i = sat_18((sum of lane acc_i + 2**10) >>> 11)``, likewise ``y_q``
   * - rotation ``r``
     - 16-bit cosine and sine
     - from the NCO phase, see below
   * - symbol ``z``
     - 14 bits (``sym_i``, ``sym_q``)
     - ``z_i = sat_14((y_i*cos - y_q*sin + 2**16) >>> 17)``,
       ``z_q = sat_14((y_i*sin + y_q*cos + 2**16) >>> 17)``

Slicer and error
~~~~~~~~~~~~~~~~

The constellation has levels ``l = -31, -29, .. 31`` on each axis, at ``l * 128`` in symbol units. The
decision index on each axis is ``d = clamp(floor(z / 256) + 16, 0, 31)`` and is output as
``sym_dec_i`` and ``sym_dec_q`` (5-bit unsigned). Its level is ``l = 2*d - 31`` and its ideal value
``a = l * 128``. The error is ``e = a - z`` on each axis (15 bits).

The lock monitor's measure is ``|e| = max(|e_i|, |e_q|)``.

Error de-rotation and step
~~~~~~~~~~~~~~~~~~~~~~~~~~

The error is rotated back by the conjugate of the symbol's own rotation:

``g_i = e_i*cos + e_q*sin``, ``g_q = e_q*cos - e_i*sin`` (32 bits)

and scaled by the step size ``mu = 2**-EQ_CFG.MU_SHIFT``:

``u_i = sat_16((g_i + 2**(14 + MU_SHIFT)) >>> (15 + MU_SHIFT))``, likewise ``u_q``.

The step of slot ``m`` is ``(u_i, u_q)`` if slot ``m`` gave a valid symbol, ``EQ_CFG.ADAPT`` is 1 and
the carrier search (below) is not holding it, and zero otherwise.

Tap update (delayed sign-data LMS)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each tap the lane records the signs of the sample that the tap multiplied in slot ``m``:
``p = -1`` if ``s_i < 0`` else ``+1``, and ``q = -1`` if ``s_q < 0`` else ``+1``. The step of slot
``m`` is applied to tap ``k`` when slot ``m + 3`` reads it:

``w_k(m+3) = sat_16 per half of ( base_k(m+3) + delta )`` with
``delta_i = u_i*p + u_q*q`` and ``delta_q = u_q*p - u_i*q``,

where ``base_k(m+3)`` is the tap file entry (or the bank word) as described under Lanes, which already
holds ``w_k(m+2)``. Each half saturates on its own to 16 bits. The rule depends only on slot numbers,
so any spacing of slots gives the same taps. A symbol's error therefore updates the taps of the third
symbol after it. The step leaves the step-scaling register, which feeds the lanes directly, at most 18
cycles after the symbol's first tap read (edge 16 at four lanes, 18 at three).

In a restore slot ``r`` each tap equals the restored word with no step added, and is written to the tap
file as valid. Steps of slots before ``r`` are dropped whenever they arrive, so the first step applied
after a restore is that of slot ``r + 1``, in slot ``r + 4``.

Carrier loop
~~~~~~~~~~~~

The NCO phase ``theta`` is 24 bits (2**24 is a full turn) and the frequency word ``F`` is 24-bit signed
in the same units. The phase error of a valid symbol with the detector enabled is

``pe = z_q * l_i - z_i * l_q`` (21 bits),

where ``l`` are the decision levels. The detector is enabled for a slot when the symbol is valid,
``EQ_CFG.CARRIER`` is 1 and the carrier search (below) is not holding it; otherwise ``pe = 0``. The register holding this enable is
``pd_enable`` in ``eq_phase_detector``; the A1 revision gates it with the outer-ring condition.

The second-order loop filter keeps an integrator ``I`` (32-bit, saturating):

``I(m) = sat_32(I(m-1) + rnd(pe(m), KI_SHIFT))``, ``v(m) = sat_24(rnd(pe(m), KP_SHIFT) + I(m))``

Both shifts round. A flooring shift would take half a unit from the integrator in every counted
symbol, a push that the loop could only cancel by a standing phase error whose mean ``pe`` is about
``2**(KI_SHIFT-1)``, which the detector cannot give under noise at the reset gains.

and the NCO advances once per slot:

``theta(m+1) = (theta(m) + F(m) - v(m-1)) mod 2**24``, with ``v(-1) = 0``.

Slot ``m`` is rotated by ``theta(m)``, so the correction of slot ``m`` first rotates slot ``m + 2``. At a
restore slot ``m`` the loop restarts: ``pe(m) = 0``, ``I(m) = R``, ``v(m) = sat_24(R)``, and
``theta(m+1) = theta(m) + F(m)`` without the ``v(m-1)`` term.

The restart value ``R`` is 0 when ``EQ_CFG.FLL`` is 1, since ``F`` then holds the frequency offset.
With the FLL off the integrator is the only holder of the offset, and ``R = H``, the held integrator:
``H`` takes ``I(m)`` at every slot ``m`` whose lock window ends with the monitor in ``LOCKED`` (the
window that gains the lock included), and is cleared at reset and enable. A loss of lock during a
pull-in or after a burst of noise therefore restarts the loop from the last locked frequency and not
from zero.

With the FLL on, the last slot ``m`` of a window that loses the lock, or of a held miss (section Carrier
search), also restarts the loop, whatever ``EQ_CFG.REACQ``: ``I(m) = 0`` and ``v(m) = 0`` in place of
the update with ``pe(m)``. ``F`` holds the offset, so an integrator that holds a frequency of its own
when the windows miss has most likely been caught at a false lock, in which the phase turns slowly past
the lock points and the windows pass and miss by turns (the outer-ring detector of A1 does this at 2e-4
rad per symbol). Such an integrator also turns the pilots from one superframe to the next by more than
the FLL's estimate follows linearly, so the FLL would take the turn for a frequency. The signal that
carries this from ``eq_lock_monitor`` to the loop filter is ``restart_integrator``.

Carrier search
~~~~~~~~~~~~~~

The decision-directed detector over 1024 points has a range of about 2 degrees (2.5 for A0's
detector, 2.0 for A1's); beyond it the mean of ``pe`` has the wrong sign and the loop settles at a
false lock. The search brings any carrier phase into that range. It runs in the lock monitor, outside
``LOCKED`` and while ``EQ_CFG.CARRIER`` is 1:

- a window that ends below ``LOCK_LEVEL.UNLOCK`` is a miss; a window at ``UNLOCK`` or above, a lock,
  or ``CARRIER`` at 0 clears the misses and ends the search;
- with ``EQ_CFG.FLL`` at 1, a miss at whose end the FLL pulls in (below) counts, but the count stops at
  15 and no search starts, unless the search already runs; the first miss after the FLL has settled
  then starts the search if 15 misses came before it;
- the sixteenth miss in a row starts the search at position 1 and commands a search restore for slot
  ``m + 4`` (``m`` the window's last slot), which acts whatever ``EQ_CFG.REACQ``;
- each further miss moves the search to its next position and commands a search step for slot
  ``m + 4``; a miss at position 126, the last, ends the search without a command, and the misses count
  again from the next window;
- while the search runs, ``pe = 0`` and the LMS step is zero for every slot after the window end that
  started it;
- with ``EQ_CFG.FLL`` at 1, a held miss also makes the LMS step zero for every slot after it up to the
  next window end, and restarts the loop (section Carrier loop). A held miss is a window that ends
  below ``UNLOCK`` with ``CARRIER`` at 1 while the FLL has settled (a miss, or the window that loses
  the lock), or, while the FLL pulls in, the sixteenth miss in a row or a later one (the misses then
  stand at 15). Taps adapting on wrong decisions, and a loop running at a false frequency, turn the
  pilots from one superframe to the next, which the FLL would take for a frequency; the first 15
  misses leave the loop to pull in a real offset by itself while the FLL pulls in. The register
  ``miss_hold`` in ``eq_lock_monitor`` holds the hold, and ``adapt_hold``, set while the search runs or
  ``miss_hold`` is set, is the hold that the error unit takes.

The positions alternate between an offset and the phase at which the search started. Odd position
``p`` holds offset ``o_k`` with ``k = (p - 1) / 2`` from the list +1, -1, +2, -2, .. +31, -31, +32 (in
units of ``2**16``, 1.406 degrees), and every even position holds offset 0. A command moves the phase by
the difference of the offsets of the new and the old position, ``s`` in -32 to +32, which the register
``search_step`` in ``eq_lock_monitor`` holds from the command to its slot.

- In a search step slot the NCO adds ``s * 2**16``:
  ``theta(m+1) = theta(m) + F(m) - v(m-1) + s * 2**16``. The loop restarts as at a restore
  (``I(m) = R``, ``v(m) = sat_24(R)``), the lock window restarts after that slot, which is not
  counted, and the slot otherwise gives its symbol like any other.
- The search restore, at position 1, is a restore slot (section Lock monitor and reacquisition) that also
  steps by ``s = +1``: the taps come back from the snapshot words (the cold-start words if no snapshot was
  taken since enable), the slot gives no symbol, and ``theta(m+1) = theta(m) + F(m) + 2**16``.

The restore and the hold of the LMS step keep the taps as they were before the misses, so the eye is
open when the search reaches the right phase, even with ``ADAPT`` at 1. The returns to the starting
phase let the receiver come back within a few windows after a burst or fade longer than 16 windows,
in which the search starts although the carrier was right. The end of a round lets the equalizer adapt with the
detector on for 16 windows before the next round, in case no phase opens the eye with the held taps.

With little noise a window reaches the reset ``UNLOCK`` of 32 of 64 while the phase is within about
1.2 degrees of a lock point (uniform data at 2.8 per axis: 64 of 64 at 0.8 degrees, 51 at 1.0, 35 at
1.2, 23 at 1.5), inside the detector's range, so offsets 1.406 degrees apart cannot miss one, and the
63 offsets and the start cover the quarter turn within which the constellation repeats. From any static phase, the
search hands the loop a phase inside its range at the latest after ``16 + 126 + 1`` windows of ``2**W``
valid symbols and 4 slots each, 9,724 symbols at the reset ``WINDOW`` of 6. With ``EQ_CFG.FLL`` at 1
the 16 misses before the search are counted while the FLL pulls in, so the search starts at the later of
the 16th miss and the first miss after the FLL has settled. From reset or enable with ``F`` already on
the offset, the FLL settles at the third superframe start at the latest, within ``3N`` slots for
superframes of ``N`` slots, where that start applies its estimate; the window then in progress ends
within ``2**W + 4`` slots. At ``N`` of 400 that is at most 180 symbols after the 16th miss, and the
bound is 9,904 symbols. Where the loop runs at a false frequency over the first pilots, the estimate
at that start may be inconsistent and, where it would move ``F`` by more than 64, is not applied
(section Frequency-locked loop); from the 16th miss the held misses restart the loop at every window
end, so the estimate from the first two superframes whose pilots follow the 16th miss settles the FLL,
within ``3N`` slots of that miss. The search then starts
within ``3N + 2**W + 4`` slots of the 16th miss, 1,268 symbols at ``N`` of 400, and the bound is 10,992
symbols. After a burst or fade that
leaves the carrier where it was, the search is back at its start within three windows of the burst's
end. The model's acquisition check allows 1,000 symbols more for the loop to pull in. The ``UNLOCK`` level decides what
counts as a miss: it must lie below the count that the signal gives when the carrier is right (at the
reset threshold of 64, a noise of 39 per axis still gives about 52 of 64), or the search turns a good
carrier away.

The sine table holds a quarter wave, ``T[k] = round(32767 * sin(2*pi*(k + 0.5) / 1024))`` for
``k = 0 .. 255``. With ``p = theta >> 14`` (10 bits), quadrant ``h = p >> 8`` and ``k = p & 255``:

.. list-table::
   :header-rows: 1

   * - h
     - sin
     - cos
   * - 0
     - ``T[k]``
     - ``T[255-k]``
   * - 1
     - ``T[255-k]``
     - ``-T[k]``
   * - 2
     - ``-T[k]``
     - ``-T[255-k]``
   * - 3
     - ``-T[255-k]``
     - ``T[k]``

Frequency-locked loop
~~~~~~~~~~~~~~~~~~~~~

A superframe starts at a slot whose own pair carries ``sof``. Its first ``P`` slots carry pilots, where
``P`` is ``SF_CFG.PILOT_LEN`` taken at that slot and clamped to 2 to 256. The known pilot sequence comes from a 9-bit LFSR ``x^9 + x^5 + 1`` set to all
ones at each superframe start. Pilot ``i`` takes two output bits of the LFSR, ``b0`` then ``b1``
(the output bit is the register's bit 8 before each shift, and the register shifts left taking
``bit8 xor bit4`` into bit 0, so ``c_0 = -1 - j``), and its sign pattern is ``c_i = (b0 ? -1 : 1) + j*(b1 ? -1 : 1)``.

Until the first ``sof`` after reset or enable, no slot is a pilot. The FLL takes the symbol of slot
``s + i`` as pilot ``i``, where ``s`` is the ``sof`` slot, so the cold-start set places the main
cursor at tap 1, the first sample of the slot's own pair. A cursor at tap ``2j + 1`` delays the symbols
by ``j`` slots and misaligns the pilots. The FLL writes the rotated symbol of
each pilot slot ``i`` to word ``i`` of the pilot buffer of the current superframe (``z_i`` sign extended
to 16 bits in bits 31:16, ``z_q`` in 15:0). A pilot slot that gives no symbol (a restore slot)
writes nothing, so its word is undefined. The first superframe after reset or enable uses buffer 0,
and the buffers alternate.

The estimate compares each pilot with the same pilot of the superframe before, so a distortion that both
superframes share, such as an echo of the known sequence that the equalizer has not yet removed, turns
both alike and cancels. After the last pilot the FLL reads word ``i`` of both buffers at once and forms

``q_i = p_i * conj(c_i)``, ``q'_i`` likewise from the previous superframe's pilots, and
``D = sum over i = 0 .. P-1 of Im(q_i * conj(q'_i))`` (42 bits).

The pilots are taken after the rotator, whose phase also carries the carrier loop's correction, so the
FLL adds back what the loop made the NCO subtract between the two pilots. With ``t(m)`` that term of
slot ``m`` (``v(m-1)``, none in a restore slot), the FLL keeps for each superframe ``C``, the sum of ``t`` over all its slots from its ``sof`` slot
(41 bits), and ``W``, the sum over pilots ``i = 1 .. P-1`` of the sum of ``t`` over pilot slots
``0 .. i-1`` (42 bits). The sum of ``t`` from pilot ``i`` of the previous superframe to pilot ``i`` of
this one, over all ``i``, is then ``S = P * C' + W - W'``, where the primes mark the previous
superframe's values, and

``D' = D + 24 * S`` (56 bits).

The sums take ``t`` and the slot's flags from a register, one cycle after the slot, so that the loop
output's wire from the loop filter ends in a register, and ``C`` carries from its low 21 bits into its
high 20 bits one cycle later still. Slots are at least ``TAPS_PER_LANE`` cycles apart, so each sum has
settled two cycles after its last slot, before the next superframe start reads ``C`` and ``W`` and before
the correlation after the last pilot reads ``W``.

The weight is the gain of ``D`` per NCO unit at the nominal pilot, ``31 + 31j`` times ``c_i``:
``|q|**2 * 2*pi / 2**24 = 4 * 3968**2 * 2*pi / 2**24 = 23.6``. With ``EQ_CFG.CARRIER`` at 0, ``v``
keeps ``sat_24(I)``, and ``C`` sums it like any other term. When the loop tracks the carrier, its
correction equals the residual frequency, so ``D'`` measures the offset that ``F`` leaves at any pilot
level, and ``F`` settles on the offset instead of sharing it with ``I``.

At the next superframe start, if ``EQ_CFG.FLL`` is 1, the FLL updates

``F = sat_24(F - rnd(D', FLL_SHIFT + L))``,

where ``L`` is the bit length of the previous superframe's length ``N`` in slots
(``2**(L-1) <= N < 2**L``). ``D'`` grows with ``N``, so the update moves ``F`` by between 0.5 and 1 times
``P * 23.6 / 2**FLL_SHIFT`` of the residual offset. The new ``F`` is first used by that superframe's
first slot (``theta`` of the following slot). The estimate measures a turn over ``N`` slots, so it
follows a residual offset of up to a quarter turn a superframe, ``2**22 / N`` NCO units (3.9e-3 rad per
symbol at ``N`` of 400), and takes a residual beyond half a turn for one of the other sign.

Random samples in the pilot slots, such as a burst of noise, are valid symbols, so the FLL tests each
superframe's pilots for coherence before it uses them. With ``r_i = (z_i >>> 6) * conj(c_i)`` (``z``
floored by 6 bits, both axes), ``A`` the sum of ``r_i`` and ``M`` the sum of ``|Re r_i| + |Im r_i|``
over the pilots that are valid symbols, the pilots are coherent when
``4 * (|Re A| + |Im A|) >= 3 * M``. Pilots that share one phase within a quadrant give
``|Re A| + |Im A| = M`` whatever that phase, and random samples about ``M / sqrt(P)``, so at the
reset ``P`` of 64 they fail it, while with a few pilots the test tells little. The register
``frame_coherent`` in ``eq_fll`` holds the result from the cycle after the last pilot's sum, within the
``TAPS_PER_LANE`` cycles before the next slot.

A loop that runs at a false frequency turns the pilots from one superframe to the next by its own
correction, which ``24 * S`` adds back linearly while ``D`` takes it back with its sine, and an
equalizer adapting on wrong decisions turns them further; ``D'`` is then the small remainder of two
large terms and no measure of the offset. The estimate is consistent when
``2 * |D'| >= |24 * S|``: a loop whose correction carries a real residual offset, up to twice over,
passes. An estimate that is not consistent is applied only if it moves ``F`` by 64 or less
(``|rnd(D', FLL_SHIFT + L)| <= 64``); otherwise ``F`` keeps its value and the FLL goes on pulling in.
The register ``estimate_consistent`` in ``eq_fll`` holds the test, from a second sum of the
correction part alone beside ``D'``.

No estimate is formed, and ``F`` keeps its value, when the pilots of this or the previous superframe
fail the coherence test, when any pilot slot of this or the previous superframe
was not a valid symbol, when the own staging dropped a pair at an edge after the one that staged either
superframe's ``sof`` sample and before its last pilot slot started, when either superframe held fewer
than ``P + 48`` slots (restore slots included) or 65,535 or more, when the previous superframe had
another ``P``, when ``F`` changed value at this superframe's start, since the turn then does not
belong to one ``F``, or when a search step slot fell in either superframe before this one's last pilot,
since a step of up to 45 degrees would enter ``D`` through its sine. The
first superframe after reset or enable has no previous one. An estimate is therefore applied at most
every second superframe, and none while the search runs. The correlation (``P + 10`` cycles at most)
always ends before the next superframe's first pilot. ``F`` resets to zero and is read as ``FREQ``.

With the FLL on, the search waits for the FLL: the FLL pulls in from reset and enable until an estimate
that it applies moves ``F`` by 64 or less, and again after any applied estimate that moves it by more.
The register ``pulling_in`` in ``eq_fll`` holds this, and the lock monitor reads it at each window end,
after the superframe start in the window's last slot has moved ``F``. Misses count meanwhile, up to 15;
the sixteenth miss in a row and later ones hold the LMS step and restart the loop, and once the FLL has
settled every miss does (section Carrier search).
While the search runs no estimate is formed, so ``F`` keeps the value at which the FLL settled.

Lock monitor and reacquisition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

States are ``ACQUIRE``, ``LOCKED`` and ``REACQUIRE``. The monitor counts, over windows of
``2**W`` valid symbols (``W`` is ``LOCK_CFG.WINDOW`` taken at the window's start and clamped to 4 to 10), the symbols with ``|e| < LOCK_CFG.THRESHOLD``. At the end of a
window:

- in ``ACQUIRE`` or ``REACQUIRE``, a count of at least ``LOCK_LEVEL.LOCK`` moves to ``LOCKED`` and
  commands a snapshot;
- in ``LOCKED``, a count below ``LOCK_LEVEL.UNLOCK`` moves to ``REACQUIRE``, counts ``LOCK_LOSS_COUNT``
  and commands a restore;
- in ``ACQUIRE`` or ``REACQUIRE``, a count below ``UNLOCK`` may command a search restore or step
  (section Carrier search).

``LOCK_LOSS_COUNT`` counts every move from ``LOCKED`` to ``REACQUIRE`` and ``SNAPSHOT_COUNT`` every
snapshot slot. The register ``reacquiring`` in ``eq_lock_monitor`` is 1 in ``REACQUIRE``. Snapshot and restore commands act only when
``EQ_CFG.REACQ`` is 1 at the end of the window that gives them, and the states move regardless. Search
restores and steps act whatever ``REACQ``.
A command from the window that ends with slot ``m``
acts at slot ``m + 4``, whatever the spacing of slots. The window count and position restart at every
restore slot (search restores included) and after every search step slot, so the symbols of the slots between a window's end and
the restore or step are not counted.

- Snapshot: in that slot each lane writes the taps that it uses in that slot, that slot's step
  included, to snapshot words ``8 + c`` through port A, in place of the write-through (the active word
  is not written in that slot). The flag ``STATUS.SNAPSHOT`` is set.
- Restore: that slot is a restore slot. Port B reads snapshot word ``8 + c`` (cold-start word
  ``16 + c`` if no snapshot was taken since enable), which replaces the tap and is written to active word
  ``c``. A restore slot gives no symbol (``sym_valid`` stays low), its step and phase error are zero,
  and steps of earlier slots are dropped.

Enable
~~~~~~

A rise of ``EQ_CFG.ENABLE`` takes effect once the slots of an earlier enable have left the pipeline.
The datapath then starts as from reset: staging, delay lines, tap file valid
bits, pending steps, ``theta``, ``I``, ``v``, ``H``, the lock monitor (in ``ACQUIRE``, no snapshot
taken, no misses, no search) and the superframe state (no ``sof`` seen, no previous superframe) are cleared. ``F`` and the counters keep their values. Other
configuration fields take effect for slots that start after they are captured, and software changes
them while ``ENABLE`` is 0, or accepts that a slot in flight may use either value. The first
slot is a restore slot from the cold-start set (words ``16 + c``). It takes the first own pair and
shifts both lines like any slot, and gives no symbol. While ``ENABLE`` is 0 no slot starts.

Tap banks and pilot buffers
---------------------------

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - count
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - tap bank, one per lane (``eq_tap_bank``)
     - LANES
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - pilot buffer (``eq_pilot_buffer``)
     - 2

Tap bank word map: active taps at words 0 to ``TAPS_PER_LANE - 1``, snapshot at 8 to 15, cold-start
set at 16 to 23, the rest free to software. Port B reads for the filter in every slot cycle. Port A
writes the filter's taps (write-through), snapshot and restore words, and serves the AHB window.
A window access takes port A in place of a write-through in any cycle that is not a snapshot or restore
write. The tap file holds the newest value, so a skipped write-through changes no symbol. Both ports
never address one word in one cycle except a window access against a port B read, where port A is
delayed by one cycle.

The wrappers tie ``A_DLY`` and ``B_DLY`` to 1 and the BIST inputs off, and register every read data bit
in a flop with no logic before it. At the slow corner the clock-to-output is 5.26 to 5.40 ns of the
7.27 ns period, which leaves about 1.0 ns after OCV, uncertainty and setup.

Pipeline at four lanes
----------------------

Edge 0 latches symbol ``n``'s first tap address on port B.

.. list-table::
   :header-rows: 1

   * - edge
     - LMS loop
   * - 0 to 5
     - tap addresses 0 to 5 on port B
   * - 1 to 6
     - bank data in flops at the macro pins
   * - 2 to 7
     - tap select and step add, tap file written
   * - 3 to 9
     - multiply in two stages
   * - 5 to 10
     - accumulate, lane sums complete at edge 10
   * - 11
     - lane adder
   * - 12, 13
     - rotator
   * - 14
     - slicer and error
   * - 15, 16
     - de-rotation and step scaling, step to the lanes at 16
   * - 18
     - port B latches tap 0 of symbol ``n+3``
   * - 19, 20
     - step of ``n`` added to tap 0 of ``n+3``

At four lanes the de-rotation's second stage is also the step register, so the step reaches the lanes
at edge 16 and is used at edge 19. At three lanes the lane sums end at edge 12, the adder at 13, the
rotator at 15, the slicer at 16 and the step register at 18, which meets the 18-cycle bound with no
separate broadcast stage, and symbol ``n+3`` starts at edge 24.

Pipeline at three lanes, with the same edge 0:

.. list-table::
   :header-rows: 1

   * - edge
     - LMS loop
   * - 0 to 7
     - tap addresses 0 to 7 on port B
   * - 1 to 8
     - bank data in flops at the macro pins
   * - 2 to 9
     - tap select and step add, tap file written
   * - 3 to 11
     - multiply in two stages and accumulate, lane sums complete at edge 12
   * - 13
     - lane adder
   * - 14, 15
     - rotator
   * - 16
     - slicer and error
   * - 17, 18
     - de-rotation and step scaling, step to the lanes at 18
   * - 24
     - port B latches tap 0 of symbol ``n+3``
   * - 25, 26
     - step of ``n`` added to tap 0 of ``n+3``

The phase loop: slot ``n`` leaves the slicer at edge 14, ``pe`` is registered at 15 and the loop
filter's ``v(n)`` at 16. ``theta(n+2)`` is formed at edge 18, when slot ``n+1``'s filter output arrives
with its own ``F`` and restore flag, and the sine table gives its cosine and sine at 20. Slot ``n+2``
enters the rotator at edge 23 at four lanes (29 at three), three cycles later (five at three lanes).

Multipliers take two pipeline stages. At the slow corner a full adder costs about 0.8 ns and a scan
flop's clock-to-output 0.45 ns, so a 12 x 16 product with its 28-bit adder does not fit one cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``mclk``
     - 7.272 ns
     - datapath, loops, lanes, FLL, lock monitor, all SRAMs
   * - ``hclk``
     - 10.0 ns
     - AHB slave and register file

The clocks are asynchronous. Each reset is released through a two-flop synchronizer (``eq_reset_sync``)
in its own domain. ``hresetn`` asserts the fabric flops asynchronously. ``mrst_n`` does so only for
the ``sym_valid`` and forwarded-stream registers, which feed the ports alone. Every other modem flop
takes a copy of the reset that two more flops behind the synchronizer assert at the second ``mclk``
edge after ``mrst_n`` falls (the third if the fall meets the first edge's setup window) and release
two edges after the synchronizer. An assertion of ``mrst_n`` therefore changes the modem's flops only
just after a clock edge. The last stage also gates the memory enable of every tap bank and pilot
buffer port as plain data, so each port is off from the next edge until the reset releases.
With ``scan_mode`` at 1 the enables stay open, so that in the test modes ``mrst_n``, which then
drives the reset trees directly, reaches no memory pin.
The cleared flops reach the SRAM address, data and enable pins through their clear arcs a few
nanoseconds into that cycle, so those changes meet no enabled edge, and an access either completes
at an edge or is not made. They must only arrive after the hold time of the edge itself. Sign-off's
timing leaves clear arcs out, so one of our own checks times that hold and the copy's paths to the
memory enables (Own checks, section Reset assertion timing). Single-bit crossings use ``eq_sync2``. Clock gates
(``eq_clock_gate``) have a test enable driven by ``scan_en``.

.. list-table::
   :header-rows: 1

   * - mode
     - SDC
     - clocks
     - scan_mode
     - scan_en
   * - func
     - constraints/func.sdc
     - mclk 7.272 ns, hclk 10.0 ns
     - 0
     - 0
   * - shift
     - constraints/shift.sdc
     - both 40 ns
     - 1
     - 1
   * - capture
     - constraints/capture.sdc
     - both 40 ns
     - 1
     - 0

In both test modes the reset synchronizers are bypassed by ``scan_mode``.

Floorplan
---------

The core is sized at 55.5% starting utilization, counting standard cells (flops at their scan size)
and macros over the core area, with an aspect of about 2:1 and the long edge south. 55.5% is the
lowest utilization, in tenths of a percent, at which the die stays within the specification's area
goal of 2,180,000 to 2,200,000 um2. At three lanes the synthesized cells take 818,815 um2 and the five
macros 387,777 um2 (three tap banks of 702.83 x 136.97 um and two pilot buffers of 416.64 x
118.78 um), so the core is (818,815 + 387,777) / 0.555 = 2,174,040 um2, drawn as 2083.68 x
1043.28 um in 276 rows of 3.78 um. The die adds 4.80 um on the west and east and one row on the south
and north, 2093.28 x 1050.84 um (2,199,702 um2). At 55.4% it would be 2097.12 x 1050.84 um
(2,203,737 um2).

.. list-table::
   :header-rows: 1

   * - region
     - place
     - content
   * - TB0, TB1
     - north row, pins facing south, west and east
     - tap banks of lanes 0 and 1
   * - TB2
     - west, at 30% of the core height, pins facing north
     - tap bank of lane 2
   * - west and east channels
     - along the tap banks' pin edges
     - the lanes, each along its own bank
   * - centre column
     - between the banks
     - delay lines, lane adder, rotator, NCO, slicer, error, phase detector, loop filter, lock monitor
   * - south-west
     - under TB2
     - AHB slave, registers and crossings, next to ``hclk`` and the AHB pins
   * - south-east
     - strip above the core edge, abutted, pins facing north
     - pilot buffers, with the FLL above them

Macros lie on the manufacturing grid with halos of one row on their long edges and 20 um on their
short edges, and edge macros keep their halo plus three rows from the core edge, so the strips there
hold real rows with spare groups. Signals use Metal1 to Metal5 and only Metal5 crosses a macro. The
grid uses Metal1 rails, Metal5 straps over the macros (crossing their Metal4 supply pins) and
TopMetal1 straps over the block, which are its supply pins. TopMetal2 belongs to the chip.

Spare groups (two NAND2, two NOR2, two inverters, a mux and a scan flop each, inputs tied) are spread
so that no core point, macro footprints included, lies farther than 80 um from a spare gate or flop
(the tie cells at a group's end do not count), and their area is at least 2% of the standard-cell
area. The spare stage measures the reach again after legalization, every 4 um, and gives a point
beyond 77 um a group of its own in the nearest free place. A group in the first row beside a tap bank is 74.2 um from the
bank's midline (half of 136.97 um, one row of halo and half a row), so it covers about 30 um either
way along the midline, and a group every 55 um along each long edge reaches all of it. Each spare
flop takes the clock of its region (``hclk`` in the register file's region, at least four there as a
margin for A1, which the statement of work allows three, and ``mclk`` elsewhere) and shares a clock leaf with functional flops of that clock, so that
every leaf switches for functional flops and no leaf serves spares alone. Every spare flop is on a
scan chain.

The block carries its own fill, so that the respin keeps it with the base layers: Activ and GatPoly
fill outside every cell and macro outline (the kit's fill macro), and metal fill on Metal1 to Metal5
and TopMetal1, with none on a macro's own layers (Metal1 to Metal4) over it and none on TopMetal2.
Metal1 to Metal5 take fill shaped to the free area: every place at least 0.8 um from the layer's
drawn metal (the rule asks 0.42 um; the wider keep-off lowers the coupling to signal wires) is cut
into shapes of 1 to 5 um at 0.42 um spacing, inside the rows between the rails too. TopMetal1 takes
the kit's fill macro. Each of Metal1 to Metal5 then has at least 35% of the die and 25% of every
800 um window, and at most 60% and 75%, the kit's density bars. A1 takes A0's base fill unchanged
and fills its metal again after its ECO.

Eight scan chains run, six on ``mclk`` and two on ``hclk``. No chain mixes clocks or ends on a
synchronizer's first stage, and lengths are balanced within each clock. They are stitched by location
after global placement.

Budgets inside the block
------------------------

At the slow corner (1.08 V, 125 C) with 5% OCV on cells and nets:

- SRAM read. The macros' clock-to-output is 5.26 to 5.40 ns. With 0.22 ns of uncertainty, 5% of the
  read and about 0.1 ns of flop setup, 7.272 - 5.40 * 1.05 - 0.22 - 0.1 = 1.28 ns is left for the
  wire to the capture flop, so no logic may sit there. The first synthesis shows 1.27 ns (tap banks)
  and 1.40 ns (pilot buffers) of slack on this path.
- Multipliers. A full adder costs about 0.8 ns and a scan flop's clock-to-output 0.45 ns, so a
  12 x 16 product with its 28-bit final adder (about 10 adder levels) does not fit one cycle of
  7.272 - 0.22 - 0.36 (OCV) = 6.69 ns. Every multiplier therefore has two stages: partial products
  then the final addition.
- Front-end inputs. 7.272 - 2.9 - 0.22 leaves 4.15 ns from the pin to the port register, less the
  input buffer and the OCV on the clock tree. The sample ports go straight into flops.
- Twin inputs and forwarded outputs. 3.05 ns (input at 4.0 ns) and 3.05 ns (output at 4.0 ns) from
  the port register, flop to pin.
- Symbol outputs. 7.272 - 3.3 - 0.22 leaves 3.75 ns from the clock to the pin, so the symbol ports
  leave from flops.
- AHB. 10.0 - 5.0 - 0.30 leaves 4.7 ns for the address decode from the pins to the ``hrdata``,
  ``hreadyout`` and ``hresp`` flops; the responses leave from flops into a 5.0 ns output budget.
- Crossings are bounded at 7.0 ns (the specification's longest ``set_max_delay``) and have no hold
  relation.
- SRAM inputs. The macros ask for up to 0.32 ns of hold on their address pins at the fast corner, and
  their address and data come from flops through one or two gates. Every SRAM input that logic drives
  (address, data, write and chip enables) keeps at least 0.10 ns of hold slack at the fast corner on
  extracted wires.

Revision A1 hooks
-----------------

A0 keeps, with stable names, the registers that the metal-only respin needs: ``pd_enable`` in
``eq_phase_detector``, the decision registers ``decision_valid``, ``decision_i`` and ``decision_q`` in
``eq_slicer`` (kept
by an attribute, since A0 reads them nowhere), ``reacquiring`` in ``eq_lock_monitor``, the registered
status write strobe ``status_write`` and the reserved flag ``status_slip`` (``STATUS`` bit 7, never set
in A0) in ``eq_ahb_regs``.

Revision A1
-----------

A1 is A0 with two changes that the customer approved after netlist freeze, made in metal alone on
A0's spare cells. Both revisions are delivered. A1's RTL is A0's with the patch in ``eco/``.

Outer-ring phase detection
~~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol is counted by the phase detector only when its decision lies on the outermost ring of the
constellation, that is when its decision index is 0 or 31 on either axis (level -31 or +31), which
holds for 124 of the 1024 points. The ring is taken from the decision of the same symbol whose
levels ``l_i`` and ``l_q`` form ``pe``: the slicer's ``decision_i`` and ``decision_q``, registered with
``decision_valid`` in the cycle in which the product stage holds that symbol. ``pd_enable`` is loaded
from them at the next edge, the edge at which the difference stage takes the same symbol's products,
so the enable and ``pe`` always belong to one symbol. Under rotation the outer points are the first
to be decided wrongly, but a wrong decision along the outer ring is off by only about 2/31 rad,
whereas a wrong decision on an inner point is off by tens of degrees and can pull the loop across a
decision boundary and slip. The outer points also carry the largest error per radian, so the loop
is steered by them alone. The price is range as well as gain: in the model's S-curve at an additive
noise of 0.12 per axis, the mean detector output of both revisions peaks at 1.5 degrees, but A1's
turns negative at 2.0 degrees against A0's at 2.5 degrees (``make a1-s-curve``).

The condition is one more term of the detector enable: ``pd_enable`` is set for a slot when the
symbol is valid, ``EQ_CFG.CARRIER`` is 1 and the decision is on the outer ring. For a symbol that is
not counted the detector passes ``pe = 0`` in its slot, as for a symbol with the carrier loop off, and
the loop filter runs as usual on that zero: ``I`` keeps its value and ``v = sat_24(I)``, so the NCO
advances by ``F - v``. Nothing else in the loop changes, so the correction of slot ``m`` still first
rotates slot ``m + 2``.

The detector's gain per symbol grows with ``|l|**2``, and the ring points carry 158,968 of the
698,368 that all 1024 points carry, so for uniform data the mean gain falls to about 23% of A0's.
Software that wants A0's loop bandwidth lowers ``KP_SHIFT`` and ``KI_SHIFT`` by 2 each. A ring
decision needs ``|z|`` of at least 3840 on one axis against 3968 for the outermost ideal point, so an
equalizer gain below about 0.968, or a stream of inner points only, leaves the loop without updates
while the integrator holds its frequency. With uniform data the chance of 50 uncounted symbols in a
row is about 0.16%.

Cycle-slip flag
~~~~~~~~~~~~~~~

``STATUS`` bit 7 (``SLIP``) is a sticky, write-one-to-clear flag in the fabric domain. It records that
the lock monitor entered ``REACQUIRE``, which it does after a loss of lock whether or not
``EQ_CFG.REACQ`` allows the restore; a slip that leaves the lock monitor locked (a 90 degree slip of
a square constellation, say) is not seen. ``SLIP`` is set at every ``hclk`` edge at which the lock
monitor's ``reacquiring``, through the two-flop synchronizer that already feeds
``STATUS.REACQUIRING`` (bit 9), is 1. It therefore reads 1 one ``hclk`` cycle after bit 9, and three to
four ``hclk`` edges after ``reacquiring`` rises in the modem domain. A write of 1 to bit 7 clears it at
the edge that ends the write's data phase, unless bit 9 is 1 in that last data-phase cycle: as for
the other sticky bits, a set and a clear that meet at one edge leave the flag set, so the flag
cannot be cleared while the block is reacquiring. Software that takes the ``SLIP`` interrupt
therefore masks ``IRQ_EN`` bit 7 until ``REACQUIRING`` reads 0, then clears ``SLIP`` and unmasks it.

The fabric reset (``hresetn``) clears the flag and the synchronizers of bits 8 to 10, so a transfer
that waits through the reset in its data phase reads every ``STATUS`` bit as 0. Bits 8 to 10 return
two ``hclk`` cycles after the synchronized fabric reset releases, each if its source is then 1 (bit 8
while the modem is locked, bit 9 while it is reacquiring, bit 10 while it is in reset), and the flag
sets again one cycle after bit 9. The modem reset does
not clear the flag, but it clears ``reacquiring``, so it sets nothing; a ``REACQUIRE`` that it cuts
short within about two ``hclk`` cycles of its start may or may not have set the flag. ``irq`` comes
from a flop and follows ``SLIP`` and ``IRQ_EN`` bit 7 one ``hclk`` cycle later. A0 never sets the bit
and reads it as 0, and a write of 1 to it does nothing there. A0 and A1 read the same ``ID``, since
the statement of work allows only these two changes, so software tells the revisions apart by the
part number of the chip.

Budget
~~~~~~

The statement of work allows 30 spare gates and three spare flops. The ring condition needs about
20 two-input gates and inverters (two five-bit compares against 0 and 31 on each axis, their OR and
the AND into the existing enable), and the flag needs an OR in front of the existing ``status_slip``
register, whose D input A0 already builds from ``status_write`` and ``hwdata[7]``. The synchronizer
is A0's, so A1 needs no spare flop. In A0's netlist ``status_slip`` is a scan flop on an ungated
``hclk`` leaf, and its D input, its read path into bit 7 and its ``irq`` term are built, so the OR is all
that the flag needs. No A0 cell is added or moved, and every layer below Metal1, fill included,
stays as in A0.

RTL freeze
----------

The RTL is frozen from the commit that widened the FLL's de-rotated pilot terms (the last change
that a failing test asked for). From here every RTL change needs a reason from a report, a review or
a failing test, and is recorded in runs/. The outline (die 2090.88 x 1050.84 um, core
2081.28 x 1043.28 um) and the pin order below are frozen with it.

Pins are on Metal4 on the south edge and Metal3 on the west edge. South edge, west to east:

- AHB: ``hsel``, ``haddr[0]`` to ``haddr[13]``, ``htrans[0]``, ``htrans[1]``, ``hwrite``,
  ``hsize[0]`` to ``hsize[2]``, ``hwdata[0]`` to ``hwdata[31]``, ``hready``, ``hreadyout``,
  ``hresp``, ``hrdata[0]`` to ``hrdata[31]``, ``irq`` (x 40.32 to 735.36 um);
- front end: ``fe_valid``, ``fe_sof``, ``fe_i[0]`` to ``fe_i[11]``, ``fe_q[0]`` to ``fe_q[11]``
  (x 760.80 to 842.40 um);
- forwarded: ``fwd_valid``, ``fwd_sof``, ``fwd_i[0]`` to ``fwd_i[11]``, ``fwd_q[0]`` to
  ``fwd_q[11]`` (x 865.92 to 947.52 um);
- twin: ``tw_valid``, ``tw_sof``, ``tw_i[0]`` to ``tw_i[11]``, ``tw_q[0]`` to ``tw_q[11]``
  (x 970.56 to 1052.16 um);
- symbols: ``sym_valid``, ``sym_i[0]`` to ``sym_i[13]``, ``sym_q[0]`` to ``sym_q[13]``,
  ``sym_dec_i[0]`` to ``sym_dec_i[4]``, ``sym_dec_q[0]`` to ``sym_dec_q[4]`` (x 1075.68 to
  1199.52 um).

West edge, north to south: ``scan_out[5]`` to ``scan_out[0]``, ``mrst_n``, ``mclk``, ``scan_en``,
``scan_mode``, ``scan_in[5]`` to ``scan_in[0]`` (y 796.53 to 552.93 um), then ``scan_out[7]``,
``scan_in[7]``, ``scan_out[6]``, ``scan_in[6]``, ``hresetn``, ``hclk`` (y 236.25 to 81.27 um).

Four-lane speed grade
---------------------

The four-lane speed grade ``fyne_eq_l4`` is revision A0's RTL built with ``LANES = 4``: one symbol
per six cycles (22.9 Mbaud), four tap banks and two pilot buffers. It is a third level with a layout
of its own, so none of its masks is shared with ``fyne_eq``. The lane count comes from the define
``FYNE_EQ_LANES``, which the level's design description sets to 4. Without the define ``fyne_eq``
builds three lanes, so the released levels keep their netlists. Function, ports, registers, clocks,
modes, port budgets, layers and the drop limit are those of the sections above. The level's own
throughput targets are at most 6 cycles a symbol and at most 24 for cycles times lanes. What
software sees of the lane count is in the interface description, and the chip's view in the
integration notes (section Four-lane speed grade).

Size at four lanes
~~~~~~~~~~~~~~~~~~

We synthesized the frozen RTL at both lane counts with the hierarchy kept (``make synth-counts``)
to count cells per unit. The estimate is the unit breakdown of the Fyne-EQ architecture, which was
made for four lanes. SRAM macros are not counted.

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - LANES = 4
     - LANES = 3
   * - MAC lanes
     - 18,000
     - 23,956
     - 18,576
   * - delay lines
     - 1,800
     - 2,042
     - 2,013
   * - slot timer
     -
     - 1,107
     - 1,112
   * - lane adder
     - 600
     - 1,366
     - 1,058
   * - NCO and rotator
     - 3,200
     - 7,080
     - 7,069
   * - slicer and error
     - 1,800
     - 5,427
     - 5,501
   * - phase detector and loop filter
     - 1,400
     - 1,918
     - 1,942
   * - FLL
     - 2,200
     - 4,714
     - 4,704
   * - lock monitor
     - 600
     - 521
     - 530
   * - AHB slave and bridge
     - 2,400
     - 2,763
     - 2,714
   * - wrappers, clock gates, synchronizers, top level
     -
     - 903
     - 771
   * - sum of units
     - 32,000
     - 51,797
     - 45,990
   * - flat build
     -
     - 51,523
     - 45,817

The flat build, which the layout takes, has 51,523 cells and 6,264 registers at four lanes against
45,817 cells and 5,704 registers at three, 12% more cells and 12% more cell area (734,713 against
658,286 um2 before scan). Almost all of the difference is the fourth lane. Each lane is a little
smaller at four lanes (5,989 cells against 6,192) because its tap file and sign history hold six
taps instead of eight, and the lane adder takes a fourth input. The other units stay within a few
percent of their three-lane counts. Against the estimate the grade is 61% larger, for the reasons
given under Sizing: lanes of about 6,000 cells against 4,500, and the multipliers of the rotator and
the error de-rotation. The limits' ``cells`` setting of 64,000 still holds as a ceiling.

Outline
~~~~~~~

The core is frozen at the size that the grade's first floorplan derived, as for the three-lane build
(section Floorplan) but at 52% starting utilization, about 2:1 with the long edge south. That
floorplan counted 825,866 um2 of cells and 484,043 um2 for the six macros, so

- core area (825,866 + 484,043) / 0.52 = 2,519,056 um2;
- height sqrt(2,519,056 / 2) = 1122.3 um, rounded to 297 rows of 3.78 um (1122.66 um);
- width 2,519,056 / 1122.66 = 2243.8 um, rounded to 4675 sites of 0.48 um (2244.00 um);
- core 2244.00 x 1122.66 um, 2,519,249 um2, 52.0% utilization;
- die with 4.80 um on the west and east and one row (3.78 um) on the south and north:
  2253.60 x 1130.22 um, 2,547,064 um2.

The cells of the RTL take 898,607 um2 at four lanes, so the frozen core starts at 54.9%.

The outline is frozen. The flow takes the core size from its settings instead of the netlist, the
floorplan check fails any other size, and the specification's limits for the level hold the die
area to 2,540,000 to 2,550,000 um2 (a goal on ``die_area_um2``).

Floorplan at four lanes
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan is the first cut of the Fyne-EQ architecture, built as drawn. Each delay line feeds
every lane and every lane returns a partial sum to the lane adder, so the lanes lie along the pin
edges of their banks in two channels that open on a centre column, which holds the delay lines and
the carrier loop. Lane 3's bank takes the lower east place that the three-lane build leaves empty,
mirrored like lane 2's, so the FLL sits between it and the pilot buffers. Positions are the
lower-left corners in um from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - macro
     - position
     - orientation
     - pins face
   * - tap bank of lane 0 (TB0)
     - 36.48, 974.35
     - R0
     - south
   * - tap bank of lane 1 (TB1)
     - 1514.40, 974.35
     - R0
     - south
   * - tap bank of lane 2 (TB2)
     - 36.48, 340.20
     - MX
     - north
   * - tap bank of lane 3 (TB3)
     - 1514.40, 340.20
     - MX
     - north
   * - pilot buffer 0
     - 1383.84, 18.90
     - MX
     - north
   * - pilot buffer 1
     - 1800.48, 18.90
     - MX
     - north

The north banks end 15.12 um (one row of halo and three rows) below the core's north edge, and the
lower banks start 89 rows (336.42 um) above its south edge, 30% of the core height rounded to a
row. The west banks keep 31.68 um from the core's west edge (20 um of halo and three rows, rounded up
to a site), and the east banks and the east pilot buffer as much from its east edge, to the nearest
site. The pilot buffers abut and sit 15.12 um above the core's south edge, with the east end of the
pair at x 2217.12.

.. list-table::
   :header-rows: 1

   * - region
     - place (um)
     - content
   * - west channel
     - x 36.48 to 739.31, between TB2 (top at y 477.17) and TB0 (bottom at y 974.35)
     - lane 0 along TB0's pins, lane 2 along TB2's
   * - east channel
     - x 1514.40 to 2217.23, same heights
     - lane 1 along TB1's pins, lane 3 along TB3's
   * - centre column
     - x 739.31 to 1514.40, above the south-middle
     - delay lines, slot timer, lane adder, rotator, NCO, slicer, error, phase detector, loop
       filter, lock monitor
   * - south-west and south-middle
     - under the east part of TB2 and along the south edge to x 1108 (section AHB slave at four
       lanes)
     - AHB slave, registers and crossings, next to ``hclk`` and the AHB pins
   * - south-middle
     - x 739.31 to 1383.84, along the south edge
     - boundary registers of the sample and symbol ports, shared with part of the AHB slave
   * - south-east
     - x 1383.84 to 2217.12, y 18.90 to 137.68, and above it up to TB3
     - pilot buffers, FLL

Global placement alone runs with two fences:

- ``centre``, x 809.31 to 1294.40 and y 153.78 to 970.57, holds the delay lines, slot timer, lane
  adder and carrier loop. Its west side is 70 um inside TB0's short edge (the 20 um halo and 50 um
  kept for the lanes) and its east side 150 um further from TB1's, its bottom 150 um above the core's
  south edge, which leaves the south-middle to the boundary registers, and its top at TB0's and
  TB1's halo.
- ``fll``, x 1344.40 to 2248.80 and y 141.46 to 336.42, holds the FLL between the pilot buffers'
  halo and TB3's, and reaches 150 um west of TB3's halo (``fll_fence_west``): with the consistency
  test the FLL's 10,273 cells filled the narrower box to about 87%, and global routing failed around
  it.

The lanes and the AHB slave are not fenced. The fences are removed before repair and legalization,
so the placed design does not depend on them. We added them because the lower east bank splits the
east side. Placed without them, the carrier loop lay on both sides of TB3, and a lock monitor path
crossed the bank twice and failed ``mclk`` setup. With the fences the placed design meets ``mclk``
setup by +0.454 ns and ``hclk`` by +1.582 ns at the slow corner with ideal clocks. The run record of
the first four-lane pass gives the paths and the slack before and after.

AHB slave at four lanes
~~~~~~~~~~~~~~~~~~~~~~~

Unlike the three-lane build, the grade does not keep the AHB slave wholly under TB2. A fence that
held the slave and the bridge there placed well (+0.360 ns on ``mclk``), but global routing then
overflowed 100 gcell edges by 111 tracks, nearly all in a column at x 756 to 792 um and y 144 to
345 um along the fence's east edge, where the bridge's captured status and the window read data
cross to the rest of the block. Without that fence the overflow fell to 11 edges, so the slave is
placed freely. In the final layout its 144 registers lie between x 456 and 1108 um and below y 176
um: 39 under the east part of TB2 (x 36.48 to 739.31 um, below y 340.20 um), 100 in the
south-middle among the sample and symbol boundary registers, and 5 elsewhere. The bridge's 544
registers spread from x 471 to 1482 um and up to y 365 um, 157 of them under TB2 and 268 in the
south-middle.

The AHB pins (x 40.32 to 735.36 um) therefore lie west of most of the slave's registers. Measured
along x plus y from each pin to the registers that it reaches through logic alone, in the final
DEF of the first four-lane pass (``make l4-ahb-placement``):

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - nearest register, median and longest (um)
     - farthest register, median and longest (um)
   * - ``hsel``, ``htrans[1]``, ``hwrite``, ``hsize``, ``hready``
     - 7
     - 329, 455
     - 1006, 1156
   * - ``haddr``
     - 14
     - 421, 498
     - 1097, 1148
   * - ``hwdata``
     - 32
     - 356, 555
     - 469, 815
   * - ``hrdata``
     - 32
     - 298, 611
     - 298, 611
   * - ``hreadyout``, ``hresp``, ``irq``
     - 3
     - 195, 203
     - 195, 203

``htrans[0]`` reaches no register, since only ``htrans[1]`` tells an idle transfer from an active
one. The longest paths run from ``hsel`` and ``haddr`` through the transfer decode to the read data
register of bit 13. ``hclk`` closes with +1.365 ns of setup slack at the slow corner in the same
layout, with the port budgets of section Budgets inside the block, so the distance costs no target.

Pins at four lanes
~~~~~~~~~~~~~~~~~~

Pin order, layers and grouping are those of A0 (section RTL freeze), and only the positions follow
the outline. The AHB group lies under TB2. The sample and symbol groups fill the south-middle and end
at x 1361.28, 22.56 um short of pilot buffer 0, so no signal pin lies under a macro and no boundary
net runs through the strip under the pilot buffers. Pins are 7.68 to 8.16 um apart in the AHB group
and 4.32 to 4.80 um apart in the other south groups, with about 25 um between groups. The upper west
group faces the west channel, and the ``hclk`` group lies under TB2, west of the AHB slave. These
positions are frozen with the outline. Positions are in um from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - group
     - position
   * - south, Metal4
     - AHB
     - x 40.32 to 735.36
   * - south, Metal4
     - front end
     - x 761.76 to 877.92
   * - south, Metal4
     - forwarded
     - x 902.88 to 1019.04
   * - south, Metal4
     - twin
     - x 1043.52 to 1160.16
   * - south, Metal4
     - symbols
     - x 1184.64 to 1361.28
   * - west, Metal3
     - ``scan_out[5]`` to ``scan_in[0]``, with ``mrst_n`` and ``mclk``
     - y 863.31 to 588.21
   * - west, Metal3
     - ``scan_out[7]`` to ``hclk``, with ``hresetn``
     - y 253.47 to 87.15

Loops at four lanes
~~~~~~~~~~~~~~~~~~~

The table under Pipeline at four lanes applies as written. The step of symbol ``n`` leaves the step
register at edge 16, two edges inside the 18-cycle bound. A back-to-back slot ``n+3`` latches its
first address at edge 18, and the lane reads the step from its step queue in the cycle after that
edge, so one cycle is left. The step is added to tap 0 of ``n+3`` at edges 19 and 20, with no
forwarding register. The phase loop keeps its three cycles of margin, since the rotation of ``n+2``
is ready at edge 20 and ``n+2`` enters the rotator at 23. A late slot never narrows either margin.

At 22.9 Mbaud an own stream spaces its pairs 137.5 / 22.9 = 6.004 cycles apart on average, so about
one slot in 229 starts a cycle late, and more after gaps. The slot timer starts slots at least six
cycles apart and at any larger spacing. The lane's tap file makes this harmless. The step of slot
``m`` is added when slot ``m+3`` reads the tap, by slot number (section Tap update), and the bank
word is used only in a restore slot or where a reset, a rise of ``ENABLE`` or a window write has
left the entry invalid. Port A writes each tap back three edges after port B has read it, so the two
ports never address one word in one edge at any slot spacing. The one case that could meet, a window
access against a port B read of the same word, waits a cycle. ``eq_mac_lane`` asserts both (the
step's slot, and different words on the two ports), and the slot spacing is asserted in
``eq_mac_lane`` and ``eq_rotator``.

Both ports of every tap bank are busy in every slot cycle while symbols flow, so window, snapshot
and restore accesses take port A in place of write-throughs, as under Tap banks and pilot buffers.

Spares and feed points
~~~~~~~~~~~~~~~~~~~~~~

The spare rules of the Floorplan section apply unchanged. On the stitched layout of the first
four-lane pass the floorplan check counted 292 spare groups (15 of them on ``hclk``), a farthest
core point 77.1 um from a spare gate or flop (the limit is 80 um) and spares at 3.93% of the cell
area (at least 2%).

The supply grid is that of the three-lane build at the same strap pitch over the larger core. The
drop analysis feeds each rail only where the chip's TopMetal2 straps, given for this grade in the
integration notes, cross the block's TopMetal1 straps of the same net. ``make l4-power-sources``
writes those points from the routed DEF into ``signoff/fyne_eq_l4.power.toml``, which the level's
sign-off configuration includes. The drop limit is the specification's 3% per rail.

Power at four lanes
~~~~~~~~~~~~~~~~~~~

Per symbol the four-lane grade does the same work as the three-lane build: 24 tap products, one
rotation, one error and one step. The datapath's power therefore scales with the symbol rate (8/6).
The tap banks read and write on both ports in every cycle at either lane count, so their power
scales with the number of banks (4/3), and the pilot buffers follow the symbol rate. The clock runs
at the same frequency, and its tree grows with the registers (6,264 against 5,704). From the
three-lane build's 65.9 mW at its workload (typical corner, 9.9 mW of it in the clock tree), as
measured by its sign-off of the routed layout:

(65.9 - 9.9) x 4/3 + 9.9 x 6,264 / 5,704 = 74.7 + 10.9 = 85.5 mW.

This is an estimate. It lies below the 90 to 100 mW that the Fyne-EQ architecture (section The
four-lane speed grade) allows for, which the grid and the drop check were planned to carry. The
grade's first sign-off run measured 79.7 mW at the workload (run record of the first four-lane pass),
with a static drop of 0.075% at most.

.. list-table::
   :header-rows: 1

   * - four-lane grade, workload, typical corner
     - power (mW)
   * - estimate
     - 85.5
   * - sign-off, first four-lane pass
     - 79.7

Four-lane A1 stepping
---------------------

The level ``fyne_eq_l4_a1`` is the four-lane grade's A1 stepping. Its RTL is A0's with the patch of
section Revision A1 (``eco/fyne_eq_a1.patch``), built with ``FYNE_EQ_LANES`` set to 4, and its
layout is the same metal-only ECO stage as A1's, run on the grade's routed and filled database with
the grade's own spare cells. One patch serves both grades. Its RTL part does not depend on the lane
count, and A1 at three lanes builds the same netlist as before. Four lanes needed changes to the
patch's bench side only: the grade's design description, A1's cases and late-slot cases at four
lanes, and the model checks at both lane counts (run record of the grade's A1 stepping, section
Function at four lanes). The stepping has
A1's function (outer-ring phase detection, ``STATUS`` bit 7 and ``irq``) at the grade's rate of one
symbol per six cycles.

Base
~~~~

The stepping must fit the grade that is taped out. The ECO runs on the grade's routed database of
the same build. After the carrier and reset mends the grade has a new layout that no release record
holds yet, so the base is not compared with a record; ``make l4-released-base`` compares a build
with the release 1.2 record and passes only on a checkout of the RTL before the mends (commit
9737a84).

Hooks and spares
~~~~~~~~~~~~~~~~

The ECO stage finds its hooks by query on the grade's final database: ``pd_enable`` and the ten
decision registers in the centre column, ``status_slip``, and the second stage of the synchronizer
that feeds ``STATUS`` bit 9. The slip flag's hooks must sit on ungated ``hclk`` leaves, since a
reacquisition without register writes would otherwise never set the flag. The stage traces each
clock pin back to its port and fails otherwise. In the grade, ``status_slip`` is on
``clknet_leaf_21_hclk`` and both synchronizer stages on ``clknet_leaf_30_hclk``, each four cells
from the ``hclk`` port with no clock gate. No spare flop is used.

Each gate takes the nearest free spare of its master to the mean of its sources and the register
that it ends in. The 19 gates come from six groups:

.. list-table::
   :header-rows: 1

   * - function
     - gates
     - spare groups
     - distance to target (um)
   * - ring term, axis i
     - 8 (3 NOR2, 3 NAND2, 1 inverter, 1 mux)
     - 128, 129, 143
     - 5.5 to 95.6
   * - ring term, axis q
     - 8 (3 NOR2, 3 NAND2, 1 inverter, 1 mux)
     - 115, 128, 129, 143
     - 60.0 to 97.7
   * - ring NOR2 and AND into ``pd_enable``
     - 2 (NOR2, mux)
     - 114
     - 94.7, 48.4
   * - OR into ``status_slip``
     - 1 (mux)
     - 96
     - 60.8

The budget of section Budget (30 spare gates, three spare flops) holds. After the ECO, 2,025 of the
grade's 2,044 spare gates and all 292 spare flops are free, and no core point lies more than
77.1 um from a group with a free gate, as before the ECO.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

The grade's tightest margin is on ``mclk`` (+0.299 ns of setup at the slow corner in the flow's
extraction), and the ring term enters the detector enable in the centre column, where the
decision registers and ``pd_enable`` lie. The new paths have far more slack than that margin:

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow corner (ns)
     - hold, fast corner (ns)
   * - decision registers to ``pd_enable`` (six spare gates)
     - +4.279
     - +0.450
   * - synchronizer to ``status_slip`` (one spare mux)
     - +8.470
     - +0.329

The slack of each clock at each corner is unchanged by the ECO. A new path that failed setup or
hold would be mended by choosing another spare, never by moving a cell.

Masks, ID and cell name
~~~~~~~~~~~~~~~~~~~~~~~

No grade cell is added, removed, moved or resized, and the pins, pin order, outline and clock tree
are the grade's. Metal fill of Metal1 to Metal5 is drawn again around the new wires, and the grade's
base fill is merged unchanged. Against the grade's filled GDS only Via1, Metal2, Via2, Metal3, Via3,
Metal4, Via4 and Metal5 differ, so the stepping needs new masks for these eight layers. The
stepping reads the grade's ``ID`` (0x45510104) and keeps the cell name ``fyne_eq``, since a metal
respin keeps the chip's part number. Software tells the stepping from the grade by the chip's
revision code, and needs it to choose the loop gains for A1's lower detector gain.
