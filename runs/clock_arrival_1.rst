Clock arrival at SS, TT and FF on the candidate layouts
=======================================================

``make report-skew SKEW_CORNER=<corner> REPORT_THREADS=2`` for SS, TT and
FF, in the clean checkout of ``1d17f4b`` on the layouts that it rebuilt
(those of ``82df347``): the routed netlist and the flow's extraction of each
level (``6_final.v``, ``6_final.spef``), mode ``func``. Arrival is the
latency of a register's clock pin from the clock's source, midway between
early and late, in ps, with the SDC's driving cell on the clock pin. The
slice's registers inside the top are not counted at the top (``frg_slice``
is left out as a block), nor the macros' pins. Every run ended
``port_clocks: PASS``. The SS figures equal those of ``own_checks_f7``.

.. list-table:: ``frg_top``, clock ``clk`` (17,558 registers)
   :header-rows: 1

   * - Corner
     - All registers, min to max (spread)
     - Mean
     - Registers that capture an input directly (1,033): spread, mean less the mean of all
     - Registers that launch an output directly (1,035): spread, mean less the mean of all
   * - SS
     - 502.0 to 541.8 (39.8)
     - 520.2
     - 33.0, +0.3
     - 28.1, -10.7
   * - TT
     - 386.0 to 412.1 (26.2)
     - 398.5
     - 19.0, -0.7
     - 16.4, -6.0
   * - FF
     - 317.4 to 339.4 (22.0)
     - 329.3
     - 12.9, -1.1
     - 10.6, -3.1

.. list-table:: ``frg_top``, clock ``pclk`` (59 registers)
   :header-rows: 1

   * - Corner
     - All registers, min to max (spread)
     - Mean
   * - SS
     - 63.3 to 64.3 (1.1)
     - 63.8
   * - TT
     - 46.8 to 47.9 (1.1)
     - 47.4
   * - FF
     - 37.0 to 38.3 (1.2)
     - 37.7

.. list-table:: ``frg_slice``, clock ``clk`` (14,230 registers)
   :header-rows: 1

   * - Corner
     - All registers, min to max (spread)
     - Mean
     - Registers that capture an input directly (3,118): spread, mean less the mean of all
     - Registers that launch an output directly (430): spread, mean less the mean of all
   * - SS
     - 283.4 to 320.8 (37.4)
     - 294.7
     - 24.5, +5.7
     - 26.3, +9.6
   * - TT
     - 208.6 to 243.0 (34.4)
     - 220.1
     - 24.6, +4.0
     - 26.1, +9.3
   * - FF
     - 165.9 to 198.9 (33.0)
     - 177.5
     - 24.6, +2.9
     - 26.1, +9.1

The hand-off Liberty views of ``handoff_2`` give the top's clock pins
these insertion delays (``min_clock_tree_path`` and ``max_clock_tree_path``,
rising edge, the first entry of each table, that is an ideal input edge
instead of the driving cell): ``clk`` 508.6 to 640.5 ps at SS, 389.4 to
493.0 ps at TT and 320.5 to 410.6 ps at FF, where the latest are the
registers inside the slices; ``pclk`` 45.8 to 50.3, 35.2 to 38.7 and 29.1
to 32.1 ps.
