Fyne-EQ integration notes
=========================

These notes are for the chip team that places the two copies of Fyne-EQ. The ports and registers are
described in the interface description, the function in the specification.

Placing the two copies
----------------------

The modem places one copy per polarization. Each copy's ``fwd_valid``, ``fwd_sof``, ``fwd_i`` and
``fwd_q`` drive the other copy's ``tw_*`` inputs. The own stream passes two more registers than the
twin stream before staging, so the twin's pair may arrive up to two ``mclk`` cycles after the own
pair; the forwarding register costs one, which leaves one cycle for a pipeline register in the
chip's wiring. Both copies take the same ``mclk`` and the same front-end timing. A copy whose twin
is held in reset keeps running and fills its cross-polar line with zeros (counted in
``TWIN_MISS_COUNT``).

Each copy needs its own AHB-Lite select. If a copy is the only slave on its bus, tie ``hready`` to
its ``hreadyout``.

Pins
----

The block is 2090.88 x 1050.84 um (core 2081.28 x 1043.28 um). Signal pins are on the south edge
(Metal4) and the west edge (Metal3), at these positions in um from the die's south-west corner:

.. list-table::
   :header-rows: 1

   * - edge
     - group, in order
     - position
   * - south
     - ``hsel``, ``haddr[0..13]``, ``htrans[0..1]``, ``hwrite``, ``hsize[0..2]``, ``hwdata[0..31]``,
       ``hready``, ``hreadyout``, ``hresp``, ``hrdata[0..31]``, ``irq``
     - x 40.32 to 735.36
   * - south
     - ``fe_valid``, ``fe_sof``, ``fe_i[0..11]``, ``fe_q[0..11]``
     - x 760.80 to 842.40
   * - south
     - ``fwd_valid``, ``fwd_sof``, ``fwd_i[0..11]``, ``fwd_q[0..11]``
     - x 865.92 to 947.52
   * - south
     - ``tw_valid``, ``tw_sof``, ``tw_i[0..11]``, ``tw_q[0..11]``
     - x 970.56 to 1052.16
   * - south
     - ``sym_valid``, ``sym_i[0..13]``, ``sym_q[0..13]``, ``sym_dec_i[0..4]``, ``sym_dec_q[0..4]``
     - x 1075.68 to 1199.52
   * - west, north to south
     - ``scan_out[5..0]``, ``mrst_n``, ``mclk``, ``scan_en``, ``scan_mode``, ``scan_in[5..0]``
     - y 796.53 to 552.93
   * - west, north to south
     - ``scan_out[7]``, ``scan_in[7]``, ``scan_out[6]``, ``scan_in[6]``, ``hresetn``, ``hclk``
     - y 236.25 to 81.27

Supplies
--------

The block's supply pins are its TopMetal1 straps, 2.2 um wide and running north to south over the
whole core: ``VDD`` at x = 39.88 + 50.16 k um (k = 0 to 40) and ``VSS`` at x = 14.80 + 50.16 k um
(k = 0 to 41). Signals stay on Metal1 to Metal5, so the chip may route TopMetal2 freely over the block.

The chip feeds the block from TopMetal2 straps running east to west, at these heights above the
die's south edge:

.. table:: Chip TopMetal2 straps

   ===== ==============================
   Net   y (um)
   ===== ==============================
   VDD   100 300 500 700 900
   VSS   200 400 600 800 1000
   ===== ==============================

The sign-off's static IR drop check feeds each rail only where these straps cross the block's
TopMetal1 straps of the same net. scripts/power_sources.py writes those points from the routed
DEF and this table into signoff/fyne_eq.power.toml, which the sign-off configuration includes.
The specification allows 3% per rail for the block; the chip's own grid drop comes on top, so the
chip budget must allow for both.

The block's GDS carries its own fill: Activ and GatPoly outside every cell and macro, Metal1 to
Metal5 shaped to the free area within the kit's fill rules, TopMetal1 by the kit's fill macro, and
nothing on TopMetal2. Since release 1.1 every layer that the block owns meets the kit's density
rules on its own, globally and in every 800 um window: the kit's density deck on both revisions'
filled GDS found no fault but TM2.c, the global TopMetal2 minimum, which is the chip's to meet with
its own TopMetal2 (release 1.1 run record, section Density run). Global densities of A0 in that run: Activ 35.3%, GatPoly
23.6%, Metal1 41.6%, Metal2 40.8%, Metal3 40.7%, Metal4 49.4%, Metal5 52.2%, TopMetal1 32.3%
(A1 within 0.01 points). The chip's density check can take the block as it is; it must not add
fill inside the block's outline on Metal1 to TopMetal1.

