Own checks on the layouts of b70e8fd
====================================

The project's own checks and reports on the layouts of
``slice_signoff_14`` and ``top_signoff_11`` (slice DEF written at 07:36,
top at 09:14 on 27 December). Each line is from the make target's own
output. The IR split reads the reports of both whole runs.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Check
     - Result
     - Target
   * - Equivalence of the placed slice and the RTL
     - ``Verdict: EQUIVALENT (exit 0)`` on the netlist of global placement,
       scan_en held at 0, ten macros compared at their pins, four threads;
       ``equiv-slice-test`` found the changed gate (``NOT-EQUIVALENT (exit
       1)``)
     - ``make equiv-slice``, four threads, on the existing placement
   * - Scan shift through the routed slice
     - ``SCAN SHIFT PASS, 8 chains, 2050 cycles``, 1,921 or 1,922 flops
       and one lockup latch a chain, every flop value probed
     - ``make scan-shift-slice``
   * - Scan shift through the routed top with its eight slices
     - ``SCAN SHIFT PASS, 9 chains, 17698 cycles`` (eight chains of 17,562
       to 17,570 flops through the slices, and the band's chain of 53)
     - ``make scan-shift-top``
   * - Clock arrival behind the ports, SS, TT and FF
     - ``port_clocks: PASS`` at every corner (``runs/clock_arrival_3.rst``)
     - ``make report-skew``
   * - Static IR drop of both levels against 3%
     - VDD 0.702% + 1.635% = 2.338%, VSS 0.680% + 1.672% = 2.352%,
       ``ir_split: PASS``
     - ``make report-ir``
   * - No 256-word memory in either GDS
     - ``check_macro_depth: PASS (2 files, no 256-word macro)``
     - ``make report-macros-gds``
   * - SLVT share, at most 32% a level
     - slice 18,519 of 111,429 cells (16.6%), top 15,634 of 124,353
       (12.6%), ``slvt_share: PASS``
     - ``make report-slvt``
   * - Utilization and channels
     - slice logic cells over the core less macros 59.1%, ``utilization:
       FAIL 59.1% is more than 3 points from 54%`` (listed); widest top
       channel 6.156 µm against 12, ``channels: PASS``
     - ``make report-utilization``
   * - Floorplan of the placed slice
     - ``FAIL utilization: 60.5% of 29978 um2 (target 54% within 3
       points)``, every other rule ok (listed in ``signoff/pending``)
     - ``make check-floorplan-slice``
   * - Flat timing, all eight slices with the top
     - ``flat_timing: FAIL negative slack at SS`` (-1.2 ps on one
       pass-through output), ``PASS`` at FF (``runs/flat_timing_8.rst``),
       listed
     - ``make report-flat-timing``
   * - Hand-off views and their check
     - 30 files, every port arc within 1.7 ps (``runs/handoff_8.rst``)
     - ``make handoff``, ``make handoff-check``
   * - Known risks
     - ``known_risks_4`` (``doc/known_risks.rst``)
     - ``make report-known-risks``

The top's SLVT share rose from 3.8% to 12.6% with the high-effort closing
ECO passes. ``make reports-test`` ended ``reports-test: every report fails
on its bad inputs``.
