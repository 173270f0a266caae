Own checks on the layouts with releases in queue order
======================================================

The project's own checks and reports, run in the working checkout at
``6c39444`` on the layouts built there from its sources (slice DEF written
at 20:14, top at 20:21 on 26 December; ``139eaf4`` gives the same
netlists). Each line is from the make target's own output.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Check
     - Result
     - Target
   * - Clock arrival behind the ports, SS, extracted wires
     - slice: 15,403 registers at 292.4 to 323.7 ps; input registers +0.7
       ps and output registers +4.7 ps from the mean. Top, ``clk``: 17,558
       registers at 483.6 to 527.5 ps; input registers -1.6 ps, output
       registers +6.5 ps from the mean. ``port_clocks: PASS``
     - ``make report-skew``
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
     - ``flat_timing: PASS`` at SS and FF (``runs/flat_timing_6.rst``)
     - ``make report-flat-timing``

Not run on these layouts: the equivalence proof of the placed slice
(``make equiv-slice``; the sign-off command's ``equiv`` and ``rtl`` checks
passed in ``slice_signoff_12``), the scan shift simulations of both levels
(``make scan-shift-slice``, ``make scan-shift-top``), the known-risk
reports and the hand-off views. The clock-arrival figures replace those of
``own_checks_3``; the others there belong to the layouts of ``66a9cc0``.