From release 1.0 to 1.1 only the metal fill of Metal1 to Metal5 changed, on both revisions (the
datatype-22 shapes of those five layers; a layer-by-layer comparison of the filled GDS of 1.0 and
1.1 finds no other difference). The masks that change are therefore Metal1, Metal2, Metal3, Metal4
and Metal5, for A0 and for A1; cells, wiring, vias, TopMetal1, the base layers and the views' pins,
outline and timing arcs are those of 1.0. The extracted parasitics in the views do not include the
fill, which exists in the GDS alone; the release 1.1 run record (section Timing with the new fill)
bounds its effect on timing and shows that the margins cover it.

Clocks and resets
-----------------

``mclk`` (137.5 MHz) and ``hclk`` (100 MHz) are asynchronous. Both enter on the west edge and feed
one tree each, with the SRAM clock pins balanced with the flops. The mean insertion delay at the
slow corner is 1.49 ns on ``mclk`` and 0.76 ns on ``hclk`` (the port-skew items of the last whole
sign-off run, runs/a0_closure.rst). Port budgets count from the mean clock arrival at the registers, so the timing views
include the insertion delay.

``mrst_n`` and ``hresetn`` are asynchronous, active low, and released through synchronizers inside
the block. The minimum lengths are in the interface description (16 ``mclk`` and 8 ``hclk`` cycles,
both clocks running). ``mrst_n`` drops ``sym_valid`` and ``fwd_valid`` at once, but the rest of the
modem domain resets at the second ``mclk`` edge after it falls, so ``mclk`` must run while
``mrst_n`` is low; a reset with the clock stopped leaves the modem's state and SRAM ports as they
were until the clock returns.

Test
----

``scan_mode`` high bypasses the reset synchronizers, and ``scan_en`` high shifts the eight chains
and opens every clock gate. Chains 0 to 5 are on ``mclk`` and 6 and 7 on ``hclk``; their lengths
are in the own checks' note. Both clocks run at 25 MHz in test modes.

Views
-----

``make views`` writes the hand-off views of both revisions, A0 under ``build/views/fyne_eq`` and A1
under ``build/views/fyne_eq_a1``: the GDS with fill, the LEF abstract, Liberty timing views at the
slow, typical and fast corners, the routed netlist, SPEF for each corner and the SDC of each mode.
Both revisions have the same cell name ``fyne_eq``, the same outline, pins and pin order.

Carrier loop
------------

The decision-directed detector has a range of about 2.5 degrees on A0 and 2.0 on A1 (specification,
section Revision A1). The carrier search (specification, section Carrier search) brings a phase from
anywhere into that range: after 16 lock windows in a row below ``LOCK_LEVEL.UNLOCK`` outside ``LOCKED``
it restores the taps and tries offsets of up to a quarter turn in steps of 1.406 degrees, returning to
the phase at which it started after each, with adaptation and the detector held. With the reset
``LOCK_CFG`` a static phase is acquired within 9,724 symbols plus the loop's pull-in, whatever
``EQ_CFG.REACQ`` and ``ADAPT`` (with the FLL on and superframes of 400 pairs, 9,904, since the search
then starts once the FLL has settled, and 10,992 where the loop runs at a false frequency over the
first pilots, since the FLL then settles only on pilots that follow the 16th miss), and after a burst or fade that leaves the carrier where it was the
receiver finds it again at the search's next return to its start, within three windows of the burst's
end. This bound is listed as a miss against the earlier bound of 5,508 symbols (release history,
section Open items).

With the FLL on, ``F`` holds the frequency, and the FLL takes any turn of the pilots from one
superframe to the next for one. The block therefore keeps two other turns out of the pilots: once the
FLL has settled each window below ``UNLOCK``, and while it pulls in the 16th such window in a row and
later ones, hold the LMS step up to the next window end and restart the loop, so that neither taps
adapting on wrong decisions nor an integrator running at a false lock turns the equalizer's output;
and pilots that fail the coherence test (specification, section Frequency-locked loop), such as
random samples of a burst over the pilot slots, give no estimate. An estimate in which the pilots' turn
takes back most of the loop's own correction is inconsistent, and moves ``F`` only by 64 or less, so a
loop at a false lock during the first 15 windows cannot move ``F`` far; this holds at every
``FLL_SHIFT`` of 10 or more at 64 pilots, the gains that the specification gives as stable. ``UNLOCK`` must stay below the count
that a right carrier gives at the link's signal-to-noise ratio, or the search turns a good carrier away.

