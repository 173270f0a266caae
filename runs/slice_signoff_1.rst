Slice sign-off, first whole run
===============================

``signoff run signoff/frg_slice.toml -j 4 --record`` on the layout of
``slice_route_1``, 37 minutes. Verdict: **SIGNOFF PASS**, 27 checks passed
and the rest not applicable (``runs/signoff/frg_slice_1.txt``). The figures
went into ``runs/signoff.csv``.

Two earlier whole runs on trial layouts of the same pass failed. The first
failed ``equiv``, ``rtl`` and ``clocks`` on the memory clock pins, the second
``slack`` on 1,440 hold misses at FF from the port reference picked before
any wire was estimated; ``slice_route_1.rst`` gives the causes and fixes. A
third, on this layout, failed only the bench's ``resets`` run, while that
run's new exact check of the ``l2_up`` release was being written, and the
checks that repeat it (``coverage``, ``mutants``, ``gatesim``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +1.8 / +61.6 / +92.8 ps
   * - Hold slack, func, SS / TT / FF
     - +18.2 / +10.4 / +5.9 ps
   * - Clock latency, skew, slew at TT
     - 297 ps, 36 ps, 25.6 ps
   * - Skew at the port registers
     - 18.8 ps
   * - Cells: synthesis, placed
     - 60,348; 77,367 with taps, buffers and the tree
   * - Utilization (sign-off's count)
     - 57.7%
   * - Router violations, wire length
     - 0; 737 mm
   * - Power (workload), of it the memories
     - 75.8 mW; 44.8 mW (10 x 1.5 mW a memory plus their pins)
   * - Static IR drop
     - 0.72% (5.0 mV), fed over the M7 pins
   * - Coverage, mutants
     - 100% lines and branches; 29 of 30 and 18 of 20

The memory is modelled by a typical-only view with 10% derates, so the
paths through it are estimates. The setup margin at SS is thin (1.8 ps),
and flat timing of the top (``make report-flat-timing-halves``) read hold
inside the slice 2 to 8 ps worse than the slice alone.
