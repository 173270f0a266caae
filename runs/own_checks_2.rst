Own checks on the layouts with the seven-entry queue
====================================================

The project's own reports, run in the clean checkout at ``4757a60`` on the
layouts built there (slice DEF written at 04:27, top at 04:31 on 26
December). Each line is from the make target's own output.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Check
     - Result
     - Target
   * - Equivalence of the slice's placed netlist with the RTL
     - ``Verdict: EQUIVALENT (exit 0)``, registers free, ``scan_en`` held
       at 0, ten macros compared at their pins; on its changed-gate case
       ``Verdict: NOT-EQUIVALENT (exit 1)``
     - ``make equiv-slice``, ``make equiv-slice-test``
   * - Flat timing, all eight slices with the top, SS and FF
     - setup +35.0 ps, hold +23.9 ps at SS; hold +8.2 ps at FF; no failing
       endpoint (``runs/flat_timing_4.rst``)
     - ``make report-flat-timing``
   * - Reset tree, worst path from ``u_reset_control`` to the nine tree
       registers, routed top at SS with placement-estimated wires
     - +315.8 ps of setup, ``root_reset_n`` to ``u_edge7.slice_reset_n``,
       12 cells (11 buffers), 381.6 µm of wire; every kind of the path
       report met (setup +27.9 ps, hold +28.9 ps on this estimate)
     - ``make top-timing TOP_TIMING_STAGE=6_final`` (``reset_tree``)
   * - Utilization and channels
     - slice: logic cells 56.1% of the core less macros (target 54% within
       3 points), PASS; top: seven channels of 6.156 µm (limit 12), die
       891.756 × 386.640 µm, 2.31:1, band of 79.920 µm, PASS
     - ``make report-utilization``
   * - SLVT share
     - slice 10.5% of 104,879 cells, top 18.5% of 115,958 (limit 32%), PASS
     - ``make report-slvt``

Not run on these layouts: the scan shift of the routed top, the clock
arrival behind the ports, the GDS memory check and the IR split (``runs/own_checks_f7.rst`` has them on the
layouts of release 1.0). The sign-off runs check equivalence of the RTL
with the netlists themselves (``equiv``, ``slice_signoff_9``).