The search judges a phase by the equalizer's output with the restored taps, so it acquires only where
those taps open the eye at the right phase, as a single cursor does on a clean channel. A round of the
search that finds no such phase ends, and the equalizer then adapts with the detector on for 16
windows before the next round. On the model of the workload channel
(echoes and cross-polarization leakage, a single-cursor cold start, the FLL on, 12,000 symbols, 16
seeds) 14 seeds acquire from 0.6 degrees and none from 17 or 40 degrees, since the cold-start taps do
not open that channel's eye at any phase. This is an open item of the block (release history, section
Open items).

With the FLL off, the integrator alone holds the frequency offset. Restores and search steps start
the loop from the integrator of the last window that ended ``LOCKED``, so a loss of lock with
``REACQ`` on does not lose the offset. With the FLL on they start from 0, since ``F`` holds it. The FLL
settles ``F`` on the offset with the loop on when the pilots are at the outer corners, ``31 + 31j``
times ``c_i``, for which its correction weight is derived.

Revision A1
-----------

A1 is A0 with two changes made in metal on A0's spare cells (specification, section on revision
A1): the phase detector counts only symbols decided on the outer ring, and ``STATUS`` bit 7
(``SLIP``) records that the lock monitor entered ``REACQUIRE``. Software that uses the carrier loop
on A1 lowers ``KP_SHIFT`` and ``KI_SHIFT`` by 2 to keep A0's loop bandwidth, masks ``IRQ_EN`` bit 7
from the ``SLIP`` interrupt until ``REACQUIRING`` reads 0, and then clears ``SLIP``. Both revisions read
the same ``ID``, and a metal respin keeps the chip's part number, so software tells A0 from A1 by the
chip's revision code. It needs that code to choose ``KP_SHIFT`` and ``KI_SHIFT`` for A1's lower
detector gain.

The ECO rewires 19 spare gates (7 NOR2, 6 NAND2, 2 inverters, 4 muxes) and no spare flop, and adds,
removes, moves or resizes no cell. Only Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5
differ from A0, metal fill included; every layer below Metal1, Metal1 itself, TopVia1 and TopMetal1
are the same, so A1 needs new masks for those eight layers only. The chip swaps A0 for A1 by taking
A1's GDS, LEF, netlist, timing views and parasitics in place of A0's. The outline, the pins, their
order and the supply straps do not change. A1's LEF differs from A0's only in its obstructions,
which cover 270 um2 more of Metal2 and 251 um2 more of Metal4 where the ECO's wires run, and
nothing less. A chip that routes only TopMetal2 over the block, as these notes assume, needs no new
routing.

Both revisions are signed off at release 1.1 (commit 93028c3), in one run from a clean checkout, as
they were at release 1.0 (commit fabc853). A0's final netlist is proved equivalent to its RTL and
A1's to the patched RTL in two steps: the RTL against the synthesized netlist by the equivalence
tool (every compare point decided), then the synthesized netlist against the final one by the
sign-off's ``equiv``, both with ``scan_en`` and ``scan_mode`` at 0. The sign-off's ``rtl`` check
(final netlist against the RTL) passes too, but leaves the lane multipliers' high bits to random
simulation. Timing, drop and the
physical checks give the same figures for both: setup +0.642 ns on ``mclk`` and +1.467 ns on
``hclk`` at the slow corner, hold +0.122 ns at the fast corner, 0.072% of static drop, no DRC
marker, LVS clean. In the Liberty views only one arc moves by more than 2 ps: the hold arc of
``hwdata[7]`` against ``hclk``, whose shortest path is 16 ps longer at the slow corner because that
input now reaches ``status_slip`` through the spare mux. The chip times A1 with A1's views.

Four-lane speed grade
---------------------

