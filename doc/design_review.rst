Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the statement of
work and the plan. Each row below is a fault that they showed with a failing case. A second reading of
the plan added rows R7 to R11, and the revised specification was read again by an independent reviewer
(rows from R12 on). The fix is the one now in the specification. The last column names the test or run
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
