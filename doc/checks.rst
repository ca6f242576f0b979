Own checks
==========

Sign-off does not trace the scan chains, does not look for unknown outputs after reset and does not
measure the spare groups. Three short checks of our own cover these targets, and a fourth script
writes and checks the feed points of the drop check. Two more hold the modem reset away from the
SRAM inputs: a check of the RTL's structure, and a timing check of the reset's assertion through
the flops' clear arcs, which sign-off's timing leaves out. Each has a bad case that must fail, so that a
check which cannot fail is seen at once. All of them run from the top of the repository and write
under ``build/checks/``.

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - bad case
   * - ``make scan-flush``
     - every chain shifts data through in exactly as many cycles as it has flops
     - ``make scan-flush-broken``
   * - ``make reset-x``
     - no control output and no SRAM enable, strobe or address is unknown after both resets, in a
       four-state simulation of the RTL
     - ``make reset-x-bad``
   * - ``make check-spares``
     - spare area, reach, chains, clocks and clock leaves of the spare flops
     - ``make check-spares-bad``
   * - ``make power-sources``
     - every feed point of the drop check lies on a TopMetal1 strap of its net
     - ``make power-sources-bad``
   * - ``make fill`` (the merge step)
     - the rules of the metal fill on Metal1 to Metal5 (width, largest width, space, space to drawn
       metal and to TRANS, die margin, SRAMs, drawing grid)
     - ``make fill-check-bad``
   * - ``make sram-reset-paths``
     - every flop behind an SRAM input takes a reset that changes only at ``mclk`` edges, in the RTL
       at three and four lanes
     - ``make sram-reset-paths-bad``
   * - ``make reset-assertion-timing``
     - setup and hold from the modem reset's last stage through the clear arcs to the SRAM inputs
     - ``make reset-assertion-timing-bad``

``make own-checks`` runs the first three, the SRAM reset check and every bad case but that of the
reset timing, which runs by hand while the layout misses it (below). ``make signoff`` runs ``make
own-checks`` for each layout and fails when a check that it names is missing from the checkout or
fails; a check that cannot run is never skipped. The layout checks read the latest stage in ``build/flow/`` and do not
start the flow, so we run them after it. A stage DEF older than the stage before it is left over from
an earlier run and is not used.

Scan flush
----------

``scripts/scan_flush.py`` writes the netlist of the latest stage DEF with OpenROAD
(``scripts/scan_netlist.tcl``), models the cells from the kit's Liberty with Yosys, uses
``tests/models/sg13g2_slgcp_1.sv`` for the clock gate and black boxes for the SRAMs, and builds
``tests/scan_flush/scan_flush_tb.sv`` with Verilator (4 build jobs).

The expected chains come from the netlist itself. From each ``scan_in`` the script follows buffers and
inverters to exactly one scan data pin, then on from that flop's ``Q``, until it reaches the matching
``scan_out``. It records the flop count, the clock port behind every flop and the polarity, and it
fails on a branch, a loop, a mixed clock or a count that differs from the layout's own chain report.

The testbench holds ``scan_mode`` and ``scan_en`` at 1 and both resets released, and runs both clocks
at the shift period of 40 ns with ``hclk`` a quarter period behind ``mclk``. Before every rising edge it
samples all eight outputs and applies a new random bit to every input. Flops start from random values.
After the run it finds, for each chain, the smallest lag at which every later output bit equals the
input bit that many cycles before (in either polarity). A chain passes when the lag equals its flop
count and the polarity is the one traced. The run is 256 cycles longer than the longest chain.

The bad case (``--broken``) edits a copy of the netlist. Chain 2 is cut in its middle, with one scan
data pin tied low, and chain 5 skips one flop, whose successor takes the scan data of the flop before
it. It passes only when chain 2 shows no lag, chain 5 shows one cycle less than its length, and the
other six chains pass.

On the routed layout of the last whole sign-off (``12_eco`` of commit c45d380) every chain returned
its data after exactly its flop count, and the bad case was run on the same netlist:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - measured lag
     - bad case
   * - 0
     - ``mclk``
     - 929
     - 929
     - pass
   * - 1
     - ``mclk``
     - 929
     - 929
     - pass
   * - 2
     - ``mclk``
     - 930
     - 930
     - no lag (cut), fails
   * - 3
     - ``mclk``
     - 929
     - 929
     - pass
   * - 4
     - ``mclk``
     - 929
     - 929
     - pass
   * - 5
     - ``mclk``
     - 929
     - 929
     - one flop less (skipped), fails
   * - 6
     - ``hclk``
     - 186
     - 186
     - pass
   * - 7
     - ``hclk``
     - 186
     - 186
     - pass

