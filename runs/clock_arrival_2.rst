Clock arrival at SS, TT and FF on the layouts of 139eaf4
========================================================

``make report-skew SKEW_CORNER=<corner> REPORT_THREADS=2`` for SS, TT and
FF, in the clean checkout of ``b4fd0d8`` on the layouts that it rebuilt
(those of ``139eaf4``, ``runs/slice_signoff_13.rst``): the routed netlist and
the flow's extraction of each level (``6_final.v``, ``6_final.spef``), mode
``func``. Arrival is the latency of a register's clock pin from the clock's
source, midway between early and late, in ps, with the SDC's driving cell
on the clock pin. The slice's registers inside the top are not counted at
the top (``frg_slice`` is left out as a block), nor the macros' pins. Every
run ended ``port_clocks: PASS``. The SS figures equal those of
``own_checks_4``.

.. list-table:: ``frg_top``, clock ``clk`` (17,558 registers)
   :header-rows: 1

   * - Corner
     - All registers, min to max (spread)
     - Mean
     - Registers that capture an input directly (1,033): spread, mean less the mean of all
     - Registers that launch an output directly (1,035): spread, mean less the mean of all
   * - SS
     - 483.6 to 527.5 (43.9)
     - 507.7
     - 29.2, -1.6
     - 22.9, +6.5
   * - TT
     - 367.6 to 398.1 (30.5)
     - 385.4
     - 19.3, -1.0
     - 15.5, +2.4
   * - FF
     - 303.0 to 330.0 (27.0)
     - 316.6
     - 14.0, -0.5
     - 11.1, -0.5

.. list-table:: ``frg_top``, clock ``pclk`` (59 registers)
   :header-rows: 1

   * - Corner
     - All registers, min to max (spread)
     - Mean
   * - SS
     - 61.5 to 62.6 (1.2)
     - 62.0
   * - TT
     - 45.3 to 46.4 (1.2)
     - 45.8
   * - FF
     - 35.8 to 37.0 (1.2)
     - 36.4

.. list-table:: ``frg_slice``, clock ``clk`` (15,403 registers)
   :header-rows: 1

   * - Corner
     - All registers, min to max (spread)
     - Mean
     - Registers that capture an input directly (3,130): spread, mean less the mean of all
     - Registers that launch an output directly (430): spread, mean less the mean of all
   * - SS
     - 292.4 to 323.7 (31.3)
     - 303.6
     - 21.9, +0.7
     - 28.8, +4.7
   * - TT
     - 216.2 to 241.5 (25.2)
     - 227.0
     - 20.0, -0.4
     - 23.8, +3.7
   * - FF
     - 172.1 to 195.0 (22.9)
     - 182.9
     - 18.6, -0.9
     - 20.9, +3.1

The hand-off Liberty views of ``handoff_7`` give the top's clock pins these
insertion delays (``min_clock_tree_path`` and ``max_clock_tree_path``,
rising edge, the first entry of each table, that is an ideal input edge
instead of the driving cell): ``clk`` 481.1 to 621.8 ps at SS, 369.1 to
467.6 ps at TT and 301.7 to 382.1 ps at FF, where the latest are the
registers inside the slices; ``pclk`` 44.3 to 48.6, 33.9 to 37.2 and 28.1
to 30.9 ps.
