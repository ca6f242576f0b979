Runs
====

Layout runs of ``fyne_eq`` at three lanes, and of the four-lane grade ``fyne_eq_l4`` (rows starting
with l4, made with ``make l4-...`` into ``build/l4``), from the stitched placement (``make stitch``) to
the routed database and GDS. Every run starts from a clean floorplan, since a change of the netlist or of
``flow/settings.tcl`` rebuilds all stages (about two minutes to GDS on 8 threads).

Figures are the flow's own, on the stage reached: setup WNS and TNS of ``mclk`` at the slow corner,
the worst hold slack at either corner, global-route overflow, router violations and cell area
(``report_design_area``, macros included). From the routing stage on, the flow times extracted wires
with sign-off's capacitance scaling. Sign-off figures are in the run records and in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS, ns
     - TNS, ns
     - hold, ns
     - overflow
     - DRC
     - area, um2
     - record
   * - cts_spacing: trunk buffers 151.2 um apart, leaf span 60 um
     - clock tree
     - +0.583
     - 0
     - +0.100
     - not routed
     - not routed
     - 1,250,152
     - ``cts_buffer_spacing.rst``
   * - cts: leaves of eight, no spacing
     - clock tree
     - +0.421
     - 0
     - +0.100
     - not routed
     - not routed
     - 1,222,216
     - ``cts_buffer_spacing.rst``
   * - route_first: first detailed route, ECO round for one limit and the hold margin
     - ECO
     - +0.257
     - 0
     - +0.127
     - 0 (6 edges over the adjusted capacity, all with free tracks)
     - 0
     - 1,226,229 before the ECO round
     - ``route_extraction.rst``
   * - stitch_cleanup: unread scan-out buffers removed
     - sign-off
     - +0.383
     - 0
     - +0.048
     - 0 (8 edges)
     - 0
     - 1,227,195
     - ``signoff.rst``
   * - fll_fix: RTL with the 16-bit FLL pilot terms
     - sign-off
     - +0.590
     - 0
     - +0.058
     - 0 (1 edge)
     - 0
     - 1,222,499
     - ``signoff.rst``
   * - spare_leaves: spare flops moved onto functional leaves (first trial, before the leaf buffers were upsized)
     - partial sign-off
     - +0.572
     - 0
     - +0.129
     - 0 (1 edge)
     - 0
     - not kept
     - ``a0_closure.rst``
   * - a0_closure: receiving leaf buffers upsized, ECO round on hold ends inside the margin, fill
     - sign-off
     - +0.597
     - 0
     - +0.129
     - 0 (1 edge)
     - 0
     - 1,228,441
     - ``a0_closure.rst``
   * - a1_eco: A1's metal-only ECO on the a0_closure database (19 spare gates, 38 nets routed again)
     - sign-off
     - +0.597
     - 0
     - +0.129
     - not run again (incremental)
     - 0
     - 1,228,441
     - ``a1_respin.rst``
   * - release 1.0: a0_closure and a1_eco rebuilt from a clean checkout of commit fabc853
     - sign-off
     - +0.597
     - 0
     - +0.129
     - 0 (1 edge)
     - 0
     - 1,228,441
     - ``a1_respin.rst``, ``signoff.rst``, ``releases.rst``
   * - release 1.1: the same layouts from a clean checkout of commit 93028c3, with the new metal fill of
       Metal1 to Metal5 (fill only; the flow's figures are those of the fill-free database)
     - sign-off
     - +0.597
     - 0
     - +0.129
     - 0 (1 edge)
     - 0
     - 1,228,441
     - ``release_1_1.rst``, ``signoff.rst``, ``releases.rst``

   * - l4_unfenced: the four-lane netlist placed by the three-lane flow of commit 9db3059
       (``make place LANES=4``)
     - placement
     - -2.064
     - -51.521
     - ideal clocks
     - not routed
     - not routed
     - 1,350,149
     - ``four_lane_first_pass.rst``
   * - l4_ahb_fence: the centre column, the FLL and the AHB slave fenced for global placement (not
       committed)
     - global route
     - +0.360 placed
     - 0
     - ideal clocks placed
     - 100 edges, 111 tracks over the adjusted capacity
     - not routed
     - not kept
     - ``four_lane_first_pass.rst``
   * - l4_first_pass: the centre column and the FLL fenced, the AHB slave free
     - sign-off
     - +0.299
     - 0
     - +0.134
     - 0 (11 edges)
     - 0
     - 1,433,287
     - ``four_lane_first_pass.rst``
   * - release 1.2: A0 and the four-lane grade rebuilt from a clean checkout of commit 3c28a42
       (A0 first, the grade second in each column; A1 is A0's layout with its ECO)
     - sign-off
     - +0.597; +0.299
     - 0; 0
     - +0.129; +0.130
     - 0 short of tracks; 0 short of tracks (the global router's last report: 1 gcell edge
       over the adjusted capacity; 11 edges)
     - 0; 0
     - 1,228,441; 1,433,287
     - ``release_1_2.rst``, ``releases.rst``
   * - l4_a1_eco: the grade's A1 stepping, the metal-only ECO on release 1.2's grade (development
       build, 19 spare gates rewired, no cell moved)
     - ECO
     - +0.299
     - 0
     - +0.130
     - incremental, 39 nets
     - 0
     - 1,433,287 (unchanged)
     - ``l4_a1_respin.rst``
   * - release 1.3: the four levels rebuilt from a clean checkout of commit d07b927 (A0, A1 and the
       grade byte-equal to release 1.2's files, the stepping to the l4_a1_eco build's)
     - sign-off
     - as release 1.2 and l4_a1_eco
     - 0
     - as release 1.2 and l4_a1_eco
     - as release 1.2 and l4_a1_eco
     - 0
     - unchanged
     - ``release_1_3.rst``, ``releases.rst``
   * - mends, 52%: A0 of the carrier and reset mends at 52% starting utilization (commit 96b41e7)
     - sign-off (A0 only)
     - +0.013 (sign-off), +0.367 (flow)
     - 0
     - +0.130
     - 6 tracks on 6 gcell edges, 0 short of tracks
     - 0
     - not read
     - ``carrier_reset_mends.rst`` (goals: die 2,212,700 um2 above the goal)
   * - mends: the four levels at 52.4% (commit 6e6571e; A0 first, the grade second)
     - sign-off
     - +0.446; +0.384 (func); test modes -0.015 on the grade
     - 0; 0
     - +0.119; +0.130
     - 6 tracks on 6 gcell edges, 0 short of tracks; not read
     - 0; 0
     - 1,243,461; 1,440,187
     - ``carrier_reset_mends.rst``
   * - search: the four levels with the carrier search and the flow's test-mode reset budget (commit
       bc0a08d; A0 first, the grade second)
     - sign-off
     - +0.366; +0.349 (func); test modes +1.908 and +2.224 in recovery
     - 0; 0
     - +0.117; +0.111
     - 10 tracks on 9 gcell edges, 0 short of tracks; 28 tracks on 28 gcell edges, 0 short
     - 0; 0
     - 1,248,875; 1,446,046
     - ``carrier_reset_mends.rst``
   * - search and FLL mends at 52.4% (commit 8e3c6c9, A0)
     - sign-off (A0 only)
     - not read
     - 0
     - not read
     - not read
     - 0
     - not read
     - ``search_fll_mends.rst`` (goals: die 2,294,600 um2 above the goal)
   * - search and FLL mends at 54.7% (A0 and A1 on commit f4826ab, the grade on 6e43309)
     - sign-off
     - +0.267; -0.077 (func, the grade fails ``slack``)
     - 0; -0.369
     - +0.128; +0.112
     - 10 tracks on 9 gcell edges, 0 short of tracks; not read
     - 0; 0
     - 1,300,142; not read
     - ``search_fll_mends.rst``
   * - FLL correction register at 54.9% (layouts of commit e5b9e34, signed off on eb972be; A0 first,
       the grade second)
     - sign-off
     - +0.159; +0.203 (flow, after the ECO round); sign-off +0.261; +0.328
     - 0; 0
     - +0.136; +0.130
     - 5 tracks on 5 gcell edges, 0 short of tracks; 12 tracks on 12 gcell edges, 0 short
     - 0; 0
     - 1,297,853; 1,494,361
     - ``fll_register_signoff.rst``
   * - whole receiver with the FLL on at 55.5% (layouts of commit 108a47f, signed off on e6af613; A0
       first, the grade second)
     - sign-off
     - +0.179; +0.059 (flow, after the ECO round); sign-off +0.181; +0.189
     - 0; 0
     - +0.117; +0.104
     - 1 track on 1 gcell edge, 0 short of tracks; 42 tracks on 38 gcell edges, 0 short
     - 0; 0
     - 1,315,670; 1,514,256
     - ``whole_receiver_fll.rst``
   * - l4 at 55.6%, FLL fence 754 um wide (commit 67accf9)
     - global route
     - n/a
     - n/a
     - n/a
     - 6,402 to 8,143 tracks on about 4,000 gcell edges, up to 2,875 short; stopped (GRT-0116)
     - n/a
     - n/a
     - ``fast_fll_false_lock.rst``
   * - a loop at a false lock while the FLL pulls in, at 55.9% (A0 on commit 67accf9, the grade with the
       FLL fence 904 um wide and the limit round on commit 292c757; A0 first, the grade second)
     - sign-off
     - +0.230; +0.172 (flow, after the ECO round); sign-off +0.280; +0.133
     - 0; 0
     - +0.139; +0.136
     - 4 tracks on 4 gcell edges, 0 short of tracks; 2 tracks on 2 gcell edges, 0 short
     - 0; 0
     - 1,326,867; 1,526,014
     - ``fast_fll_false_lock.rst``

The overflow column counts gcell edges whose use passes the capacity that the layer adjustments
leave (Metal2 0.65, Metal3 0.50, Metal4 and Metal5 0.15). Each such edge still had free tracks, and
the router ended with no violation on every run. The tightest gcells lie at the pin edge of lane 2's
tap bank and above the pilot buffers (106% of what detailed routing can fill, 0.1% of the die above
100%).
