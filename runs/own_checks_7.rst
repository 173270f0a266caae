Own checks on the layouts of 919fd8e
====================================

The project's own checks and reports on the layouts of
``slice_signoff_15`` and ``top_signoff_12`` (slice DEF written at 13:51,
top at 14:03 on 27 December). Each line is from the make target's own
output. The IR split, the flat timing and the known risks read the
outputs of both whole runs (``build/signoff/frg_slice`` and
``build/signoff/frg_top`` linked to them).

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Check
     - Result
     - Target
   * - Equivalence of the placed slice and the RTL
     - ``Verdict: EQUIVALENT (exit 0)`` on the netlist of global placement,
       scan_en held at 0, ten macros compared at their pins, four threads
     - ``make equiv-slice PNR_THREADS=4``, on the existing placement
   * - Scan shift through the routed slice
     - ``SCAN SHIFT PASS, 8 chains, 2050 cycles``, 1,921 or 1,922 flops
       and one lockup latch a chain, every flop value probed
     - ``make scan-shift-slice``
   * - Scan shift through the routed top with its eight slices
     - ``SCAN SHIFT PASS, 9 chains, 17698 cycles`` (eight chains of 17,562
       to 17,570 flops through the slices, and the band's chain of 53)
     - ``make scan-shift-top``
   * - Clock arrival behind the ports, SS, TT and FF
     - ``port_clocks: PASS`` at every corner (``runs/clock_arrival_4.rst``)
     - ``make report-skew``
   * - Static IR drop of both levels against 3%
     - VDD 0.693% + 1.664% = 2.356%, VSS 0.681% + 1.721% = 2.401%,
       ``ir_split: PASS``
     - ``make report-ir``
   * - No 256-word memory in either GDS
     - ``check_macro_depth: PASS (2 files, no 256-word macro)``
     - ``make report-macros-gds``
   * - SLVT share, at most 32% a level
     - slice 20,012 of 110,736 cells (18.1%), top 20,602 of 114,843
       (17.9%), ``slvt_share: PASS``
     - ``make report-slvt``
   * - Utilization and channels
     - slice logic cells over the core less macros 59.0%, ``utilization:
       FAIL 59.0% is more than 3 points from 54%`` (listed); widest top
       channel 6.156 µm against 12, ``channels: PASS``
     - ``make report-utilization``
   * - Floorplan of the placed slice
     - ``FAIL utilization: 60.5% of 29978 um2 (target 54% within 3
       points)``, every other rule ok (listed in ``signoff/pending``)
     - ``make check-floorplan-slice``
   * - Flat timing, all eight slices with the top
     - ``flat_timing: PASS`` at SS and FF (``runs/flat_timing_9.rst``)
     - ``make report-flat-timing``
   * - Hand-off views and their check
     - see ``runs/handoff_9.rst``
     - ``make handoff``, ``make handoff-check``
   * - Known risks
     - ``known_risks_5`` (``doc/known_risks.rst``)
     - ``make report-known-risks``

The top's SLVT share rose from 12.6% to 17.9% and the slice's from 16.6%
to 18.1%. ``make reports-test`` ended ``reports-test: every report fails
on its bad inputs``.
