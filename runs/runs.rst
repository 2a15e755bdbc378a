====
Runs
====

Every flow run that decided something, with the figures of its last stage.
Slack is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% OCV
derates, the 35 ps setup uncertainty and the SRAM and PHY derates, as the flow
reports it after detailed placement, and with propagated clocks from the
clock tree on. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - P0
     - ``front_end`` (48 entries)
     - detailed placement
     - -130
     - not kept
     - not run
     - not run
     - not run
     - about 20,800
     - not kept
     - ``p0_scan_enable.rst``
   * - P1
     - ``front_end`` (48 entries)
     - detailed placement
     - +50.7
     - 0
     - not run
     - not run
     - not run
     - 20,804
     - not kept
     - ``p0_scan_enable.rst``
   * - P1
     - ``bank_slice``
     - detailed placement
     - +51.2
     - 0
     - not run
     - not run
     - not run
     - 11,284
     - 2,175 at floorplan
     -
   * - P2a
     - ``lab_top``
     - detailed placement
     - -3,010
     - -708,693
     - not run
     - not run
     - not run
     - 38,143
     - not kept
     - ``p2_top_first.rst``
   * - P2
     - ``lab_top``
     - detailed placement
     - +83.9
     - 0
     - not run
     - not run
     - not run
     - 37,871
     - 5,440 at floorplan
     - ``p2_top_first.rst``
   * - P2
     - ``front_end`` (64 entries)
     - detailed placement
     - +39.0
     - 0
     - not run
     - not run
     - not run
     - 21,391
     - 3,644 at floorplan
     -
   * - P2
     - ``bank_slice``
     - detailed placement
     - +51.2
     - 0
     - not run
     - not run
     - not run
     - 11,284
     - 2,175 at floorplan
     -
   * - P3
     - ``front_end`` (64 entries, ``ext_queue`` of 48)
     - detailed placement
     - +57.0
     - 0
     - not run
     - not run
     - not run
     - 23,550
     - 4,340 at floorplan
     - ``p3_hazard_sizing.rst``
   * - P3
     - ``lab_top``
     - detailed placement
     - +90.2
     - 0
     - not run
     - not run
     - not run
     - 38,258
     - 5,440 at floorplan
     - ``p3_hazard_sizing.rst``
   * - P4
     - ``bank_slice``
     - clock tree
     - +8.8
     - 0
     - +1.3 (FF)
     - 
     - 
     - 
     - 5,986
     - ``p4_bank_route.rst``
   * - P4
     - ``bank_slice``
     - global route (detailed route stopped)
     - +5.9
     - 0
     - -0.0 (FF)
     - 0
     - not reached
     - 
     - 6,013
     - ``p4_bank_route.rst``
   * - P5
     - ``bank_slice``
     - clock tree
     - +15.2
     - 0
     - +2.0 (FF)
     -
     -
     -
     - 5,759
     - ``p5_bank_clock.rst``
   * - P6
     - ``bank_slice``
     - detailed route, first pass (four stopped runs)
     -
     -
     -
     -
     - 6,334 after the first pass
     -
     -
     - ``p6_route_ndr.rst``
   * - P7
     - ``bank_slice`` (sign-off, extracted)
     - GDS
     - +13.4
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 13,416
     - 2,915
     - ``p7_first_pass.rst``
   * - P7
     - ``front_end`` (sign-off, extracted)
     - GDS
     - -11.4
     - -12.1
     - -2.4 (FF)
     - 0
     - 0
     - 27,795
     - 5,722
     - ``p7_first_pass.rst``
   * - P7
     - ``lab_top`` (RX column 12 um)
     - global route (stopped)
     - +13.6 after the tree
     - 0
     - -5.8 (FF) after the tree
     - 39,909 after three extra passes
     - not reached
     -
     -
     - ``p7_first_pass.rst``
   * - P8
     - ``bank_slice`` (sign-off, extracted)
     - GDS, SIGNOFF PASS
     - +12.8
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 13,418
     - 2,916
     - ``p8_full_pass.rst``
   * - P8
     - ``front_end`` (sign-off, extracted)
     - GDS
     - +15.6
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 27,761
     - 5,720
     - ``p8_full_pass.rst``
   * - P8
     - ``lab_top`` (RX column 24 um), after global-route repair
     - global route
     - -97.7
     - -286.5
     - -41.4 (FF)
     - 0 after 39 extra passes
     - not reached
     -
     - 70,656 with the macros
     - ``p8_full_pass.rst``
   * - P8
     - ``lab_top`` (flow's extraction, ECO stage not run)
     - GDS
     - -52.5
     - -262.8
     - -52.5 (FF)
     - 0
     - 0 router violations
     -
     - 70,656 with the macros
     - ``p8_full_pass.rst``
   * - P8 trial
     - ``lab_top`` (clock tree of ``f6d0e52``, sign-off, extracted)
     - GDS
     - -51.6
     - not kept
     - -191.2 (FF)
     - 0
     - 0 router violations
     -
     - 70,695 with the macros
     - ``p8_full_pass.rst``
   * - P9
     - ``lab_top`` (port buffers, west clock subtree), after global-route repair
     - global route
     - -122.1
     - -876.9
     - -13.7 (FF)
     - 0 at a 20% layer adjustment
     - not reached
     -
     - 70,609 with the macros
     - ``p9_top_pass.rst``
   * - P9
     - ``lab_top`` (sign-off, extracted, ECO stage not run)
     - GDS
     - -31.2
     - not kept
     - -33.8 (FF)
     - 0
     - 0 router violations, DRC passes
     -
     - 70,609 with the macros
     - ``p9_top_pass.rst``
   * - P10
     - ``lab_top`` (reset net, new grid, ECO stage), routed, before the ECO
     - detailed route
     - -19.2
     - not kept
     - -14.8 (FF)
     - 0
     - 0 router violations
     -
     - not kept
     - ``p10_top_route.rst``
   * - P12
     - ``bank_slice`` and ``front_end``, rebuilt from committed files
     - GDS
     - +12.8 and +3.3 (sign-off)
     - 0
     - +2.7 and +3.2 (FF, sign-off)
     - 0
     - DRC passes
     -
     - 2,915.7 and 5,719.2
     - ``p12_full_chain.rst``
   * - P12
     - ``lab_top`` (tie cells, port buffers, reset net, new grid)
     - ECO stage, stopped at GRT-0116
     - +11.5
     - 0
     - +3.1 (FF)
     - congestion in the ECO's incremental global route
     - not reached
     -
     - 70,658.7 with the macros
     - ``p12_full_chain.rst``
   * - P13
     - ``bank_slice`` and ``front_end``, rebuilt from committed files
     - GDS and sign-off
     - +12.8 and +3.3 (sign-off)
     - 0
     - +2.7 and +3.2 (FF, sign-off)
     - 0
     - DRC passes
     -
     - 2,915.7 and 5,719.2
     - ``p13_clock_trunk.rst``
   * - P13
     - ``lab_top`` on clock trunks, with the PHY lane ports
     - detailed route; ECO stage running at the end of the record
     - -35.9 (extracted)
     - -618.5
     - -25.3 (FF, extracted)
     - 0
     - 0 router violations
     -
     - 70,800.7 with the macros
     - ``p13_clock_trunk.rst``
   * - P14
     - ``lab_top``, ECO with slew repair and a fresh route of every net
     - final GDS
     - -114.4 (extracted)
     - -5,042.1
     - -16.4 at FF
     - 0
     - 0 router violations
     -
     - 70,815.3 with the macros
     - ``p15_top_eco.rst``
   * - P15
     - ``lab_top``, ECO with the router's estimate under the extracted parasitics
     - final GDS, sign-off
     - -46.9 (extracted; sign-off -40.5)
     - -5,273.9
     - -21.4 at FF (sign-off -21.4)
     - 0
     - 0 router violations
     -
     - 70,827.2 with the macros
     - ``p15_top_eco.rst``, ``release_1.0.rst``
   * - P16
     - ``lab_top``, ECO on the kept guides with clock balancing of the port registers
     - final GDS, sign-off
     - -21.0 (extracted; sign-off -24.0)
     - -108.9
     - +0.7 at FF (sign-off -1.2)
     - 0
     - 0 router violations
     -
     - 70,820.3 with the macros
     - ``p16_top_eco.rst``
   * - P17
     - ``lab_top`` from its floorplan on the present views, with the two-round ECO
     - global route after repair: GRT-0232 (congestion), no routed top
     - +9.9 (global-route estimate, after repair)
     - 0.0
     - 871 endpoints to -105.4 at FF on the global route, 916 hold buffers
     - 1 track at 8 tiles of the north strip
     - not routed
     -
     -
     - ``p17_top_rebuild.rst``
   * - P18
     - ``lab_top`` from synthesis with the core_clk trunk in the bank channel
     - global route after repair: GRT-0116, 15 overflow at 2 tiles of the north strip (first attempt stopped in the incremental global route)
     - +12.1 (global-route estimate, after repair, first attempt)
     - 0.0
     - 230 endpoints to -8.9 at FF on the global route, 2 hold buffers
     -
     -
     -
     -
     - ``p18_channel_trunk.rst``
   * - P19
     - every level from an empty build; ``lab_top`` with the early-register delay chains, pin access before the second global route, two ECO rounds
     - final GDS, sign-off (partitions SIGNOFF PASS, the top open on setup alone)
     - -14.6 (extracted; sign-off -13.8)
     - -250.5
     - +3.1 at FF (sign-off +3.1)
     - 0
     - 0 router violations
     -
     - 70,683.1 with the macros
     - ``p19_clean_rebuild.rst``
   * - P20
     - ``lab_top`` from the second ECO round of P19, with the threshold-voltage swap on the routed database
     - final GDS, sign-off (the top SIGNOFF PASS)
     - +10.0 (extracted; sign-off +10.9)
     - 0
     - +3.1 at FF (sign-off +3.1)
     - 0
     - 0 router violations
     -
     - 70,683.1 with the macros
     - ``p20_vt_swap.rst``
   * - P21
     - ``lab_top`` from its floorplan on partition views with output arcs taken at the pin and the clock tap's delay moved out (not in the main line)
     - final GDS, sign-off (SIGNOFF FAIL on one port's slew, and levels)
     - +10.6 (extracted; sign-off +4.1)
     - 0
     - +3.3 at FF (sign-off +3.3)
     - 0
     - 0 router violations
     -
     - not kept
     - ``p21_partition_views.rst``
   * - P22
     - ``front_end`` and ``bank_slice`` ECO with the routed-tree skew step, views at the pins; ``lab_top`` from its floorplan with port buffers at the pins and the late-leaf step (not in the main line)
     - partitions: final GDS, sign-off (both SIGNOFF PASS); top: final GDS, no sign-off (flow report: setup +10.7 ps, hold -22.0 ps at FF)
     - partitions: sign-off +2.9 (``front_end``), +12.8 (``bank_slice``); top: +9.4 at the tree stage
     - 0
     - partitions: sign-off +3.6 and +2.7 at FF
     - 0
     - top route: 0 router violations
     -
     - not kept
     - ``p22_clock_skew.rst``
   * - P23
     - ``lab_top``: the second ECO round of P22's top again, without leaf moves (not in the main line)
     - final GDS, sign-off (SIGNOFF FAIL on ``electrical``: slew 326.5 ps at six loads of one net against 320 ps)
     - +11.5 (sign-off +16.1)
     - 0
     - +1.3 at FF (sign-off +0.5)
     - 0
     - 0 router violations
     -
     - not kept
     - ``p24_clock_vt.rst``
   * - P24
     - ``lab_top`` from P22's routed top: clock threshold swaps in each ECO round, a third ECO round
     - final GDS, sign-off
     - +12.5 (sign-off +19.4)
     - 0
     - +2.0 at FF (sign-off +2.0)
     - 0
     - 0 router violations
     -
     - not kept
     - ``p24_clock_vt.rst``
   * - P25
     - every level from RTL, ``make signoff`` in a clean checkout (release 1.1); databases equal to P22's partitions and P24's top
     - final GDS, sign-off at every level, own checks
     - top +12.5 (sign-off +19.4); ``front_end`` sign-off +2.9, ``bank_slice`` +12.8
     - 0
     - top +2.0 at FF (sign-off +2.0); ``front_end`` +3.6, ``bank_slice`` +2.7
     - 0
     - 0 router violations
     -
     - not kept
     - ``release_1.1.rst``
   * - P26
     - every level, ``make signoff`` with the ``domain_flush`` mend (partitions unchanged, new top)
     - final GDS; partitions SIGNOFF PASS; top stopped with ``electrical`` failed (clock slew 359.1 ps against 320 ps at one delay buffer's input) and the clock report failed (rx_clk +84.6 ps)
     - top +8.5 (threshold swap stage); ``front_end`` sign-off +2.9, ``bank_slice`` +12.8
     - 0
     - top +4.0 at FF; ``front_end`` +3.6, ``bank_slice`` +2.7
     - 0
     - 0 router violations
     -
     - not kept
     - ``release_1.2.rst``
   * - P27
     - ``lab_top`` from P26's threshold-swapped top with the far-tap stage, ``make signoff`` (release 1.2)
     - final GDS, sign-off at every level, own checks (the clock report fails on rx_clk, +73.1 ps)
     - top +8.5 (threshold swap stage; sign-off +7.0)
     - 0
     - top +4.0 at FF (sign-off +3.0)
     - 0
     - 0 router violations
     -
     - not kept
     - ``release_1.2.rst``
   * - P28
     - ``lab_top``: the first form of the trim stage (offsets at SS alone) on a copy of P27's tap result
     - trim, clock report (rx_clk -21.3 to +21.1 ps at SS, -14.6 to +40.2 ps at FF)
     -
     -
     -
     -
     - 0 router violations
     -
     -
     - ``release_1.3.rst``
   * - P29
     - ``lab_top``: the present tap and trim stages on a copy of P27's ``5_5_vt``
     - trim, clock report (rx_clk -22.0 to +20.4 ps at SS, -14.7 to +22.2 ps at FF)
     -
     -
     -
     -
     - 0 router violations
     -
     -
     - ``release_1.3.rst``
   * - P30
     - every level from RTL, ``make signoff`` in an empty build folder with the tap and trim stages
     - final GDS, sign-off at every level, own checks (``flat-compare`` fails, one pin 5.2 ps optimistic)
     - top +3.1 (sign-off +2.0); ``front_end`` sign-off +2.9, ``bank_slice`` +12.8
     - 0
     - top +2.3 at FF (sign-off +2.3); ``front_end`` +3.6, ``bank_slice`` +2.7
     - 0
     - 0 router violations
     -
     - not kept
     - ``release_1.3.rst``
   * - P31
     - ``lab_top`` from P30's threshold-swapped top, the tap stage keeping every other wire, ``make signoff`` (release 1.3)
     - final GDS, sign-off at every level, own checks (``flat-compare`` fails, the same pin 5.2 ps optimistic)
     - top +7.6 (sign-off +1.2)
     - 0
     - top +4.0 at FF (sign-off +4.0)
     - 0
     - 0 router violations
     -
     - not kept
     - ``release_1.3.rst``
   * - P32
     - every level from RTL, ``make signoff`` in an empty build folder, the trim stage swapping early partition taps' delay buffers to RVT (release 1.4)
     - final GDS, sign-off at every level, own checks (22 of 22 pass, ``flat-compare`` among them)
     - top +7.6 (sign-off +1.2, flat +0.7); ``front_end`` sign-off +2.9, ``bank_slice`` +12.8
     - 0
     - top +4.0 at FF (sign-off +4.0); ``front_end`` +3.6, ``bank_slice`` +2.7
     - 0
     - 0 router violations
     -
     - not kept
     - ``release_1.4.rst``
   * - P33
     - every level from RTL, ``make signoff`` in an empty build folder at ``9f7a158`` (bench case for a read that waits behind a held partial write)
     - final GDS, sign-off at every level (29, 29 and 31 passed), own checks (22 of 22 pass)
     - top sign-off +1.2; ``front_end`` +2.9, ``bank_slice`` +12.8, as P32
     - 0
     - top +4.0 at FF (sign-off); ``front_end`` +3.6, ``bank_slice`` +2.7
     - 0
     - 0 router violations
     -
     - not kept
     -
   * - S32, S64
     - ``front_end`` synthesis at 32 and 64 entries, ``ext_queue`` of 16
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 17,062 and 20,663
     - column 39.31 and 45.79 um wide at 54%
     - 
   * - S32, S64 (P3 RTL)
     - ``front_end`` synthesis at 32 and 64 entries, ``ext_queue`` of 48
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 19,341 and 22,752
     - column 47.09 and 53.57 um wide at 54%
     - 

Pictures in this folder:

.. list-table::
   :header-rows: 1

   * - file
     - run
     - drawn by
   * - ``lab_top_place.png``
     - P13, detailed placement
     - ``flow/image.py`` (outlines of macros and placed cells)
   * - ``front_end_place.png``, ``bank_slice_place.png``
     - P3 (``bank_slice`` unchanged since P2), detailed placement
     - ``flow/image.py``
   * - ``lab_top_route.png``
     - P32, final GDS
     - ``flow/route_image.py`` (signal wiring by layer, M5 to M9 supply,
       die, SRAM outlines with names; ``make RUN_NAME=P32
       build/LEVEL/reports/route.png``)
   * - ``bank_slice_route.png``, ``front_end_route.png``
     - P26, final GDS (the partitions of release 1.4, the same databases in P30, P31 and P32)
     - ``flow/route_image.py``