The four-lane grade ``fyne_eq_l4`` has its own outline, pins and supply straps. It carries A0's
function at one symbol per six cycles (22.9 Mbaud), with four tap banks: its phase detector counts
every decided symbol, and ``STATUS`` bit 7 reads 0, since A1's outer-ring gate and slip flag are not
in it. Software tells it from the three-lane build by ``ID``, which reads 0x45510104 against
0x45510103 (interface description, section Speed grades). Software written for A1 that clears or
masks ``SLIP`` runs unchanged on it, and the carrier loop uses A0's ``KP_SHIFT`` and ``KI_SHIFT``.

Both grades keep the cell name ``fyne_eq``. The grade is A0's RTL with the lane count set by a
define, and renaming its top would change the RTL that A0 and A1 were released from. A chip netlist
can therefore hold only one of the grades, and the chip places one or the other, with the
floorplan, TopMetal2 straps and views of the grade that it takes.

Outline and pins
~~~~~~~~~~~~~~~~

The block is 2253.60 x 1130.22 um (core 2244.00 x 1122.66 um), against 2090.88 x 1050.84 um for the
three-lane build. Signal pins are on the same edges and layers and in the same order as in section
Pins, at these positions in um from the die's south-west corner:

.. list-table::
   :header-rows: 1

   * - edge
     - group, in order
     - position
   * - south
     - ``hsel``, ``haddr[0..13]``, ``htrans[0..1]``, ``hwrite``, ``hsize[0..2]``, ``hwdata[0..31]``,
       ``hready``, ``hreadyout``, ``hresp``, ``hrdata[0..31]``, ``irq``
     - x 40.32 to 735.36
   * - south
     - ``fe_valid``, ``fe_sof``, ``fe_i[0..11]``, ``fe_q[0..11]``
     - x 761.76 to 877.92
   * - south
     - ``fwd_valid``, ``fwd_sof``, ``fwd_i[0..11]``, ``fwd_q[0..11]``
     - x 902.88 to 1019.04
   * - south
     - ``tw_valid``, ``tw_sof``, ``tw_i[0..11]``, ``tw_q[0..11]``
     - x 1043.52 to 1160.16
   * - south
     - ``sym_valid``, ``sym_i[0..13]``, ``sym_q[0..13]``, ``sym_dec_i[0..4]``, ``sym_dec_q[0..4]``
     - x 1184.64 to 1361.28
   * - west, north to south
     - ``scan_out[5..0]``, ``mrst_n``, ``mclk``, ``scan_en``, ``scan_mode``, ``scan_in[5..0]``
     - y 863.31 to 588.21
   * - west, north to south
     - ``scan_out[7]``, ``scan_in[7]``, ``scan_out[6]``, ``scan_in[6]``, ``hresetn``, ``hclk``
     - y 253.47 to 87.15

No signal pin lies under a macro, since the pilot buffers start at x 1383.84.

Supplies
~~~~~~~~

The supply pins are the TopMetal1 straps, 2.2 um wide and running north to south over the whole
core: ``VDD`` at x = 39.88 + 50.16 k um (k = 0 to 44) and ``VSS`` at x = 14.80 + 50.16 k um
(k = 0 to 44). The chip feeds the block from TopMetal2 straps at these heights above the die's south
edge, which continue the pitch of the three-lane build's straps over the taller die:

.. table:: Chip TopMetal2 straps of the four-lane grade

   ===== ==============================
   Net   y (um)
   ===== ==============================
   VDD   100 300 500 700 900 1100
   VSS   200 400 600 800 1000
   ===== ==============================

``make l4-power-sources`` writes the crossings of these straps with the block's TopMetal1 straps of
the same net from the routed DEF into ``signoff/fyne_eq_l4.power.toml``, which the grade's sign-off
configuration includes, and the static drop check feeds each rail there alone. As for the
three-lane build, the specification's 3% per rail covers the block, and the chip's own grid drop
comes on top.

At the testbench's workload run the grade draws 79.7 mW at the typical corner, against 66.1 mW for
A0 at its own symbol rate (release 1.2 sign-off run):

.. list-table::
   :header-rows: 1

   * - part
     - ``fyne_eq_l4`` (mW)
     - A0 (mW)
   * - SRAMs
     - 25.9
     - 20.7
   * - registers
     - 27.7
     - 23.9
   * - clock network
     - 12.2
     - 9.9
   * - logic
     - 13.9
     - 11.5
   * - leakage
     - 0.013
     - 0.011
   * - total
     - 79.7
     - 66.1

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

