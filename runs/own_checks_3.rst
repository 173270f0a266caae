Own checks on the layouts with the release candidate taken at the grant
=======================================================================

The project's own checks and reports, run in the clean checkout at
``da948bc`` and ``0b86b8c`` (neither changes the RTL, constraints or flow of
``66a9cc0``) on the layouts built there from the sources of ``66a9cc0``
(slice DEF written at 09:21, top at 09:26 on 26 December). Each line is
from the make target's own output.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Check
     - Result
     - Target
   * - Equivalence of the slice's placed netlist with the RTL
     - ``Verdict: EQUIVALENT (exit 0)``, registers free, ``scan_en`` held
       at 0, ten macros compared at their pins; on its changed-gate case
       ``Verdict: NOT-EQUIVALENT (exit 1)``, ``found the changed gate``
     - ``make equiv-slice``, ``make equiv-slice-test``
   * - Scan shift of the routed slice
     - ``SCAN SHIFT PASS, 8 chains, 2017 cycles``: 1,888 or 1,889 flops and
       one lockup latch a chain, every flop value probed
     - ``make scan-shift-slice``
   * - Scan shift of the routed top with the slices' routed netlists
     - ``SCAN SHIFT PASS, 9 chains, 17434 cycles``: chains 0 to 7 of 17,298
       or 17,306 flops and eight lockup latches each, chain 8 of the band's
       53 flops
     - ``make scan-shift-top``
   * - Clock arrival behind the ports, SS, extracted wires
     - slice: 15,107 registers at 291.9 to 318.8 ps; input registers +2.3
       ps and output registers +4.7 ps from the mean. Top, ``clk``: 17,558
       registers at 473.7 to 501.1 ps; input registers -5.8 ps, output
       registers -0.6 ps from the mean. ``port_clocks: PASS``
     - ``make report-skew``
   * - No 256-word memory in either GDS
     - ``check_macro_depth: PASS (2 files, no 256-word macro)``
     - ``make report-macros-gds``
   * - Utilization and channels
     - slice: logic cells 55.8% of the core less macros after routing
       (target 54% within 3 points); top: seven channels of 6.156 µm (limit
       12), die 891.756 × 386.640 µm, 2.31:1, band of 79.920 µm,
       ``channels: PASS``
     - ``make report-utilization``
   * - Floorplan check of the placed slice
     - ``FAIL utilization: 57.9% of 29978 um2 (target 54% within 3
       points)``, every other item ok; the listed miss of
       ``signoff/pending``
     - ``make check-floorplan-slice``
   * - SLVT share
     - slice 14.4% of 104,285 cells, top 17.8% of 122,847 (limit 32%),
       ``slvt_share: PASS``
     - ``make report-slvt``
   * - Path kinds of the routed top, SS, placement-estimated wires
     - reset tree +277.0 ps (``root_reset_n`` to ``u_edge0``, 12 cells,
       392.0 µm of wire); every kind met but ``link_rx_broadcast``, -4.2 ps
       on this estimate (``u_link_rx.u_link1.remaining[0]`` to
       ``u_slice0/rx_valid[1]``, 456.5 µm); hold +25.5 ps. The sign-off run
       times the same top from its own extraction
       (``top_signoff_8``).
     - ``make top-timing TOP_TIMING_STAGE=6_final``

The strict parse (``make lint-strict``: ``PASS frg_top frg_slice``) and the
L2 budget check (``make budget-check``: 400 ps against 400 ps, both
directions) ran in the working checkout on the same RTL and configuration.
