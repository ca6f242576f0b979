Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the statement of
work and the plan. Each row below is a fault that they showed with a failing case. A second reading of
the plan added rows R7 to R11, and the revised specification was read again by an independent reviewer
(rows from R12 on). Rows from R23 on come from a reviewer who read only the statement of work and the
specification's A1 sections and tried to break the A1 change. Rows from R45 on are faults reported
against the released levels, each seen at the ports with legal inputs. The fix is the one now in the
specification. The last column names the test or run
that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At four lanes port B reads and port A writes in every cycle of a slot, so an AHB window access never
       finds a free cycle and ``hreadyout`` stays low while samples flow. A snapshot's sixth write also
       collides with the next slot's first write.
     - high
     - A window access, snapshot write or restore write takes port A in place of the write-through. The
       tap file keeps the newest value, so a skipped write-through changes no symbol. The wait is bounded
       by one slot after the request arrives.
     - testbench run ``window`` (bounded wait, read-back, symbols equal to the model); run ``reacq``
       (snapshot then restore)
   * - R2
     - The commit had no acknowledge. A shadow write right after ``COMMIT`` is captured with it, quick
       commits are lost, a reset of either side flips a toggle, and a window access racing a modem reset
       can end OKAY with stale data.
     - high
     - Four-phase commit handshake, ``CTRL.COMMIT`` reads 1 and shadow writes wait until it ends, both
       sides abort on the other's reset flag, the access ends with ERROR, and the modem's reset triggers
       an automatic commit.
     - testbench runs ``ahb`` and the reset runs
   * - R3
     - The delay lines shifted on every sample, so at three lanes tap 15 reused tap 14's sample, and one
       cycle of jitter moved the shift into a slot. Bursts, overflow and a missing twin had no rule.
     - high
     - Staging with a half pair and a two-pair queue per stream, both lines shift only at slot start,
       average pair spacing of ``TAPS_PER_LANE`` cycles, whole pairs dropped and counted, zeros for a
       missing twin pair.
     - testbench run ``jitter`` at the built ``LANES``; the model's check of both ``LANES`` values
   * - R4
     - With flops on the AHB inputs and outputs, reads need wait states, ERROR cannot start in the first
       data-phase cycle, a read after a write returns old data, and a transfer just after ``hresetn``
       completes while the slave is in reset.
     - high
     - Address phase decoded from the pins, responses from flops, one wait state after a write, accepting
       flops held by ``hresetn`` and ``hreadyout`` low until the synchronized reset releases.
     - testbench run ``ahb``; AHB port budgets in the timing sign-off
   * - R5
     - With 20 um halos no cell came within 88.5 um of a tap bank's midline, so points above the north
       tap banks were 168 um from a spare group. The pilot buffers did not fit their slot.
     - high
     - One-row halos on the long edges, edge macros at halo plus three rows from the core edge, pilot
       buffers abutted, spare groups about every 55 um along each tap bank edge.
     - the spare reach script over every core point, seen to fail with a group removed
   * - R6
     - The sizing rule could pick three lanes against the throughput goal, and at three lanes the lane sum
       ended two edges late for the 18-cycle update bound.
     - high
     - The goal is at most 8 cycles a symbol and at most 24 for cycles times lanes. Both ``LANES`` values
       build and meet the bound (with the tap file, the step is used at slot ``m + 3`` at either value).
     - the assertion on the applied step's slot inside ``eq_mac_lane``; run ``workload``'s figures
       ``cycles_per_symbol`` and ``lanes``
   * - R7
     - One late pair moves slot ``n + 3`` onto the cycle in which port A writes tap 0, so the read is
       undefined, and a longer pause makes three updates start from one read so that two steps are lost.
     - high
     - The lane keeps each tap's newest value in its tap file and applies the step of slot ``m`` when slot
       ``m + 3`` reads the tap, by slot number. The bank is read every slot but used only for entries that
       a restore or window write made invalid.
     - testbench run ``jitter`` (gaps between slots) against the model; the step assertion in
       ``eq_mac_lane``
   * - R8
     - Nothing told the block where a pair or a superframe starts. A reset between a pair's two samples
       pairs every later sample across symbols, one dropped sample does the same, and the FLL stores data
       symbols as pilots.
     - high
     - ``fe_sof`` and ``tw_sof`` mark a superframe's first sample. A sample with ``sof`` always starts a
       pair, a half pair before it is counted and discarded, overflow drops whole pairs, and pilots are
       counted only from a ``sof``.
     - testbench run ``midframe`` (misaligned start, realignment at ``sof``) and run ``jitter``
   * - R9
     - Back-to-back transfers: a shadow write in the transfer after ``COMMIT`` is not held because the
       ``hreadyout`` flop loads from the old ``COMMIT``, and a read right after a write loads old data.
     - high
     - A transfer whose address phase overlaps a write's data phase gets one wait state.
     - testbench run ``ahb``
   * - R10
     - A commit while the modem is in reset hangs the bus, and a software commit that meets the modem's
       request for a new commit leaves both toggles equal, so nothing is captured.
     - high
     - While the modem is in reset ``COMMIT`` starts nothing and shadow writes are not held. The
       automatic commit has its own trigger, the modem's reset flag, and uses the four-phase handshake.
     - testbench reset runs
   * - R11
     - Clearing toggles on a reset looks like a new request (the fabric reset makes the modem capture
       defaults) or like a finished window access (OKAY with false data).
     - high
     - Four-phase handshakes with an all-zero idle state. The modem acts on a request only after seeing
       it low once since its reset and after the fabric's reset flag has been clear for two more cycles.
       Crossing data registers have no reset, and the shadow registers clear four cycles after
       ``hresetn`` falls.
     - testbench reset runs, with the reset asserted in each cycle of a commit and of a window access
   * - R12
     - A window write to an active tap that lands between the slot's read of that tap and its write-back
       is overwritten by the write-back, so the master gets OKAY and the value is lost, even with
       ``ADAPT`` at 0.
     - high
     - The window write also writes the tap file entry, and cancels that tap's write-back in that slot.
     - testbench run ``window`` (write to an active word with adaptation frozen, read back, symbols)
   * - R13
     - After ``mrst_n`` alone the modem's copy of ``ENABLE`` was undefined, so the first slot after the
       reset could run from stale active words or from a cold restore.
     - high
     - The modem reset returns its copy to the reset values, so the automatic commit always starts the
       datapath with a cold restore.
     - testbench reset runs (``mrst_n`` alone, then a fresh stream against the model)
   * - R14
     - Sticky flags set from "count changed" never set again once a counter saturates, and are set
       falsely when the modem reset clears a counter.
     - medium
     - One event bit per cause travels with each status capture and sets the flag.
     - testbench runs ``jitter`` and ``reacq`` (flags and counters), reset runs (no flag after a reset)
   * - R15
     - A window access to a pilot buffer waits for the whole correlation, far beyond the stated bound.
     - medium
     - The interface states the pilot buffer bound of ``P + 8`` ``mclk`` cycles plus the handshake.
     - testbench run ``window``
   * - R16
     - A pair dropped inside the pilots shifts every later pilot against the known sequence, and the FLL
       updates ``F`` from a meaningless sum.
     - medium
     - The estimate is discarded when a pair was dropped or a half pair discarded between ``sof`` and the
       last pilot.
     - testbench run ``jitter`` (overflow inside the pilots) against the model
   * - R17
     - At three lanes a separate step broadcast stage ends at edge 19, one cycle past the 18-cycle bound.
     - medium
     - The step-scaling register feeds the lanes directly: edge 16 at four lanes, 18 at three.
     - the step assertion in ``eq_mac_lane``; the model check at both ``LANES`` values
   * - R18
     - What a falling ``ENABLE`` does to slots in flight, and when a quick second rise takes effect, was
       not stated.
     - medium
     - Slots already started complete; a rise waits until the pipeline is empty and restarts as from
       reset.
     - testbench reset runs (commit of ``ENABLE`` 0 then 1)
   * - R19
     - A window write answered just before ``mrst_n`` ends with ERROR though the word was written, and a
       modem could carry out an access after the fabric dropped it.
     - medium
     - After ERROR a write may or may not have happened; the modem drops an access not yet done when the
       request falls.
     - testbench reset runs with the reset in each cycle of a window access
   * - R20
     - Both instances fed in the same cycle: the twin's pair arrives one cycle after the own pair through
       the twin's forwarding register, so every slot finds the twin queue empty and cancels nothing.
     - high
     - The own stream passes two more registers before staging, which allows a twin skew of up to two
       cycles.
     - testbench run ``workload`` (stimulus with the twin one cycle behind, ``TWIN_MISS_COUNT`` zero,
       symbols equal to the model)
   * - R21
     - Outcomes left open: out-of-range ``PILOT_LEN`` and ``WINDOW``, changes in mid-window, unmapped
       ranges, writes to read-only registers, an illegal size during a commit, the pilot word layout, a
       commit pending at a modem reset, and ``hreadyout`` during reset (AHB-Lite wants it high).
     - low
     - Each outcome is now stated: clamping, values taken at the window or superframe start, ERROR at
       once, OKAY with no effect, I and Q in bits 31:16 and 15:0, the commit abandoned, ``hreadyout``
       high in reset with a stalled first data phase.
     - testbench run ``ahb`` and the reset runs
   * - R22
     - The AHB address-phase and response flops are held by the raw ``hresetn``, as R4's fix asks, so
       their release is asynchronous to ``hclk`` and a release near an edge could leave a flop
       metastable.
     - low
     - No change. While ``hresetn`` is low the master drives IDLE, so every such flop's input equals its
       reset value and the release cannot change it, and the first transfer waits until the
       synchronized reset has released. The crossings check lists this path with that reason.
     - testbench runs ``hreset`` and ``reset_min`` (an access in the first cycle after ``hresetn``)
   * - R23
     - A1's OR in front of ``status_slip`` does nothing if A0 built that flop behind a clock gate that
       opens only on writes.
     - high
     - Checked in A0's netlist: ``status_slip`` is a scan flop on ``clknet_leaf_32_hclk``, which five
       buffers feed from ``hclk`` with no gate. The specification says so.
     - A1 runs that set the flag with no AHB traffic (A1 cases), on the RTL and on A1's netlist
       (sign-off ``gatesim``)
   * - R24
     - The edge at which ``pd_enable`` loads was not given; loaded with the decision registers it would
       gate each symbol with the previous symbol's ring.
     - high
     - ``pd_enable`` loads at the edge at which the difference stage takes the symbol's products, from
       the decision registered in the cycle before; an assertion (``ring_with_symbol``) holds the ring
       term to the levels of the products.
     - A1 high-noise case, symbol by symbol against the A1 model; the assertion in every run
   * - R25
     - The stated gain loss (12%) is wrong: the ring carries 22.8% of the detector's gain.
     - medium
     - The specification gives 23% and tells software to lower ``KP_SHIFT`` and ``KI_SHIFT`` by 2.
     - arithmetic in the specification
   * - R26
     - The ``SLIP`` interrupt cannot be cleared while ``REACQUIRE`` lasts, which can be indefinitely.
     - medium
     - The interface tells software to mask ``IRQ_EN`` bit 7 until ``REACQUIRING`` reads 0.
     - A1 case with a clear while reacquiring
   * - R27
     - A0 and A1 read the same ``ID``, so software cannot tell the revisions apart; A0 software that
       enables every interrupt gets ``SLIP`` interrupts on A1.
     - medium
     - No change: the statement of work allows only the two changes. The specification says that the
       chip's part number tells the revisions apart.
     - none (open)
   * - R28
     - The budget assumed that A0 builds the read and ``irq`` paths of bit 7.
     - medium
     - Checked in A0's netlist: both are built, and the ECO's count is checked against 30 gates and
       three flops.
     - spare budget check of the ECO, with its failing case
   * - R29
     - Placement and timing of the ring logic across spare groups were not budgeted.
     - low
     - The ECO uses the spare groups nearest the decision registers and ``pd_enable`` and reports the
       path's slack.
     - A1 sign-off ``slack``
   * - R30
     - "That cycle" of a set meeting a clear was ambiguous.
     - low
     - The cycle that decides is the last cycle of the write's data phase.
     - A1 case with a clear while reacquiring
   * - R31
     - The first read after ``hresetn`` during ``REACQUIRE`` was not defined.
     - low
     - ``hresetn`` clears the flag and the synchronizer, so a transfer that waits through the reset
       reads bits 7 and 9 as 0; the specification now says when bit 9 and the flag return.
     - testbench run ``slip`` (A1): ``hresetn`` at its minimum length during ``REACQUIRE``, released in
       each eighth of an ``hclk`` cycle; the queued read shows bits 7 and 9 as 0, and ``SLIP`` returns
       one cycle after ``REACQUIRING``. It failed on an RTL copy whose fabric reset kept the flag
   * - R32
     - The floorplan asked for at least four ``hclk`` spare flops, more than the three that the
       statement of work allows A1.
     - low
     - The specification calls the fourth a margin; A1 uses none.
     - spare check
   * - R33
     - The phase-loop edges are given only at four lanes, and the design is built at three.
     - low
     - Open in the specification; the alignment is held by the assertion of R24 at either lane count.
     - assertion ``ring_with_symbol``
   * - R34
     - The rationale said that outer points are decided wrongly last; under rotation they are decided
       wrongly first, but at a small cost in phase.
     - low
     - Reworded. The model's S-curve shows that the price is range as well as gain: at noise 0.12
       per axis A1's mean detector output turns negative at 2.0 degrees against A0's at 2.5, with
       ring points wrong 34% of the time at 1.75 degrees against 3.6% for inner points. The
       specification says so.
     - model S-curve of both revisions (``make a1-s-curve``, 200,000 symbols a point); its small-angle
       gain ratio is 0.226, against the 23% of R25
   * - R35
     - An equalizer gain below about 0.968, or inner points only, leaves the loop without updates.
     - low
     - Stated in the specification as a limitation.
     - model check ``check_ring_starved`` (A1): after inner points only the loop output holds, and at
       an equalizer gain of 0.960 no symbol is counted while 0.975 counts some. It failed on a model
       whose ring also took decisions 1 and 30
   * - R36
     - ``SLIP`` reports entry into ``REACQUIRE``, not every cycle slip, and also sets with ``REACQ`` at 0.
     - low
     - Stated in the specification and interface.
     - A1 case ``slip_turn`` (``REACQ`` 0, a quarter-turn slip that leaves the monitor locked, then a
       loss of lock) in testbench run ``slip``, and model check ``check_slip_turn``; ``SLIP`` rises once,
       at the entry into ``REACQUIRE``, and nothing is restored. Both failed on copies that gated the
       flag with ``REACQ``
   * - R37
     - A ``REACQUIRE`` cut short by ``mrst_n`` within two ``hclk`` cycles may or may not set the flag.
     - low
     - Stated; a bench must accept either value there.
     - testbench run ``slip`` (A1): ``mrst_n`` at its minimum length in each ``mclk`` cycle from 12
       before to 3 after the first read of ``REACQUIRING``; either value is accepted where the cut is
       close, and what must hold anyway is checked (bit 9 reads 0 after the reset, ``SLIP`` keeps its
       value and ``irq`` follows it, a write of 1 clears it). It failed on an RTL copy in which
       ``mrst_n`` set the flag
   * - R38
     - ``decision_valid`` was missing from the hooks, and ``irq`` follows its inputs one cycle later.
     - low
     - Both stated.
     - none needed

