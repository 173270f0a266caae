Own checks on the layouts with the F7 wait
==========================================

The project's own checks, run on the layouts of ``f7_timing_1`` (commit
``82df347``; the RTL is that of ``f12b66e``, and nothing in the RTL, the
constraints or the flow's settings changed up to ``6fb33cb``). Each line
below is from the make target's own output.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Check
     - Result
     - Target
   * - Scan shift of the routed top with eight routed slices
     - ``SCAN SHIFT PASS, 9 chains, 16554 cycles``. Chains 0 to 7: 16,418
       to 16,426 flops and 8 lockup latches each, ``scan_out`` true;
       chain 8 (the band's own segment): 53 flops, ``scan_out`` inverted.
       Every chain of the stitch reports passed.
     - ``make scan-shift-top``
   * - Equivalence of the slice's placed netlist with the RTL
     - ``Verdict: EQUIVALENT (exit 0)``, registers free, ``scan_en`` held
       at 0, ten macros compared at their pins. The reference's x sources
       (``x Const``, ``x Index``) are taken as don't care, as
       ``tools/README.rst`` states.
     - ``make equiv-slice``
   * - Flat timing, all eight slices with the top, SS and FF
     - setup +49.5 ps, hold +16.7 ps at SS; hold +8.6 ps at FF; no failing
       endpoint (``flat_timing_3.rst``)
     - ``make report-flat-timing``
   * - Utilization and channels
     - slice: logic cells 51.2% of the core less macros (target 54% within
       3 points), PASS; top: seven channels of 6.156 µm (limit 12), die
       891.756 × 386.640 µm, 2.31:1, band of 79.920 µm, PASS
     - ``make report-utilization``
   * - SLVT share
     - slice 9.9% of 93,713 cells, top 21.2% of 106,834 (limit 32%), PASS
     - ``make report-slvt``
   * - Clock arrival behind the ports at SS
     - slice: 14,230 registers from 283.4 to 320.8 ps (spread 37.4);
       inputs' registers +5.7 ps and outputs' +9.6 ps from the mean. Top:
       17,558 registers from 502.0 to 541.8 ps; inputs' +0.3, outputs'
       -10.7 ps. PASS
     - ``make report-skew``
   * - No 256-word memory in the GDS
     - both levels' GDS, no withdrawn name or outline, PASS
     - ``make report-macros-gds``
   * - Four-state reset check, both levels
     - PASS on the RTL of ``f12b66e`` (previous session's run, not
       repeated)
     - ``make reset-x-slice reset-x-top``

``make equiv-slice-test`` changes one gate of the same placed netlist
(``tests/cases/equiv_slice_mutation.sed``) and gave ``Verdict:
NOT-EQUIVALENT (exit 1)``, as it should.

Not repeated on these layouts: the bad-input runs ``scan-shift-test``,
``scan-shift-top-test`` and ``report-flat-timing-test``, which failed as
they should on the previous layouts (``top_scan_1.rst``,
``flat_timing_2.rst``).
