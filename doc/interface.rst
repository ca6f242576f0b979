Fyne-EQ interface
=================

This is what a user of Fyne-EQ sees at its ports and registers. It is written to verify from: every
rule that a testbench needs is given here once. The function behind the ports (arithmetic, loops,
memories) is in the specification's sections on data flow.

Ports
-----

All sample, symbol and AHB ports are on the south edge, in the order AHB, front end, forwarded, twin and
symbols from west to east. Clocks, resets and scan are on the west edge. Sample and symbol ports are
registered at the boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``mclk``
     - in
     - 1
     -
     - modem clock, 137.5 MHz
   * - ``mrst_n``
     - in
     - 1
     -
     - modem reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 100 MHz, asynchronous to ``mclk``
   * - ``hresetn``
     - in
     - 1
     -
     - fabric reset, active low, asynchronous assertion
   * - ``fe_valid``, ``fe_sof``
     - in
     - 1
     - mclk
     - front-end sample valid; first sample of a superframe
   * - ``fe_i``, ``fe_q``
     - in
     - 12
     - mclk
     - front-end sample
   * - ``tw_valid``, ``tw_sof``, ``tw_i``, ``tw_q``
     - in
     - 1, 1, 12, 12
     - mclk
     - twin's forwarded stream
   * - ``fwd_valid``, ``fwd_sof``, ``fwd_i``, ``fwd_q``
     - out
     - 1, 1, 12, 12
     - mclk
     - own front-end stream to the twin
   * - ``sym_valid``
     - out
     - 1
     - mclk
     - symbol valid, one cycle per symbol
   * - ``sym_i``, ``sym_q``
     - out
     - 14
     - mclk
     - rotated symbol
   * - ``sym_dec_i``, ``sym_dec_q``
     - out
     - 5
     - mclk
     - hard decision index, level ``2*d - 31``
   * - ``hsel``, ``haddr[13:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave request
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave response, from flops
   * - ``irq``
     - out
     - 1
     - hclk
     - level interrupt, from a flop
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - test mode and scan shift enable; 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     -
     - scan chains (six on ``mclk``, two on ``hclk``)

Sample streams
~~~~~~~~~~~~~~

A sample is transferred in every ``mclk`` cycle in which ``fe_valid`` (or ``tw_valid``) is high; there is
no backpressure. ``fe_sof`` marks the first sample of a superframe, which is also the first sample of a
symbol pair, and is ignored while ``fe_valid`` is low. Pairs must arrive at least ``TAPS_PER_LANE``
cycles apart on average (6 at four lanes). The staging rules and what happens to extra samples are in the
specification's section on symbol slots.

``fwd_*`` repeat ``fe_*`` one cycle later. ``fwd_valid`` is low while the modem domain is in reset.
After ``mrst_n`` rises, ``fwd_*`` stay 0 until the third ``mclk`` edge, the edge after the modem reset
synchronizer releases. From that edge they repeat ``fe_*`` again, starting with the ``fe_*`` that it
samples. A rise within the synchronizer's recovery time before an edge moves this one edge later.

Symbols
~~~~~~~

``sym_valid`` is high for one cycle per symbol with ``sym_i``, ``sym_q``, ``sym_dec_i`` and
``sym_dec_q``. Symbols come out in slot order. A restore slot gives no symbol. The other outputs hold
their last value while ``sym_valid`` is low. The latency from a pair's second sample to its symbol is
not part of the interface.

AHB-Lite slave
--------------

- A transfer is accepted in a cycle with ``hsel``, ``hready`` and ``htrans[1]`` high.
- Only word transfers are legal. A transfer with ``hsize`` other than 2, ``haddr[1:0]`` other than 0,
  or an unmapped address gets the two-cycle ERROR response at once, even while a commit is pending, and
  changes nothing. Writes to read-only registers complete with OKAY and change nothing.
- A register read completes with zero wait states, unless it directly follows a write (see below).
- A register write takes effect at the end of its data phase.
- A legal transfer whose address phase overlaps the data phase of a write gets one wait state, so a
  read after a write returns the new value and every hold decision sees the written register. A write
  that ends with ERROR gives the next transfer this wait state too. An illegal transfer directly after
  a write gets its ERROR at once, with no wait state.
- Writes to the shadow registers and to ``CTRL`` are held with ``hreadyout`` low while a commit is
  pending (``CTRL.COMMIT`` reads 1), and complete once it ends.
- A window access (tap banks, pilot buffers) holds ``hreadyout`` low until the modem domain answers.
  A tap bank access waits at most one slot after its request reaches the modem domain, plus the
  synchronizers (under 40 ``hclk`` cycles while symbols flow). A pilot buffer access can also wait for
  the correlation, which holds both buffers for ``P + 8`` ``mclk`` cycles at most. An access ends with
  ERROR if the modem domain is in reset or enters reset before its answer has crossed. After an ERROR a
  window write may or may not have taken place.
- ``hreadyout`` is high while ``hresetn`` is low, as AHB-Lite requires of a slave in reset. A transfer
  whose address phase is accepted before the synchronized reset has released waits in its data phase
  until two ``hclk`` edges after the release, so no transfer completes while the logic behind the port
  is in reset.

Registers
---------

Offsets are from the slave's base. Unlisted addresses below 0x1000, tap bank windows of lanes that
are not built (0x1C00 at three lanes) and 0x2800 to 0x3FFF are unmapped. Shadow registers are
written by software and reach the modem domain only through a commit.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x45510100 + LANES
     - block identifier, version 1, lane count in bits 3:0
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``COMMIT``: write 1 to commit the shadow registers; reads 1 while the commit is pending
   * - 0x008
     - ``EQ_CFG``
     - shadow
     - 0x00000500
     - [0] ``ENABLE``, [1] ``ADAPT``, [2] ``CARRIER``, [3] ``FLL``, [4] ``REACQ``, [11:8] ``MU_SHIFT``
   * - 0x00C
     - ``LOOP_CFG``
     - shadow
     - 0x000C0C06
     - [3:0] ``KP_SHIFT``, [11:8] ``KI_SHIFT``, [19:16] ``FLL_SHIFT``
   * - 0x010
     - ``SF_CFG``
     - shadow
     - 0x00000040
     - [8:0] ``PILOT_LEN``, used clamped to 2 to 256
   * - 0x014
     - ``LOCK_CFG``
     - shadow
     - 0x00000640
     - [7:0] ``THRESHOLD``, [11:8] ``WINDOW``, used clamped to 4 to 10
   * - 0x018
     - ``LOCK_LEVEL``
     - shadow
     - 0x00200038
     - [10:0] ``LOCK``, [26:16] ``UNLOCK``; a window below ``UNLOCK`` outside ``LOCKED`` also counts
       towards the carrier search; with the FLL on, up to 15 while the FLL pulls in
   * - 0x020
     - ``STATUS``
     - W1C, RO
     - 0
     - sticky: [0] ``OVERFLOW``, [1] ``LOCK_LOST``, [2] ``SNAPSHOT``, [3] ``TWIN_MISSING``, [7]
       ``SLIP`` (A1; reads 0 in A0); live: [8] ``LOCKED``, [9] ``REACQUIRING``, [10]
       ``MODEM_RESET``
   * - 0x024
     - ``IRQ_EN``
     - RW
     - 0
     - [3:0] enable of sticky bits 3:0, [7] enable of bit 7
   * - 0x028
     - ``FREQ``
     - RO
     - 0
     - FLL frequency word ``F``, sign extended
   * - 0x02C
     - ``DROPS``
     - RO
     - 0
     - [15:0] ``DROP_COUNT``, [31:16] ``MISALIGN_COUNT``
   * - 0x030
     - ``TWIN``
     - RO
     - 0
     - [15:0] ``TWIN_MISS_COUNT``, [31:16] ``TWIN_DROP_COUNT``
   * - 0x034
     - ``LOCKS``
     - RO
     - 0
     - [15:0] ``LOCK_LOSS_COUNT``, [31:16] ``SNAPSHOT_COUNT``
   * - 0x038
     - ``SYMBOLS``
     - RO
     - 0
     - ``SYMBOL_COUNT``, valid symbols since modem reset, wrapping
   * - 0x1000 + 0x400 * L
     - tap bank L window
     - RW
     -
     - word ``haddr[9:2]`` of tap bank ``L`` (L below LANES)
   * - 0x2000, 0x2400
     - pilot buffer 0, 1 window
     - RW
     -
     - word ``haddr[9:2]`` of the pilot buffer

Unused bits read 0 and ignore writes. The counters are 16-bit and saturate, except ``SYMBOL_COUNT``.
They count in the modem domain, are cleared by the modem reset only, and reach the fabric domain by a
status handshake that repeats on its own about every ten ``hclk`` cycles. A count that just misses a
capture waits for the next one and its crossing, so a read shows a count at most 16 ``hclk`` cycles
after the modem domain records it (counted to the edge that ends the read's address phase).
Each status capture also carries one event bit per cause, set in the modem domain when a pair is
dropped, lock is lost, a snapshot is taken or a twin pair is missing, and cleared there when that capture
is acknowledged. ``STATUS.OVERFLOW``, ``LOCK_LOST``, ``SNAPSHOT`` and ``TWIN_MISSING`` are set from these
bits one ``hclk`` cycle after the counts of the same capture, at most 17 cycles after the event. They
are never set from comparing counts, so a saturated counter or a counter cleared by the modem reset
neither hides nor invents an event. An event that the modem domain records less than 13 ``hclk``
cycles before ``mrst_n`` falls can be lost, because the reset can clear the capture that carries it
before the fabric domain has taken it.
A write of 1 clears a sticky bit. Where a set and a clear meet in one cycle the set wins.
``LOCKED`` and ``REACQUIRING`` come from the lock monitor, and ``MODEM_RESET`` from the modem reset,
through two-flop synchronizers that ``hresetn`` clears. A transfer that waits through ``hresetn``
therefore reads every ``STATUS`` bit as 0. Bits 8 to 10 return two ``hclk`` cycles after the
synchronized fabric reset releases, in time for the transfer after the waiting one.
``irq`` is high while any sticky bit and its enable are both 1.

In A1, ``SLIP`` (bit 7) records that the lock monitor entered ``REACQUIRE``. It is set at every
``hclk`` edge at which ``REACQUIRING`` is 1, so it reads 1 one cycle after bit 9 and three to four
``hclk`` edges after the lock monitor enters ``REACQUIRE``. A write of 1 to bit 7 clears it at the
edge that ends the data phase, except when ``REACQUIRING`` is 1 in the last data-phase cycle: the set
wins and the flag stays 1. Software masks ``IRQ_EN`` bit 7 until ``REACQUIRING`` reads 0 and then
clears the flag. ``hresetn`` clears the flag with the rest of ``STATUS``. If the modem is still
reacquiring, bit 7 sets again one cycle after bit 9 returns. ``mrst_n`` does
not clear the flag, and a ``REACQUIRE`` that ``mrst_n`` cuts short within about two ``hclk`` cycles
may or may not set it. ``irq`` follows one ``hclk`` cycle after its inputs. In A0 the bit reads 0
and ignores writes, and ``IRQ_EN`` bit 7 can be written but raises nothing. Both revisions read the
same ``ID``.

Commit
~~~~~~

Software writes the shadow registers, then writes ``CTRL.COMMIT``. A four-phase request and
acknowledge cross between the domains. The modem domain captures every shadow value in the cycle after
it sees the request, then acknowledges. ``CTRL.COMMIT`` reads 1 from the write until the acknowledge
has returned and fallen again. At the rated clocks that is at most 11 ``hclk`` cycles, for the
automatic commit after a modem reset as well. Writes to a shadow register or to ``CTRL`` meanwhile
wait, so the values cannot change under the capture. A second ``COMMIT`` written while one is pending
waits and then starts a new commit.

While ``STATUS.MODEM_RESET`` is 1, ``COMMIT`` writes start nothing and read back 0, and shadow writes
are not held. A commit pending when ``MODEM_RESET`` rises is abandoned and ``COMMIT`` reads 0. When the modem domain leaves reset the fabric domain commits the shadow registers again
on its own (``CTRL.COMMIT`` reads 1 meanwhile), so the modem returns to the configuration last written.
The modem acts on a request only after it has seen the request low once since its reset, and only while
the fabric domain's synchronized reset has been clear for two further cycles. The modem reset returns
the modem's copy of the configuration to the reset values, so the automatic commit after it always
raises ``ENABLE`` afresh (when software had set it) and starts the datapath with a cold restore.

Window
~~~~~~

A window read or write crosses by the same kind of four-phase handshake. In the modem domain it takes
port A of the tap bank (or the pilot buffer's single port) in the first cycle that is not a snapshot or
restore write (tap bank) or a FLL access (pilot buffer). An access that the modem has not yet carried
out when it sees the request fall is dropped.

A read of an active tap word while adaptation runs returns the value of the last slot that wrote that
tap back through port A. It is as many updates old as there are slots since then that formed the tap
without writing it back, which are snapshot slots and slots in which a window access took that tap's
write-back cycle (the read itself included). Window accesses take port A at least 16 ``mclk`` cycles
apart. A read is therefore at most two updates old while consecutive slots start fewer than 8 cycles
apart (four lanes at the full rate), and at most three while they start fewer than 16 cycles apart
(three lanes at the full rate). With slots further apart, each window access of an unbroken run, one
per slot, can add one update.

A write to an active word reaches the filter in a slot that starts after
the write's ``hreadyout``, and adaptation then overwrites it; software loads taps with ``ENABLE`` or
``ADAPT`` at 0. A write to the cold-start or snapshot words changes the taps only at the next restore.

Speed grades
~~~~~~~~~~~~

The four-lane speed grade (``fyne_eq_l4``) is A0 built with four lanes. It has A0's ports and
registers, with ``STATUS`` bit 7 reading 0, and differs to software only in ``ID`` and the tap bank
windows. ``ID`` tells the grades apart:

.. list-table::
   :header-rows: 1

   * - level
     - LANES
     - ``ID``
   * - ``fyne_eq``, ``fyne_eq_a1``
     - 3
     - 0x45510103
   * - ``fyne_eq_l4``
     - 4
     - 0x45510104

At four lanes every tap bank window is mapped, including the one at 0x1C00 that answers ERROR at
three lanes. Tap ``k`` lies in the window of bank ``k mod LANES``, at word ``k div LANES``:

.. list-table::
   :header-rows: 1

   * - offset
     - window at four lanes
     - taps in active words 0 to 5
   * - 0x1000 to 0x13FC
     - tap bank 0
     - 0, 4, 8, 12, 16, 20
   * - 0x1400 to 0x17FC
     - tap bank 1
     - 1, 5, 9, 13, 17, 21
   * - 0x1800 to 0x1BFC
     - tap bank 2
     - 2, 6, 10, 14, 18, 22
   * - 0x1C00 to 0x1FFC
     - tap bank 3
     - 3, 7, 11, 15, 19, 23
   * - 0x2000 to 0x23FC
     - pilot buffer 0
     -
   * - 0x2400 to 0x27FC
     - pilot buffer 1
     -

A lane serves ``TAPS_PER_LANE`` taps, so the words that the block uses in each tap bank depend on the
lane count:

.. list-table::
   :header-rows: 1

   * - words
     - LANES = 4
     - LANES = 3
   * - active taps
     - 0 to 5
     - 0 to 7
   * - snapshot
     - 8 to 13
     - 8 to 15
   * - cold-start set
     - 16 to 21
     - 16 to 23
   * - free to software
     - 6, 7, 14, 15, 22 to 255
     - 24 to 255

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``mrst_n``
     - 16 ``mclk`` and 8 ``hclk`` cycles, both clocks running
     - Drops ``sym_valid`` and ``fwd_valid`` at once. The modem's internal reset asserts at the second
       ``mclk`` edge after ``mrst_n`` falls, or at the third if ``mrst_n`` falls within the setup window
       of the first, and every tap bank and pilot buffer port is disabled from that edge, so a memory
       access either completes at an edge or is not made. It stops the datapath and clears
       the staging, delay lines, tap files, loops, counters, lock monitor and the modem's copy of the
       configuration. After ``mrst_n`` rises, ``sym_valid`` and ``fwd_valid`` follow their inputs from
       the third ``mclk`` edge and the internal reset releases at the fourth, both one edge later if
       ``mrst_n`` rises within the setup window of the first edge. A window access pending or arriving
       ends with ERROR. The registers keep their values and are committed again after the reset. Tap
       bank and pilot buffer contents are kept.
   * - ``hresetn``
     - 8 ``hclk`` and 16 ``mclk`` cycles, both clocks running
     - Returns every register to its reset value and ends any transfer. The modem keeps running with its
       last committed configuration; a commit in flight either completes with the old shadow values or
       is not captured. The shadow registers clear four ``hclk`` cycles after ``hresetn`` falls, after
       the request has fallen, so no capture sees them change.

Both lengths cover the two-flop reset synchronizers, the two-flop synchronizers that carry each domain's
reset flag to the other, and the handshakes that they abort. After ``hresetn`` ends, the first AHB
transfer waits on ``hreadyout``. After ``mrst_n`` alone the fabric domain has not been in reset, and
the first transfer waits only as the AHB rules above say, so a register read right after
``mrst_n`` rises completes with zero wait states. The first samples are staged from the third
``mclk`` edge after ``mrst_n``'s synchronizer releases (the fifth after ``mrst_n`` rises). The block
then forms pairs from the first sample and realigns at the next ``fe_sof``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - window access against LMS write-through on port A
     - the window access wins; the write-through of that tap is skipped and the tap file keeps the value
   * - window access against snapshot or restore writes
     - the window access waits for the next free cycle
   * - window access to the word that port B reads in that cycle
     - port A waits one cycle
   * - window write to a pilot word that the FLL writes or reads for the estimate of the current
       superframe, which also reads the previous superframe's pilots
     - the order is free, so the estimate may use either value, and the word keeps the later write
   * - commit against a shadow write
     - the shadow write waits until the commit ends
   * - commit while the modem domain is in reset
     - no commit starts; the automatic commit after the reset carries the values
   * - window access against a modem reset
     - ERROR if the modem domain is in reset or enters reset before the answer has crossed. An access
       that ends with OKAY has taken place, and after ERROR a window write may or may not have.
   * - read directly after a write to the same register
     - one wait state, new value returned
   * - third pair while two are queued
     - the new pair is dropped, counted and flagged
   * - ``fe_sof`` with a half pair held
     - the half pair is discarded and counted in ``MISALIGN_COUNT``
   * - no twin pair at slot start
     - zeros enter the cross-polar line, counted in ``TWIN_MISS_COUNT``
   * - set and write-one-to-clear of a sticky bit in one cycle
     - the bit stays set