Four-lane speed grade
---------------------

The plan's section on the four-lane speed grade was read in the same way, against the statement of
work, for ordinary operation, limits and budgets. The outline, the macro rows, the spare reach, both
loop tables with back-to-back slots, the ten SRAM clock pins, lane 3's window and the AHB and SRAM
read budgets were recomputed and hold. Two faults were found, and the fixes are in the
specification (section Four-lane speed grade). The rows continue the numbering above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R39
     - At 22.9 Mbaud own pairs arrive 6.004 cycles apart on average, so about one slot in 229 starts
       a cycle late and slot ``n + 3`` reads tap 0 at edge 19 instead of 18. With the plan's single
       forwarding register, port A then writes a word in the edge in which port B reads it (read data
       undefined), and the register already holds the next tap's update when the word returns, so all
       24 taps of that symbol are wrong. A window write before a late slot loses a step for good. The
       three-lane build never meets this, because its slot ``n + 3`` reads at edge 24 or later.
     - high
     - The lane tap file replaces the forwarding register: every lane keeps its taps in registers
       with a valid bit and adds the step of slot ``m`` when slot ``m + 3`` reads the tap, so the
       taps depend only on slot numbers. Port A writes a tap back three edges after port B reads it,
       so the ports never address one word in one edge; a window access against a port B read of its
       word waits a cycle.
     - the late-slot bench (tests/four_lane, ``make late-slot``, an extra bench of ``fyne_eq_l4``'s
       sign-off): own pair spacings of 6, 6, 7 and 6, 6, 10 cycles with a window write to an active
       word around the late slot, symbols and taps equal to the model, and its two broken copies of
       the lane, which it must fail (``make late-slot-bad``); the assertions in ``eq_mac_lane`` on the
       applied step's slot and on different words at the two ports; the testbench's runs at four
       lanes (``jitter``, ``window``, ``reacq`` and the others) in the sign-off of ``fyne_eq_l4``,
       on the RTL and at gate level. The late-slot bench also runs on the grade's synthesized and
       final netlists, from unknown state and from three random start states each, with a broken
       gate in lane 1's tap path that it must fail (``make l4-late-slot-netlists``,
       ``make l4-late-slot-netlists-bad``, part of ``make signoff``; CI runs the synthesized netlist).
   * - R40
     - Spreading A0's pin order evenly over the 2,254 um south edge puts the last forwarded pins and
       all 65 twin and symbol pins under the abutted pilot buffers, while their boundary registers
       sit in the south-middle. Each of those nets then runs for hundreds of um through the strip
       under the buffers, shared with spare rows, on the edge that the statement of work names as the
       congestion risk.
     - medium
     - A0's grouping is kept: the AHB pins under TB2, the sample and symbol groups in the
       south-middle from x 761.76 to 1361.28 um, ending 22.56 um short of pilot buffer 0, and no
       signal pin under a macro.
     - the floorplan check's item ``pins_clear`` on the level's stitched DEF, and its bad case in
       ``make l4-check-floorplan``, which moves the easternmost south pin (``sym_dec_q[4]``) under
       pilot buffer 0 and must fail ``pins_clear``; the congestion map and global-route overflow of
       the four-lane layout in the run record of the first four-lane pass

