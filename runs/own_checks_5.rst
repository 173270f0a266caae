Own checks on the rebuilt layouts of 139eaf4
============================================

The project's own checks and reports, run in the clean checkout of
``b4fd0d8`` on the layouts rebuilt there (slice DEF written at 01:02, top at
01:09 on 27 December, ``runs/slice_signoff_13.rst``). Each line is from
the make target's own output. The IR split reads the reports of
``slice_signoff_13`` and ``top_signoff_10``.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Check
     - Result
     - Target
   * - Equivalence of the placed slice and the RTL
     - ``Verdict: EQUIVALENT (exit 0)`` on the netlist of global placement
       (``3_3_place_gp``), scan_en held at 0, ten macros compared at their
       pins, 27 s at four threads
     - ``make equiv-slice EQCHECK_THREADS=4 EQCHECK_SLICE_BUILD=``
   * - Scan shift through the routed slice
     - ``SCAN SHIFT PASS, 8 chains, 2054 cycles``, 1,925 or 1,926 flops
       and one lockup latch a chain, every flop value probed
     - ``make scan-shift-slice``
   * - Scan shift through the routed top with its eight slices
     - ``SCAN SHIFT PASS, 9 chains, 17730 cycles`` (eight chains of 17,602
       flops through the slices, and the band's chain of 53), 18 min
     - ``make scan-shift-top``
   * - Clock arrival behind the ports, SS, TT and FF
     - ``port_clocks: PASS`` at every corner (``runs/clock_arrival_2.rst``)
     - ``make report-skew``
   * - Static IR drop of both levels against 3%
     - VDD 0.693% + 1.390% = 2.084%, VSS 0.681% + 1.550% = 2.230%,
       ``ir_split: PASS``
     - ``make report-ir``
   * - No 256-word memory in either GDS
     - ``check_macro_depth: PASS (2 files, no 256-word macro)``
     - ``make report-macros-gds``
   * - SLVT share, at most 32% a level
     - slice 19,141 of 110,773 cells (17.3%), top 4,179 of 108,656 (3.8%),
       ``slvt_share: PASS``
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
     - ``flat_timing: PASS`` at SS and FF (``runs/flat_timing_7.rst``)
     - ``make report-flat-timing``
   * - Hand-off views and their check
     - 30 files, every port arc within 1.8 ps (``runs/handoff_7.rst``)
     - ``make handoff``, ``make handoff-check``
   * - Known risks
     - ``known_risks_3`` (``doc/known_risks.rst``)
     - ``make report-known-risks``

Every figure that ``own_checks_4`` also gives is the same here. ``make
reports-test`` ended ``reports-test: every report fails on its bad
inputs``.