All 5,947 scan flops shift in true polarity. The Verilator build takes about 40 s and the run under a
second. The simulation has no delays, so it proves the connections, the clock gates' test enable and
the reset bypass in shift mode, but not shift timing, which the timing sign-off covers in the shift
mode.

Four-state reset check
----------------------

``tests/reset_x/reset_x_tb.sv`` simulates the RTL (``rtl/files.f``, top ``fyne_eq``) with the clock gate
model and the kit's functional SRAM models in the four-state simulator. ``scripts/reset_x_check.py``
writes the file list and reads the verdict, and the simulator's command line stands in
``tools/checks.mk``. The testbench itself uses no simulator-specific construct and also builds in
Verilator.

Both clocks run at their functional periods from time 0. The resets start unknown for four ``mclk``
cycles, fall together off the clock edges and are held for the specification's minimum (16 ``mclk``
and 8 ``hclk`` cycles), then rise together. Control inputs are idle and data inputs (``fe_i``,
``haddr``, ``hwdata`` and the like) stay unknown throughout. The design's assertions are switched off
until two cycles of each clock into the reset, because their ``disable iff`` does not act on an
unknown reset, and the modem's internal reset asserts only at the second ``mclk`` edge.

The testbench samples ``fwd_valid``, ``sym_valid``, ``hreadyout``, ``hresp``, ``irq`` and ``scan_out``,
and the enables, write and read strobes and addresses of every SRAM port (both ports of each tap bank,
the port of each pilot buffer), at every falling edge of either clock, from two cycles of each clock
after assertion until 200 ``mclk`` cycles after release, and prints one verdict line::

    RESET X CHECK PASS: fwd_valid sym_valid hreadyout hresp irq scan_out and the SRAM enables, strobes and addresses known from two cycles after assertion to 200 mclk cycles after release

An unknown SRAM address is harmless while its port is disabled, but a flop behind one that becomes
known only at the first slot lacks a reset: the sign-off bench let the mutant that removes the reset
of a lane's held restore flag (``held_restore`` in ``eq_mac_lane``, which drives port B's address
between slots) survive, since no symbol shows it. The SRAM inputs were added to the check for it.

The bad case (``--bad``, plusarg ``+no_reset``) takes both resets from unknown straight to released.
It must end with the FAIL verdict, and did. The script labels the simulation's lines in the bad case,
so that the log cannot be read as a failing check, and only its last line gives the case's verdict::

    bad case without reset, failure expected: unknown sym_valid at 29.088 ns (after release)
    bad case without reset, failure expected: unknown irq at 29.088 ns (after release)
    bad case without reset, failure expected: unknown SRAM inputs at 29.088 ns (after release)
    bad case without reset, failure expected: RESET X CHECK FAIL: unknown sym_valid irq SRAM inputs
    RESET X BAD CASE PASS: without a reset the check fails

A second bad case (``--bad-sram``) runs a copy of the RTL in which ``held_restore`` has no reset, and
must fail on the SRAM inputs alone; it did, at three and four lanes::

    bad case with an unreset flop behind an SRAM address, failure expected: unknown SRAM inputs at 50.000 ns (in reset)
    bad case with an unreset flop behind an SRAM address, failure expected: RESET X CHECK FAIL: unknown SRAM inputs
    RESET X BAD CASE PASS: with the unreset flop the check fails on the SRAM inputs

We also released the resets 1 ns after assertion, before either synchronizer had seen a clock edge
(``+reset_cycles=0``). That run passes, because every register behind a control output is cleared
asynchronously, so an early release cannot serve as the bad case. ``fwd_valid``, ``hreadyout`` and
``hresp`` stay known even without a reset, because their registers load the idle inputs at the clock
edges before the release. ``scan_out``
is tied low in the RTL until the chains are stitched, so this check cannot see it fail.

SRAM inputs and the modem reset
-------------------------------