Clocks, resets, their minimum lengths and the test modes are those of the three-lane build. Each
clock has one tree from its west pin, and the ``mclk`` tree includes the ten SRAM clock pins
balanced with the flops. Port budgets count from the mean clock arrival at the registers, so the
timing views include the insertion delay. The mean insertion delay at the registers, from the
sign-off run of release 1.2:

.. list-table::
   :header-rows: 1

   * - clock
     - slow corner (ns)
     - typical corner (ns)
     - fast corner (ns)
   * - ``mclk``
     - 1.76
     - 1.11
     - 0.74
   * - ``hclk``
     - 0.64
     - 0.42
     - 0.29

The three-lane build's figures are 1.49, 0.95 and 0.64 ns on ``mclk`` and 0.77, 0.50 and 0.35 ns
on ``hclk``, so a chip that was balanced for it moves ``mclk`` by up to 0.27 ns when it takes the grade.

Chains 0 to 5 are on ``mclk`` and 6 and 7 on ``hclk``, as before. In the first four-lane layout each
``mclk`` chain holds 1,029 flops and each ``hclk`` chain 191.

Views
~~~~~

``make views-l4`` writes the grade's hand-off views under ``build/views/fyne_eq_l4``, the same set as
for the three-lane build: the GDS with fill, the LEF abstract, Liberty timing views at the slow,
typical and fast corners, the routed netlist, SPEF for each corner and the SDC of each mode. Each
corner's timing view is written in a session of its own, so that the fast view keeps the fast
corner's delays. The views keep the cell name and ports of the three-lane build, and the outline,
pins, straps and timing are the grade's own. ``make views-l4`` then checks the LEF's outline and
every signal pin against section Outline and pins above, the spacing and layers in the
specification (section Pins at four lanes) and the final DEF (``make l4-check-lef-pins``, with a bad
case that moves one pin by a site).

Four-lane A1 stepping
---------------------

The level ``fyne_eq_l4_a1`` is the grade's A1 stepping: A1's function at the grade's rate, made in
metal on the grade's routed and filled layout (specification, section Four-lane A1 stepping). For
the chip it differs from the grade as A1 differs from A0.

- Masks. Only Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 differ from the grade,
  metal fill included, so the stepping needs new masks for these eight layers. Every layer below
  Metal1, Metal1 itself, TopVia1 and TopMetal1 are the grade's. No cell is added, removed, moved or
  resized, and the outline, pins, pin order, supply straps and clock tree are the grade's.
- Function. The phase detector counts only symbols decided on the outer ring, ``STATUS`` bit 7
  (``SLIP``) records that the lock monitor entered ``REACQUIRE``, and ``irq`` follows ``SLIP`` and
  ``IRQ_EN`` bit 7, as on A1. The interrupt is handled as on A1: mask ``IRQ_EN`` bit 7 until
  ``REACQUIRING`` reads 0, then clear ``SLIP`` and unmask it.
- Loop gain. The detector's mean gain falls to about 23% of the grade's for uniform data, so
  software that wants the grade's loop bandwidth lowers ``KP_SHIFT`` and ``KI_SHIFT`` by 2 each.
- ``ID`` and cell name. The stepping reads the grade's ``ID`` (0x45510104) and keeps the cell name
  ``fyne_eq``. Software tells the stepping from the grade by the chip's revision code, as for A0
  and A1, and needs it to choose the loop gains. A chip netlist still holds only one grade, and
  either stepping of it.
- Views. ``make views-l4-a1`` writes the stepping's views under ``build/views/fyne_eq_l4_a1``, the
  same set as for the grade, each corner's timing view in a session of its own. The LEF's outline
  and pins equal the grade's and pass the same check against the frozen table
  (``make l4-a1-check-lef-pins``). Its obstructions cover 676 um2 more of Metal4 and 1,563 um2 more
  of Metal5 where the ECO's wires run, and 37 um2 less of Metal5 where the touched nets' old wires
  were. In the Liberty views only the arcs of ``hwdata[7]`` against ``hclk`` move by more than 15 ps
  (setup by 85 ps and hold by 39 ps at the slow corner), since that input now reaches
  ``status_slip`` through the spare mux. The chip times the stepping with its own views.

These view figures come from a development build of the stepping on release 1.2's grade. The
release 1.3 build's views of the stepping are byte-equal to that build's (release 1.3 run record,
section Views).
