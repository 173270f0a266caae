Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty. Figures
that cross an SRAM pin rest on the macro's typical-only model and are
estimates. Hold at placement is with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - slice_place_1 G
     - ``frg_slice``
     - detailed placement
     - +17.9
     - 0
     - +14.3 SS, +2.7 FF
     - 0.099 (global placement)
     - not run
     - core 92.1 x 257.0 um, 53.9%
     - `slice_place_1.rst`_
   * - top_place_1
     - ``frg_top``
     - detailed placement
     - +28.2
     - 0
     - -10.1 (ideal clocks)
     - 0.095 (global placement)
     - not run
     - die 801.5 x 343.4 um, cells 9,897 um2
     - `top_place_1.rst`_
   * - slice_place_2
     - ``frg_slice``
     - detailed placement
     - +35.6
     - 0
     - +13.9 SS, +2.5 FF
     - 0.0998 (global placement)
     - not run
     - core 95.7 x 267.8 um, 53.9%
     - `slice_place_2.rst`_
   * - top_place_2
     - ``frg_top``
     - detailed placement
     - +51.4
     - 0
     - -9.9 (ideal clocks)
     - not read
     - not run
     - die 829.2 x 354.2 um, cells 9,788 um2
     - `top_place_2.rst`_
   * - top_place_3
     - ``frg_top``
     - detailed placement
     - +8.4
     - 0
     - ideal clocks
     - not read
     - not run
     - die 829.2 x 354.2 um
     - `top_place_3.rst`_
   * - slice_route_1
     - ``frg_slice``
     - GDS, timing ECO
     - +3.3 (flow, both corners)
     - 0
     - +5.1 (flow)
     - 0 after four rounds
     - 0
     - 77,367 cells placed
     - `slice_route_1.rst`_
   * - slice_signoff_1
     - ``frg_slice``
     - whole sign-off, PASS
     - +1.8 SS
     - 0
     - +5.9 FF, +10.4 TT, +18.2 SS
     - not read
     - 0 (router), drc pass
     - 57.7% (sign-off's count)
     - `slice_signoff_1.rst`_
   * - top_route_1
     - ``frg_top``
     - GDS, timing ECO
     - -11.3 (own reading, 24 ends)
     - -0.1 ns
     - -14.4 FF (452 L2 inputs)
     - 0 after repair
     - 0
     - 103,335 cells placed
     - `top_route_1.rst`_
   * - top_signoff_1
     - ``frg_top``
     - whole sign-off, FAIL
     - -5.8 SS (9 ends)
     - -0.03 ns
     - -19.7 FF (483 ends)
     - not read
     - 0 (router)
     - IR 18.6%
     - `top_signoff_1.rst`_

   * - slice_place_3
     - ``frg_slice``
     - routed, timing ECO
     - -7.7 at placement, +2.9 after the ECO
     - 0
     - +5.1
     - 0 (router)
     - 0
     - 30,831 µm² die, 50% at placement
     - `slice_place_3.rst`_
   * - top_drc_1
     - ``frg_top``
     - drc alone, first pass's layout
     - not run
     - not run
     - not run
     - not read
     - 0 judged (311,167 in stock rules)
     - 598 of 2,988 windows
     - `top_drc_1.rst`_
   * - ir_top_3
     - ``frg_top``
     - ir alone, first strip layout
     - not run
     - not run
     - not run
     - not read
     - not run
     - IR 1.47% VDD, 1.73% VSS
     - `top_ir_1.rst`_
   * - slice_signoff_2
     - ``frg_slice``
     - whole sign-off, PASS
     - +4.9 SS
     - 0
     - +5.8 FF
     - 0
     - 0 judged
     - IR 0.73%, 58.6%
     - `slice_signoff_2.rst`_
   * - top_route_5
     - ``frg_top``
     - GDS, timing ECO (own view)
     - -299.5 (617 ends, receive broadcast)
     - not read
     - +9.3
     - 0 after repair
     - not run
     - 344,789 µm² die
     - `top_setup_1.rst`_
   * - slice_signoff_3
     - ``frg_slice``
     - whole sign-off, PASS, rebuilt from an empty build
     - +4.9 SS
     - 0
     - +5.8 FF
     - 0
     - 0 judged
     - IR within 2% of the record
     - `slice_signoff_3.rst`_
   * - top_route_6
     - ``frg_top``
     - GDS, timing ECO (own view)
     - -141.3 (14 ends, a band scan hop)
     - not read
     - +8.0
     - 0 after repair
     - not run
     - link buffer head register
     - `top_setup_2.rst`_
   * - top_route_8
     - ``frg_top``
     - GDS, timing ECO (own view)
     - -23.2 (7 ends, ``l2_rsp_ready``)
     - not read
     - +8.9
     - 0 after repair
     - not run
     - balanced tree, scan from the east
     - `top_setup_2.rst`_
   * - top_route_10
     - ``frg_top``
     - GDS, timing ECO (own view)
     - +22.4
     - 0
     - +8.9
     - 0 after repair
     - not run
     - slices' clock pins set from the reference
     - `top_setup_2.rst`_
   * - flat_timing_2
     - both, flat
     - routed, signed-off extractions
     - +38.6 SS
     - 0
     - +23.6 SS, +9.7 FF
     - -
     - -
     - 8 slice copies
     - `flat_timing_2.rst`_
   * - top_signoff_2
     - ``frg_top``
     - whole sign-off, PASS
     - +32.4 SS
     - 0
     - +9.7 FF
     - 0
     - 0 judged (702 windows)
     - IR 1.37% VDD, 1.50% VSS; 344,790 µm² die
     - `top_signoff_2.rst`_

   * - f7_timing_1
     - both
     - timing group on the layouts with the F7 wait
     - +24.4 slice, +53.6 top (SS)
     - 0
     - +9.8 slice, +8.6 top (FF)
     - 0
     - not run
     - outlines unchanged
     - `f7_timing_1.rst`_
   * - flat_timing_3
     - both, flat
     - routed, the extractions of ``f7_timing_1``
     - +49.5 SS
     - 0
     - +16.7 SS, +8.6 FF
     - -
     - -
     - 8 slice copies
     - `flat_timing_3.rst`_
   * - slice_signoff_4
     - ``frg_slice``
     - whole run, clean checkout of ``69e35ee``
     - +24.4 SS
     - 0
     - +9.8 FF
     - 0
     - clean, 66 of 330 windows
     - 30,831 µm² die
     - `slice_signoff_4.rst`_
   * - slice_signoff_5
     - ``frg_slice``
     - whole run, clean checkout of ``1d17f4b``, ``SIGNOFF PASS``
     - +24.4 SS
     - 0
     - +9.8 FF
     - 0
     - clean, 66 of 330 windows
     - 30,831 µm² die
     - `slice_signoff_5.rst`_
   * - clean_checkout_1
     - both
     - clean checkout against the README (top: ``slack``, ``ir``)
     - +24.4 slice, +53.6 top (SS)
     - 0
     - +9.8 slice, +8.6 top (FF)
     - -
     - -
     - outlines unchanged
     - `clean_checkout_1.rst`_
   * - handoff_2
     - both
     - hand-off views of the candidate layouts
     - -
     - -
     - -
     - -
     - -
     - LEF outlines equal to GDS
     - `handoff_2.rst`_
   * - slice_signoff_6
     - ``frg_slice``
     - release run (``--release``), clean checkout of ``1d17f4b``, ``SIGNOFF PASS``, record 49 of 49
     - +24.4 SS
     - 0
     - +9.8 FF
     - 0
     - clean, 66 of 330 windows
     - 30,831 µm² die
     - `slice_signoff_6.rst`_
   * - top_record_1
     - ``frg_top``
     - ``--only`` bench, size, placement, routing, power, slack with ``--record``
     - +53.6 SS
     - 0
     - +8.6 FF
     - 0 router violations
     - -
     - 344,789 µm² die
     - `top_record_1.rst`_
   * - clock_arrival_1
     - both
     - clock arrival at SS, TT and FF (``make report-skew``)
     - -
     - -
     - -
     - -
     - -
     - -
     - `clock_arrival_1.rst`_
   * - planted_mutants_1
     - ``frg_slice``
     - every planted fault of ``tests/cases/mutants``, 5 of 5 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - `planted_mutants_1.rst`_
   * - top_signoff_3
     - ``frg_top``
     - release run (``--release``), clean checkout of ``1d17f4b``; ``SIGNOFF FAIL`` on the open goal alone, record 50 of 50
     - +53.6 SS
     - 0
     - +8.6 FF
     - 0 router violations
     - clean, 702 of 3,510 windows
     - 344,789 µm² die
     - `top_signoff_3.rst`_
   * - handoff_3
     - both
     - hand-off views against the release runs' GDS and DEF, 0 failures
     - -
     - -
     - -
     - -
     - -
     - -
     - `handoff_3.rst`_
   * - handoff_4
     - both
     - slice timing views from the sign-off SPEF; every port arc within 15 ps (slice 10.5, top 1.5 at SS)
     - -
     - -
     - -
     - -
     - -
     - -
     - `handoff_4.rst`_
   * - planted_mutants_2
     - ``frg_slice``
     - every planted fault with the cases releases and slots, 7 of 7 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - `planted_mutants_2.rst`_
   * - slice_signoff_7
     - ``frg_slice``
     - whole run with the cases releases and slots; ``SIGNOFF PASS``, record 51 of 51
     - +24.4 SS
     - 0
     - +9.8 FF
     - 0 router violations
     - clean, 66 of 330 windows
     - 30,831 µm² die
     - `slice_signoff_7.rst`_
   * - top_record_2
     - ``frg_top``
     - bench, coverage, gatesim, power, mutants; survivors 27 and 91 kept (cases on slice 0 only)
     - -
     - -
     - -
     - -
     - -
     - -
     - `top_record_2.rst`_
   * - top_record_3
     - both
     - bench, coverage, gatesim, mutants with the cases on every slice; top mutants 28 of 30 and 20 of 20, survivors 27 and 91 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - `top_record_3.rst`_
   * - pairs_growth_1
     - ``frg_slice`` (RTL)
     - bench runs of the reorder case ``pairs`` with 4 to 56 row siblings: 8 to 14 cycles, 14 from 32 siblings on
     - -
     - -
     - -
     - -
     - -
     - -
     - `pairs_growth_1.rst`_
   * - top_signoff_4
     - ``frg_top``
     - whole run on the bench with the reorder cases on every slice; ``SIGNOFF OPEN`` on the completion bound alone, record 52 of 52
     - +53.6 SS
     - 0
     - +8.6 FF
     - 0 router violations
     - clean, 702 of 3,510 windows
     - 344,789 µm² die
     - `top_signoff_4.rst`_
   * - slice_signoff_8
     - ``frg_slice``
     - whole run on the bench with the reorder cases on every slice; ``SIGNOFF PASS``, record 51 of 51
     - +24.4 SS
     - 0
     - +9.8 FF
     - 0 router violations
     - clean, 66 of 330 windows
     - 30,831 µm² die
     - `slice_signoff_8.rst`_
   * - envelope_1
     - ``frg_slice`` (RTL)
     - the envelope cases before and after the seven-entry queue: a, b, c 9, 12, 10 to 8, 8, 5; d, d_late, e_early 11, 10, 13 listed
     - -
     - -
     - -
     - -
     - -
     - -
     - `envelope_1.rst`_
   * - slice_signoff_9
     - ``frg_slice``
     - whole run with ``--record`` on the layouts of the seven-entry queue (clean checkout, ``4757a60``); ``SIGNOFF PASS``
     - +17.8 SS
     - 0
     - +9.5 FF
     - 0 router violations
     - clean, 66 of 330 windows
     - 30,831 µm² die, 61.8%
     - `slice_signoff_9.rst`_
   * - flat_timing_4
     - all eight slices with the top
     - flat timing of the new layouts from the sign-off SPEF
     - +35.0 SS
     - 0
     - +8.2 FF
     - -
     - -
     - -
     - `flat_timing_4.rst`_
   * - top_signoff_5
     - ``frg_top``
     - four ``--only`` runs on the new layouts (no whole run); every check passes but the goal on the completion bound
     - +35.4 SS
     - 0
     - +8.2 FF
     - 0 router violations
     - clean, 702 of 3,510 windows
     - 344,789 µm² die
     - `top_signoff_5.rst`_
   * - handoff_5
     - both levels
     - hand-off views of the new layouts and their check
     - -
     - -
     - -
     - -
     - -
     - -
     - `handoff_5.rst`_
   * - envelope_2
     - ``frg_slice`` (RTL)
     - the envelope cases before and after the release candidate taken at the grant: d, d_late 11, 10 to 6, 5; new case f within the bound; e_early 13 to 11 listed
     - -
     - -
     - -
     - -
     - -
     - -
     - `envelope_2.rst`_
   * - slice_signoff_10
     - ``frg_slice``
     - whole run with ``--record`` on the layouts of ``66a9cc0`` (clean checkout); ``SIGNOFF PASS``
     - +12.5 SS
     - 0
     - +9.6 FF
     - 0 router violations
     - clean, 66 of 330 windows
     - 30,831 µm² die, 61.6%
     - `slice_signoff_10.rst`_
   * - own_checks_3
     - both levels
     - own checks on the layouts of ``66a9cc0``: equivalence, scan shift, clock arrival, GDS memories, channels, SLVT pass; floorplan check 57.9% (listed)
     - -
     - -
     - -
     - -
     - -
     - -
     - `own_checks_3.rst`_
   * - flat_timing_5
     - all eight slices with the top
     - flat timing of the layouts of ``66a9cc0`` from the sign-off SPEF
     - +19.6 SS
     - 0
     - +6.0 FF
     - -
     - -
     - -
     - `flat_timing_5.rst`_
   * - top_signoff_8
     - ``frg_top``
     - whole run with ``--record`` on the layouts of ``66a9cc0``; ``SIGNOFF OPEN`` on the goal of the completion bound (11 against 8)
     - +19.1 SS
     - 0
     - +6.0 FF
     - 0 router violations
     - clean, 702 of 3,510 windows
     - 344,789 µm² die
     - `top_signoff_8.rst`_
   * - handoff_6
     - both levels
     - hand-off views of the layouts of ``66a9cc0`` and their check
     - -
     - -
     - -
     - -
     - -
     - -
     - `handoff_6.rst`_
   * - planted_mutants_3
     - ``frg_slice`` (RTL)
     - the eight planted faults on the RTL of ``5fda9e2`` with the bench of ``de2cf9c``, four-state simulator: all fail the run
     - -
     - -
     - -
     - -
     - -
     - -
     - `planted_mutants_3.rst`_
   * - slice_signoff_11
     - ``frg_slice``
     - whole run with ``--record`` on the same layouts with the bench of ``de2cf9c``; ``SIGNOFF PASS``, mutants 30 of 30
     - +12.5 SS
     - 0
     - +9.6 FF
     - 0 router violations
     - clean, 66 of 330 windows
     - 30,831 µm² die, 61.6%
     - `slice_signoff_11.rst`_
   * - envelope_3
     - ``frg_slice`` (RTL)
     - the bench of ``449e20d`` on the RTL of ``4a5f597`` and of ``e594c6f``, four-state simulator: ``e_early``, ``f_early``, ``single``, ``bank`` and ``rate`` from 11, 10, 11, 13 and 11 to 8 at most
     - -
     - -
     - -
     - -
     - -
     - -
     - `envelope_3.rst`_
   * - planted_mutants_4
     - ``frg_slice`` (RTL)
     - the nine planted faults on the RTL of ``139eaf4``, four-state simulator: all fail the run
     - -
     - -
     - -
     - -
     - -
     - -
     - `planted_mutants_4.rst`_
   * - slice_closure_1
     - ``frg_slice``
     - four ``--only slack`` runs from -7.2 ps (receive ports) to +10.2 ps: late-clock ECO, then the grant-chain tag off the grants
     - +10.2 SS
     - 0
     - +7.2 FF
     - -
     - -
     - -
     - `slice_closure_1.rst`_
   * - flat_timing_6
     - both levels
     - flat timing of all eight slices with the top on the layouts of ``6c39444``
     - +4.1 SS
     - 0
     - +7.2 FF
     - -
     - -
     - -
     - `flat_timing_6.rst`_
   * - own_checks_4
     - both levels
     - own reports on the layouts of ``6c39444``: clock arrival, memories and SLVT pass, utilization fails (listed)
     - -
     - -
     - -
     - -
     - -
     - -
     - `own_checks_4.rst`_
   * - slice_signoff_12
     - ``frg_slice``
     - whole run with ``--record`` on the layouts of ``139eaf4`` with the bench of ``449e20d``; ``SIGNOFF PASS``, mutants 28 of 30
     - +10.2 SS
     - 0
     - +7.2 FF
     - 0 router violations
     - clean
     - 30,831 µm² die, 64.5%
     - `slice_signoff_12.rst`_
   * - top_partial_9
     - ``frg_top``
     - every check but drc, mutants, levels and record on the layouts of ``139eaf4`` with the bench of ``449e20d``; ``SIGNOFF PARTIAL``, all passed but the goal (11 against 8)
     - +4.2 SS
     - 0
     - +9.2 FF
     - 0 router violations
     - not run
     - 344,789 µm² die
     - `top_partial_9.rst`_
   * - slice_signoff_13
     - ``frg_slice``
     - whole run with ``--record`` on the layouts of ``139eaf4`` rebuilt from a clean checkout of ``b4fd0d8``; ``SIGNOFF PASS``, every layout figure as in ``slice_signoff_12``
     - +10.2 SS
     - 0
     - +7.2 FF
     - 0 router violations
     - clean
     - 30,831 µm² die, 64.5%
     - `slice_signoff_13.rst`_
   * - top_signoff_10
     - ``frg_top``
     - whole run with ``--record`` on the same layouts; ``SIGNOFF OPEN`` on the goal alone (11 against 8), drc and levels pass
     - +4.2 SS
     - 0
     - +9.2 FF
     - 0 router violations
     - clean, 702 windows
     - 344,789 µm² die
     - `top_signoff_10.rst`_
   * - flat_timing_7
     - both levels
     - flat timing of all eight slices with the top on the SPEF of both whole runs
     - +4.1 SS
     - 0
     - +7.2 FF
     - -
     - -
     - -
     - `flat_timing_7.rst`_
   * - clock_arrival_2
     - both levels
     - clock arrival at SS, TT and FF and the top's insertion delays on the rebuilt layouts
     - -
     - -
     - -
     - -
     - -
     - -
     - `clock_arrival_2.rst`_
   * - handoff_7
     - both levels
     - hand-off views of the rebuilt layouts and their check: 30 files, every port arc within 1.8 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - `handoff_7.rst`_
   * - own_checks_5
     - both levels
     - own checks on the rebuilt layouts: placed equivalence, scan shift of both levels, IR split pass, utilization fails (listed)
     - -
     - -
     - -
     - -
     - -
     - -
     - `own_checks_5.rst`_
   * - planted_mutants_5
     - ``frg_slice`` (RTL)
     - the twelve planted faults, three of them for the whole runs' survivors, four-state simulator: all fail the run
     - -
     - -
     - -
     - -
     - -
     - -
     - `planted_mutants_5.rst`_
   * - slice_mutants_14
     - ``frg_slice``
     - mutants check alone with ``queued``, ``pair order`` and the second ``late flits`` pass: 28 of 30, survivor 20 not reached (runs ``slice_mutants_14`` and ``slice_mutants_15``)
     - -
     - -
     - -
     - -
     - -
     - -
     - `slice_mutants_14.rst`_
   * - slice_mutants_15
     - ``frg_slice``
     - mutants check alone with the turns of ``queued_low``: 29 of 30, survivor 20 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - `slice_mutants_14.rst`_
   * - top_mutants_11
     - ``frg_top``
     - mutants check alone with ``pair order``: 29 of 30, survivor 2 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - `slice_mutants_14.rst`_
   * - envelope_4
     - ``frg_slice`` (RTL)
     - a search of 2,800 envelope patterns outside the bench: 253 misses of 9 to 14 cycles; envelope case ``e_parked`` reported at 10, listed
     - -
     - -
     - -
     - -
     - -
     - -
     - `envelope_4.rst`_
   * - envelope_5
     - ``frg_slice`` (RTL)
     - ``make envelope-search`` on the RTL of ``139eaf4`` and ``b70e8fd``: 186 and 27 of 3,000 patterns above 8 cycles; named cases ``same_cycle_successor`` 12, ``chain_behind_headers`` 10, ``rows_in_order_three_links`` 10
     - -
     - -
     - -
     - -
     - -
     - -
     - `envelope_5.rst`_
   * - slice_signoff_14
     - ``frg_slice``
     - whole run with ``--record``, ``SIGNOFF PASS``; mutants 30 of 30
     - +4.0
     - 0
     - +24.9 SS, +9.9 FF
     - -
     - 0
     - die 30,831 um2, 64.5%
     - `slice_signoff_14.rst`_
   * - top_slack_12
     - ``frg_top``
     - ``--only slack`` on the top with a 12.96 um strip (the 10.8 um strip failed detailed routing, 1,307 markers): 121 receive inputs miss
     - -14.4
     - -499.5
     - +8.7 FF
     - -
     - -
     - -
     - `top_route_2.rst`_
   * - top_slack_13
     - ``frg_top``
     - ``--only slack,electrical`` after two closing ECO passes
     - -2.3
     - -6.5
     - +8.7 FF
     - -
     - -
     - -
     - `top_route_2.rst`_
   * - top_slack_14
     - ``frg_top``
     - ``--only slack,electrical`` after a delay buffer on ``u_slice0/clk``
     - +3.8
     - 0
     - +8.7 FF
     - -
     - -
     - -
     - `top_route_2.rst`_
   * - top_signoff_11
     - ``frg_top``
     - whole run with ``--record``, ``SIGNOFF OPEN`` on the listed goal alone; DRC and levels pass; mutants 29 of 30
     - +3.8
     - 0
     - +24.8 SS, +8.7 FF
     - -
     - 0 (702 windows)
     - die 346,715 um2
     - `top_signoff_11.rst`_
   * - planted_mutants_6
     - ``frg_slice`` (RTL)
     - thirteen planted patches in the four-state simulator: 12 fail, ``release_pick_unmasked`` passes (listed)
     - -
     - -
     - -
     - -
     - -
     - -
     - `planted_mutants_6.rst`_
   * - flat_timing_8
     - both
     - flat timing of the eight slices with the top: one pass-through output misses at SS (listed)
     - -1.2
     - -1.2
     - +24.8 SS, +8.7 FF
     - -
     - -
     - -
     - `flat_timing_8.rst`_
   * - clock_arrival_3
     - both
     - clock arrival at SS, TT and FF: ``port_clocks: PASS``
     - -
     - -
     - -
     - -
     - -
     - -
     - `clock_arrival_3.rst`_
   * - handoff_8
     - both
     - hand-off views and their check: every port arc within 1.7 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - `handoff_8.rst`_
   * - own_checks_6
     - both
     - own checks on the layouts of ``b70e8fd``
     - -
     - -
     - -
     - -
     - -
     - -
     - `own_checks_6.rst`_

   * - envelope_6
     - ``frg_slice`` (RTL)
     - ``make envelope-search`` on the RTL of ``4cd9087``, ``52e8eb5`` and ``919fd8e``: 23, 19 and 19 of 3,006 above 8; ``same_cycle_successor`` 12 to 8, ``rows_in_order_three_links`` 10 to 7
     - -
     - -
     - -
     - -
     - -
     - -
     - `envelope_6.rst`_
   * - slice_route_2
     - ``frg_slice``
     - layouts of ``4cd9087``, ``52e8eb5`` and ``919fd8e``: the second misses after its ECO (-15.7), the third meets it
     - +8.4 (ECO's own extraction)
     - 0
     - +7.9
     - -
     - 0
     - -
     - `slice_route_2.rst`_
   * - top_route_3
     - ``frg_top``
     - layout on the slice of ``919fd8e``: ECO passes to setup +23.5 in their own extraction
     - +23.5 (ECO's own extraction)
     - 0
     - +9.0
     - -
     - 0
     - -
     - `top_route_3.rst`_
   * - slice_signoff_15
     - ``frg_slice``
     - whole run with ``--record``, ``SIGNOFF PASS``; mutants 28 of 30, 17 of 20
     - +8.5
     - 0
     - +23.4 SS, +7.8 FF
     - -
     - 0
     - die 30,831 um2, 64.4%
     - `slice_signoff_15.rst`_
   * - planted_mutants_7
     - ``frg_slice`` (RTL)
     - thirteen planted patches on the RTL of ``919fd8e``: 12 fail, ``release_pick_unmasked`` passes (listed)
     - -
     - -
     - -
     - -
     - -
     - -
     - `planted_mutants_7.rst`_
   * - top_signoff_12
     - ``frg_top``
     - whole run with ``--record``, ``SIGNOFF OPEN`` on the listed goal alone; DRC and levels pass; mutants 29 of 30
     - +16.3
     - 0
     - +24.2 SS, +8.9 FF
     - -
     - 0 (702 windows)
     - die 346,715 um2
     - `top_signoff_12.rst`_
   * - flat_timing_9
     - both
     - flat timing of the eight slices with the top: ``PASS`` at SS and FF
     - +18.3
     - 0
     - +23.4 SS, +7.8 FF
     - -
     - -
     - -
     - `flat_timing_9.rst`_
   * - clock_arrival_4
     - both
     - clock arrival at SS, TT and FF: ``port_clocks: PASS``
     - -
     - -
     - -
     - -
     - -
     - -
     - `clock_arrival_4.rst`_
   * - handoff_9
     - both
     - hand-off views and their check: every port arc within 1.6 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - `handoff_9.rst`_
   * - own_checks_7
     - both
     - own checks on the layouts of ``919fd8e``
     - -
     - -
     - -
     - -
     - -
     - -
     - `own_checks_7.rst`_
   * - slice_mutants_16
     - ``frg_slice``
     - ``--only bench,mutants`` with ``e_successor_pairs``: 29 of 30, 18 of 20 (survivors 28 and 100 caught)
     - -
     - -
     - -
     - -
     - -
     - -
     - `slice_mutants_16.rst`_
.. _slice_place_1.rst: slice_place_1.rst
.. _top_place_1.rst: top_place_1.rst
.. _slice_place_2.rst: slice_place_2.rst
.. _top_place_2.rst: top_place_2.rst
.. _top_place_3.rst: top_place_3.rst
.. _slice_route_1.rst: slice_route_1.rst
.. _slice_signoff_1.rst: slice_signoff_1.rst
.. _top_route_1.rst: top_route_1.rst
.. _top_signoff_1.rst: top_signoff_1.rst
.. _slice_place_3.rst: slice_place_3.rst
.. _top_drc_1.rst: top_drc_1.rst
.. _top_ir_1.rst: top_ir_1.rst
.. _slice_signoff_2.rst: slice_signoff_2.rst
.. _top_setup_1.rst: top_setup_1.rst
.. _top_setup_2.rst: top_setup_2.rst
.. _slice_signoff_3.rst: slice_signoff_3.rst
.. _flat_timing_2.rst: flat_timing_2.rst
.. _top_signoff_2.rst: top_signoff_2.rst
.. _f7_timing_1.rst: f7_timing_1.rst
.. _flat_timing_3.rst: flat_timing_3.rst
.. _slice_signoff_4.rst: slice_signoff_4.rst
.. _slice_signoff_5.rst: slice_signoff_5.rst
.. _clean_checkout_1.rst: clean_checkout_1.rst
.. _handoff_2.rst: handoff_2.rst
.. _slice_signoff_6.rst: slice_signoff_6.rst
.. _top_record_1.rst: top_record_1.rst
.. _clock_arrival_1.rst: clock_arrival_1.rst
.. _planted_mutants_1.rst: planted_mutants_1.rst
.. _top_signoff_3.rst: top_signoff_3.rst
.. _handoff_3.rst: handoff_3.rst
.. _handoff_4.rst: handoff_4.rst
.. _planted_mutants_2.rst: planted_mutants_2.rst
.. _slice_signoff_7.rst: slice_signoff_7.rst
.. _top_record_2.rst: top_record_2.rst
.. _top_record_3.rst: top_record_3.rst
.. _pairs_growth_1.rst: pairs_growth_1.rst
.. _top_signoff_4.rst: top_signoff_4.rst
.. _slice_signoff_8.rst: slice_signoff_8.rst
.. _envelope_1.rst: envelope_1.rst
.. _slice_signoff_9.rst: slice_signoff_9.rst
.. _flat_timing_4.rst: flat_timing_4.rst
.. _top_signoff_5.rst: top_signoff_5.rst
.. _handoff_5.rst: handoff_5.rst
.. _envelope_2.rst: envelope_2.rst
.. _slice_signoff_10.rst: slice_signoff_10.rst
.. _own_checks_3.rst: own_checks_3.rst
.. _flat_timing_5.rst: flat_timing_5.rst
.. _top_signoff_8.rst: top_signoff_8.rst
.. _handoff_6.rst: handoff_6.rst
.. _planted_mutants_3.rst: planted_mutants_3.rst
.. _slice_signoff_11.rst: slice_signoff_11.rst
.. _envelope_3.rst: envelope_3.rst
.. _planted_mutants_4.rst: planted_mutants_4.rst
.. _slice_closure_1.rst: slice_closure_1.rst
.. _flat_timing_6.rst: flat_timing_6.rst
.. _own_checks_4.rst: own_checks_4.rst
.. _slice_signoff_12.rst: slice_signoff_12.rst
.. _top_partial_9.rst: top_partial_9.rst
.. _slice_signoff_13.rst: slice_signoff_13.rst
.. _top_signoff_10.rst: top_signoff_10.rst
.. _flat_timing_7.rst: flat_timing_7.rst
.. _clock_arrival_2.rst: clock_arrival_2.rst
.. _handoff_7.rst: handoff_7.rst
.. _own_checks_5.rst: own_checks_5.rst
.. _planted_mutants_5.rst: planted_mutants_5.rst
.. _slice_mutants_14.rst: slice_mutants_14.rst
.. _envelope_4.rst: envelope_4.rst
.. _envelope_5.rst: envelope_5.rst
.. _slice_signoff_14.rst: slice_signoff_14.rst
.. _top_route_2.rst: top_route_2.rst
.. _top_signoff_11.rst: top_signoff_11.rst
.. _planted_mutants_6.rst: planted_mutants_6.rst
.. _flat_timing_8.rst: flat_timing_8.rst
.. _clock_arrival_3.rst: clock_arrival_3.rst
.. _handoff_8.rst: handoff_8.rst
.. _own_checks_6.rst: own_checks_6.rst
.. _envelope_6.rst: envelope_6.rst
.. _slice_route_2.rst: slice_route_2.rst
.. _top_route_3.rst: top_route_3.rst
.. _slice_signoff_15.rst: slice_signoff_15.rst
.. _planted_mutants_7.rst: planted_mutants_7.rst
.. _top_signoff_12.rst: top_signoff_12.rst
.. _flat_timing_9.rst: flat_timing_9.rst
.. _clock_arrival_4.rst: clock_arrival_4.rst
.. _handoff_9.rst: handoff_9.rst
.. _own_checks_7.rst: own_checks_7.rst
.. _slice_mutants_16.rst: slice_mutants_16.rst