``scripts/sram_reset_paths.py`` reads the RTL that ``design.json`` and ``design_l4.json`` name into
Yosys: ``read_slang`` with the kit's Liberty as black boxes for the SRAMs and the clock gate cell,
then ``hierarchy``, ``proc``, ``flatten``, ``scan_mode`` tied to 0, ``opt``, ``memory_map`` and
``techmap``, so that every path is a chain of single-bit gates. Flops are kept from merging, so each
keeps the name of its own lane. From every input pin of every SRAM instance the script follows the
gates back to flops and inputs. For each flop reached that has an asynchronous reset, set or load,
it follows those pins back in the same way and accepts only constants and plain flops clocked by
``mclk`` (directly or through a clock gate). It lists every other flop with the SRAM pins that it
reaches and what asserts it, and passes only when nothing is listed. It fails when Yosys cannot
build the netlist, when an SRAM type of the description has no instance, and on a cell of a kind
that it does not know. Both lane counts take about 22 s together, in ``make ci`` too.

.. list-table::
   :header-rows: 1

   * - description
     - SRAM instances
     - input pins traced
     - tied to constants
     - flops reached
     - flops listed
   * - ``design.json`` (three lanes)
     - 5
     - 1,232
     - 991
     - 355
     - 0
   * - ``design_l4.json`` (four lanes)
     - 6
     - 1,540
     - 1,248
     - 442
     - 0

Every flop reached takes its reset from ``u_modem_reset.clocked.stage4``. The bad case
(``make sram-reset-paths-bad``) takes the RTL of release 1.3 (commit d07b927), in which every modem
flop took the asynchronously asserted reset, into the build folder with ``git archive``. It passes
only when the check fails and lists five expected paths, among them the window address into lane
0's tap bank and the window's buffer select into pilot buffer 0. It lists all 355 and 442 flops,
each asserted by ``u_modem_reset.stage2``::

    design: g_lane[0].u_lane.window_addr_held[7:0] -> g_lane[0].u_lane.bank.memory A_ADDR[7:0] A_DIN[31:0] A_MEN A_REN A_WEN (asserted by u_modem_reset.stage2)
    design: u_fll.window_buffer -> u_fll.buffers[0].pilot_buffer.memory A_MEN A_REN A_WEN (asserted by u_modem_reset.stage2)
    SRAM RESET PATHS BAD CASE PASS: the check fails, and the 5 expected paths are among the 674 listed

Reset assertion timing
----------------------

Every modem flop but the output-valid registers is cleared after the ``mclk`` edge at which
``u_modem_reset.clocked.stage4`` falls, and its output then changes through its clear arc, a few
nanoseconds into the cycle. stage4 also gates every SRAM memory enable as data, so each port is off
at the next edge and those changes meet no enabled edge. What must hold is that they arrive after
the hold time of the edge itself, and that every memory enable is gated in time.
``flow/reset_timing.tcl`` runs in OpenSTA on a netlist and its SDC, with the libraries of both
corners and, for a routed layout, the parasitics of both corners and propagated clocks, in two
parts. With the clear arcs off (part ``gating``) stage4 must reach every memory enable (``A_MEN``
and ``B_MEN``, BIST pins aside) and no other SRAM pin, and those paths must meet setup at both
corners. With the arcs on (OpenSTA's ``sta_preset_clear_arcs_enabled``, checked after it is set,
part ``hold``) the paths from stage4 into the address, data and enable pins must meet hold at both
corners. Either part fails on a negative slack, a corner without a path or a pin out of place.
``make reset-assertion-timing`` runs both and takes ``RESET_TIMING_NETLIST``, ``RESET_TIMING_SDC``
and ``RESET_TIMING_SPEF`` (a stem, read as ``STEM_slow.spef`` and ``STEM_fast.spef``), by default
the final layout and its latest routed parasitics. The bad case (``make reset-assertion-timing-bad``)
runs the hold part with the arcs off and passes only when it then finds no path into an address or
data pin at either corner. Both are in ``make own-checks``.

On the synthesized netlist of three lanes, with ideal clocks and no wires, both parts passed: the
eight memory enables gated with setup slack +5.889 ns (slow) and +6.543 ns (fast), hold into the
address and data pins +109.539 ns and +43.985 ns, and into the memory enables +0.139 ns and +0.014
ns. The reset net is not buffered there (one gate drives 5,146 pins), so these figures show only
that the paths are found.

Spare groups
------------

``scripts/check_spares.py`` reads a placed DEF (the latest stage by default, or a path), the kit's
LEFs and Liberty. Spare groups are the instances named ``spare_GROUP_PART``, as the layout flow names
them. It checks the specification's spare targets (plan, Floorplan):

- Area. The gates and the scan flop of all groups, tie cells left out, against the area of every
  standard cell (spares included, fill and other physical cells left out) must be at least 2%.