Four-lane A1 stepping
---------------------

The plan for the grade's A1 stepping (specification, section Four-lane A1 stepping) was read once
in the same way. Four faults were found. The fixes are in the specification, the Makefile and the
ECO stage, and the rows continue the numbering above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R41
     - The ECO runs on whatever make rebuilds as the grade. A tool update, a thread count or a make
       change that moves one cell would let the layer comparison pass against the rebuilt grade, and
       the new metal masks would fit a base that was never taped out.
     - high
     - Before the ECO, the base level's synthesized netlist, final DEF and filled GDS are compared with
       the SHA-256 values of the release 1.2 record, and a difference stops the ECO until its cause is
       found. A GDS that differs is then compared layer by layer below Metal1.
     - ``make l4-released-base`` and its bad case ``make l4-released-base-bad``, which adds one byte
       to a copy of the final DEF and must fail on that file alone, on a checkout of commit 9737a84.
       The mended RTL has new bases that no release record holds, so the ECO and ``make signoff`` no
       longer run the check, and this item is open until a release lists the new bases' hashes
   * - R42
     - Spares chosen by distance alone would give an ``mclk`` spare flop in the centre column, or a flop
       on a gated register-file leaf, for the slip flag. A reacquisition without register writes would
       then never set the flag.
     - medium
     - The ECO uses A0's hook flops, ``status_slip`` and the reacquiring bit's synchronizer, and no spare
       flop. The ECO stage traces each hook's clock pin to its port and fails unless the leaf is ungated
       ``hclk``.
     - the hook lines of the ECO stage's log (leaves and ports in the run record of the grade's A1
       stepping); A1's slip cases on the ECO'd four-lane netlist in the sign-off's gate-level runs
   * - R43
     - A0 and A1 at three lanes were taken as unchanged because their netlists equal release 1.1's. A
       layout that changed without a netlist change would go unseen.
     - low
     - The netlists, final DEFs and filled GDS of A0, A1 and the grade are compared with the hashes of
       the release 1.2 record, and a GDS that differs is compared layer by layer before it is called
       changed.
     - ``make released-levels`` on a checkout of commit 9737a84; open for the mended RTL, as R41
   * - R44
     - The grade and its stepping read the same ``ID`` and share the cell name, and a metal respin keeps
       the chip's part number. Software could not tell them apart to choose A1's loop gains.
     - low
     - The integration notes say for both grades that software tells A0 from A1 by the chip's revision
       code, and needs it to choose ``KP_SHIFT`` and ``KI_SHIFT`` for A1's lower detector gain.
     - integration notes, sections Revision A1 and Four-lane A1 stepping
   * - R45
     - At the reset loop gains a clean carrier is lost under the noise at which 1024-QAM runs (39 per
       axis): the flooring ``pe >>> KI_SHIFT`` takes half a unit from the integrator in every counted
       symbol, and ``I`` runs away.
     - high
     - The loop filter's KP and KI shifts and the FLL's shift round half up.
     - model check ``check_clean_carrier_held`` with the floored filter as its failing case (A0 and A1);
       ``make carrier-cases`` (case ``carrier_hold``) and its bad case; ``make unit-carrier-bad``
   * - R46
     - With the FLL and the carrier loop on, ``F`` drifts away from the offset (wrong sign at 1e-4 to
       4e-4 rad per symbol), since the pilots are taken after the loop's correction.
     - high
     - The FLL adds back 24 times the sum of the NCO's correction terms over the pilot steps.
     - model check ``check_fll_with_carrier`` with the uncorrected FLL as its failing case;
       ``make carrier-cases`` (case ``fll_carrier``) and its bad case; ``make unit-carrier-bad``
   * - R47
     - ``mrst_n`` falling within the SRAMs' setup and hold window moves an address while the port is
       enabled, so a word that was not addressed is written.
     - high
     - The modem's flops take a reset asserted at an ``mclk`` edge, which also gates every SRAM
       memory enable; only the output-valid registers keep the asynchronous assertion.
     - ``make sram-reset-paths`` with release 1.3's RTL as its bad case; ``make
       reset-assertion-timing`` and its bad case
   * - R48
     - A carrier phase beyond the decision-directed detector's range (about 2 degrees) is never
       acquired: the loop settles at a false lock or runs off.
     - high
     - Carrier search: outside ``LOCKED``, 16 windows in a row below ``UNLOCK`` start it; each further
       such window moves the NCO phase to the next offset of up to a quarter turn in steps of 2**16
       (1.406 degrees) with the detector held, and a window at ``UNLOCK`` or above hands the phase back
       to the loop.
     - model checks ``check_carrier_acquired`` (A0 and A1, the loop without the search as its failing
       case) and ``check_lock_monitor``; ``make carrier-cases`` (case ``acquire``) and its bad case
   * - R49
     - With ``EQ_CFG.REACQ`` 1, a frequency offset and the FLL off, every restore clears ``I``, the only
       holder of the offset, so a receiver that loses lock while pulling in never recovers.
     - medium
     - The loop filter keeps ``I`` of every window that ends ``LOCKED``; with the FLL off, restores and
       search steps start the loop from it, and with the FLL on from 0. The search of R48 ends the false
       locks.
     - model check ``check_reacq_with_offset`` (A1 with the earlier loop as its failing case, A0 with
       ``REACQ`` 0 and 1); ``make carrier-cases`` (case ``reacq_offset``) and its bad case
   * - R50
     - With ``EQ_CFG.ADAPT`` 1 the search of R48 fails: the taps adapt on wrong decisions through the
       misses and the search, and at the right phase the eye is closed, so 5 of 8 static phases from 3
       to 40 degrees are never acquired. A burst of random samples longer than 16 windows after lock
       starts the search, which steps a right carrier away and never finds it again.
     - high
     - The search starts with a restore of the taps (snapshot or cold-start words, whatever ``REACQ``),
       holds the LMS step as well as the detector while it runs, and returns to the phase at which it
       started after every offset, so a carrier that was right before a burst is tried again every
       second window. A round without a passing window ends the search for 16 windows of free adaptation.
     - model checks ``check_carrier_acquired`` (with ``ADAPT`` 1, the earlier search as its failing
       case) and ``check_burst_recovery`` (the earlier search as its failing case), A0 and A1;
       ``make carrier-cases`` (cases ``acquire_adapt`` and ``burst``) and their bad cases
   * - R51
     - The FLL takes an echo of the previous symbol for a frequency: the sum of phase steps from pilot to
       pilot keeps a bias fixed by the first and last pilots, about 45,000 times the echo in units of
       ``F``, which moves ``F`` away from the offset and, with the equalizer adapting, loses every
       decision.
     - high
     - Each pilot is compared with the same pilot of the superframe before, so a distortion that both
       superframes carry cancels. The correction sum covers all slots between the two pilots; an estimate
       is skipped where ``F`` changed at the superframe start or a search step fell between the pilots.
     - model checks ``check_fll_with_echo`` and ``check_receiver_with_echo`` (the earlier estimate as
       their failing case), A0 and A1; ``make carrier-cases`` (cases ``fll_echo`` and ``receiver_echo``)
       and their bad cases
   * - R52
     - With the FLL on at a fast gain (``FLL_SHIFT`` 10, stable at 64 pilots) and a static carrier phase
       beyond the detector's range, the loop runs at a false lock while the FLL pulls in: its integrator
       and the equalizer adapting on wrong decisions turn the pilots, each estimate moves ``F`` by more
       than 64 with no offset present, so the FLL never settles, the search never starts, and ``F``
       reaches several hundred (at ``KP_SHIFT`` 2 and ``KI_SHIFT`` 8 over 100,000). In the model, 31 of 48
       runs from +-30 and +-40 degrees are right only later than the acquisition bound, and in 46 ``F``
       passes 64.
     - high
     - While the FLL pulls in, the sixteenth miss in a row and later ones hold the LMS step and restart
       the loop, as every miss does once the FLL has settled; the first 15 leave the loop to pull in a
       real offset. An estimate is applied only if consistent (``2 * |D'| >= |24 * S|``) or if it moves
       ``F`` by 64 or less.
     - model check ``check_receiver_fast_fll`` (48 runs, the form before as its failing case), A0 and A1;
       ``make carrier-cases`` (cases ``fast_fll_plus40``, ``fast_fll_minus40``, ``fast_fll_plus30``,
       ``fast_fll_minus30``) and their bad cases; carrier unit case ``false_lock`` and its bad cases