- Reach. Points every 2 um over the core, edges and macro footprints included, each take their
  distance to the nearest spare gate or flop of any group (tie cells left out). The worst point must
  lie within 80 um.
- Chains. Every spare flop must be on one of the eight chains, each traced complete from
  ``scan_in`` to ``scan_out``.
- Clocks. The clock port behind each spare flop must be the clock of at least one of the eight
  nearest functional flops, and at least four spare flops must be on ``hclk`` (for revision A1).
- Leaves. Every spare flop must share its clock leaf net with at least one functional flop or SRAM
  clock pin. A leaf that clocks spares alone switches for nothing in A0, and no functional path
  proves its timing.

``make check-spares-bad`` runs two bad cases. The first (``--remove-group``) finds the group whose
loss leaves the farthest point, writes a copy of the DEF without that group's cells, pins and tie
nets, and checks the copy. It passes only when reach and chains both fail. The second
(``--own-leaf``) writes a copy in which the first spare flop is clocked by a copy of its leaf buffer,
placed beside the original and fed from the same net, and passes only when the leaf item alone fails.

The floorplan check (``make check-floorplan``) takes its spare item from the same function
(``area_and_reach``), so both scripts give one figure for one DEF. They read different stages: the
floorplan check reads the stitched placement, where the cell area is still smaller (3.66% and
78.4 um at release 1.1), and the spare check reads the final layout, whose figures the README
quotes. Before release 1.1 the floorplan check had its own counting (tie cells in reach, spares
outside the cell area, points every 10 um) and gave 3.81% and 75.0 um for the same layout.

On the routed layout of the last whole sign-off (``12_eco`` of commit c45d380, unchanged since):

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - target
   * - groups
     - 243
     -
   * - spare area
     - 29,540 um2 of 840,572 um2, 3.51%
     - at least 2%
   * - worst core point
     - 78.4 um, at (108.8, 389.8)
     - at most 80 um
   * - spare flops on complete chains
     - 243 of 243
     - all
   * - spare flops by clock
     - ``mclk`` 238, ``hclk`` 5
     - ``hclk`` at least 4
   * - spare flops on spare-only leaves
     - 0
     - none

The core has 544,966 grid points. The first bad case fails reach (140.9 um) and chains, and the
second fails the leaf item alone, as they must.

On the layout of the run before (commit 0d9dc41), 33 spare flops hung on 19 leaves that clock
spare flops only. The leaf item was added afterwards and fails there (``clknet_leaf_147_mclk`` with ``spare_62_7`` and 18 more leaves).
The clock tree stage now moves each such flop onto the nearest functional leaf of its clock
(runs/a0_closure.rst).

Feed points of the drop check
-----------------------------

The static IR drop check of the sign-off is fed only where the chip's TopMetal2 straps cross the
block's TopMetal1 straps of the same net. ``scripts/power_sources.py`` reads the chip's straps from
the table in the integration notes (Supplies) and the block's straps from the routed DEF, and writes
one point per crossing into ``signoff/fyne_eq.power.toml`` (``make power-sources``, which
``make signoff`` runs after the GDS). Each point stands on the centre line of a core-grid strap at a
chip strap's height, and the script fails when a point lies on no strap of its net. The SRAM grids'
short TopMetal1 pieces at the core edges are not fed.

The bad case (``make power-sources-bad``) reads ``tests/cases/power_sources_off_strap.rst``, whose top
``VSS`` strap lies at y = 1049.5 um, above the straps' ends, and passes only when points on no strap are
found (42 on the present layout).

Metal fill rules
----------------

``flow/fill.py merge`` checks the own metal fill of Metal1 to Metal5 (``flow/metal_fill.py``) before
it writes the filled GDS, and fails on any fault: a shape narrower than 1.0 um in the deck's
Euclidean width check (MFil.a1), a shape whose bounding box is wider than 5.0 um (MFil.a2), fill
shapes closer than 0.42 um (MFil.b), fill closer than 0.42 um to drawn metal of its layer or
touching it (MFil.c), fill within 1.0 um of TRANS (MFil.d), fill outside the die less its 1 um
margin, fill over an SRAM on Metal1 to Metal4, and a vertex off the 5 nm drawing grid. The rule
values are typed with their rule names and compared at run time with the kit's rule table and its
extra-rule deck; the fill step stops if they differ. The kit's DRC deck in the sign-off judges the
same shapes again.

The bad case (``make fill-check-bad``) takes A0's Metal2 fill, replaces four full squares with a
0.6 um strip, a 5.5 um wide shape, a shape 0.2 um beside a square and a square moved by 1 nm, adds
a square on a drawn wire and one on an SRAM, and passes only when the check names all six kinds of
fault. It did on A0's layout at release 1.1 (``FILL CHECK BAD CASE PASS: the check named all 6
faults``).

Revision A1
-----------

A1 runs the scan flush, the four-state reset check (on the patched RTL) and the spare check on its
own layout, as A0 does, and three checks of its own (``make a1-checks``, which ``make signoff`` runs
after A1's sign-off):

- The model's self-checks with the A1 switch (``make a1-check-model``), among them the ring gate on
  inner points and at low equalizer gain, and ``SLIP`` with ``REACQ`` at 0. Each was seen to fail on
  a model copy with a wider ring or a flag gated by ``REACQ``.
- The spare budget (``make check-eco-spares``, ``scripts/check_eco_spares.py``). It compares A0's and
  A1's routed DEFs cell by cell, counts the spare gates and flops whose connections differ, and fails
  above 30 gates or three flops, or on any cell that is added, removed, moved or resized. It lists
  every rewired spare pin and every other pin that moved to a new net. Its bad case
  (``make check-eco-spares-bad``) moves one register by a site in a copy of A1's DEF and passes only
  when the check fails.
- The layer comparison (``make a1-xor``, ``flow/a1_xor.py``). It compares every layer of A0's and A1's
  filled GDS and fails if any layer below Metal1 differs, and lists the layers that do differ. Its
  bad case (``make a1-xor-bad``) compares A0's filled GDS with A0's unfilled one and passes only when
  the missing base fill (Activ and GatPoly fill) fails the comparison.

At release 1.0 they gave 19 of 30 gates and 0 of 3 flops, no cell changed, and every layer below
Metal1 equal, with Via1 to Metal5 differing.

The grade's A1 stepping runs the same checks on its own layout (``make l4-a1-checks``). Both
steppings also run:

- The bad cases of the scan flush, the reset check and the spare check on their own layout and
  patched RTL (``a1-scan-flush-broken``, ``a1-reset-x-bad``, ``a1-check-spares-bad``).
- The base check (``make released-base``, ``scripts/check_released.py``) compares the base level's
  synthesized netlist, final DEF and filled GDS with the SHA-256 lines of the release 1.2 record,
  and fails on a missing line, a missing file or any difference. Its bad case
  (``make released-base-bad``) adds one byte to a copy of the final DEF and passes only when that
  file alone fails. ``make released-levels`` compares all nine files of A0, A1 and the grade. The
  record holds the layouts of the RTL before the carrier and reset mends, so these targets pass only
  on a checkout of commit 9737a84, and neither the ECO nor ``make signoff`` runs them.
- The equivalence of the ECO'd netlist with the synthesized netlist of the patched RTL, register by
  register (``make a1-equivalence-final``), after the proof of the patched RTL against that netlist
  (``make a1-equivalence``). The bad case turns the ECO's ring NOR2 into a NAND2 and must end not
  equivalent.

The spare check also reports what is left for a later change: the spare gates whose inputs sit on
their group's tie nets and whose output is open, the spare flops whose D input does, and the
farthest core point from a group that keeps a free gate. On the grade's stepping, 2,025 of 2,044
gates and all 292 flops are free, and that point lies 77.1 um away, as on the grade itself.

Stricter antenna deck
---------------------

The sign-off's antenna check runs the kit's deck, which credits a net with any diode on it, even
one that only a higher metal joins. ``scripts/strict_antenna.py`` runs a copy of that deck, made at
run time in the build folder, that gives no diode credit at all, on the filled GDS of both
revisions (``make strict-antenna``), of the grade (``make strict-antenna-l4``) and of its A1
stepping (``make strict-antenna-l4-a1``). The copy is made by three edits of the kit's deck, and the
script stops if the deck no longer holds exactly the text that they change. A marker of any rule
fails the check, and a deck that stops or writes no report is an error. The bad case
(``make strict-antenna-bad``) checks an inverter whose input carries 300 um2 of Metal1 and passes
only when the deck fails it, which it does on the metal ratio rules (Ant.b on every metal, since
the ratios accumulate).

On the release's filled layouts both revisions gave no marker on any of the 31 rules (about nine
minutes each on 4 threads).
