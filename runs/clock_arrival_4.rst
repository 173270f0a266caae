Clock arrival at SS, TT and FF on the layouts of 919fd8e
========================================================

``make report-skew SKEW_CORNER=<corner> REPORT_THREADS=2`` for SS, TT and
FF on the layouts of ``slice_signoff_15`` and ``top_signoff_12``: the
routed netlist and the flow's extraction of each level, mode ``func``.
Arrival is the latency of a register's clock pin from the clock's source,
midway between early and late, in ps. The slice's registers inside the top
are not counted at the top, nor the macros' pins. Every run ended
``port_clocks: PASS``.

.. list-table:: ``frg_top``, clock ``clk`` (17,558 registers)
   :header-rows: 1

   * - Corner
     - All registers, min to max (spread)
     - Mean
     - Registers that capture an input directly (1,033): spread, mean less the mean of all
     - Registers that launch an output directly (1,035): spread, mean less the mean of all
   * - SS
     - 540.0 to 580.6 (40.6)
     - 566.4
     - 27.8, -3.5
     - 12.4, +7.6
   * - TT
     - 413.7 to 444.1 (30.5)
     - 433.2
     - 20.8, -0.9
     - 12.4, +4.0
   * - FF
     - 339.1 to 368.6 (29.5)
     - 357.1
     - 18.2, +0.5
     - 14.4, +2.4

.. list-table:: ``frg_top``, clock ``pclk`` (59 registers)
   :header-rows: 1

   * - Corner
     - All registers, min to max (spread)
     - Mean
   * - SS
     - 70.3 to 71.5 (1.1)
     - 70.9
   * - TT
     - 51.6 to 53.1 (1.4)
     - 52.3
   * - FF
     - 40.8 to 42.4 (1.6)
     - 41.6

.. list-table:: ``frg_slice``, clock ``clk`` (15,375 registers)
   :header-rows: 1

   * - Corner
     - All registers, min to max (spread)
     - Mean
     - Registers that capture an input directly (3,130): spread, mean less the mean of all
     - Registers that launch an output directly (430): spread, mean less the mean of all
   * - SS
     - 295.8 to 348.6 (52.9)
     - 308.0
     - 52.2, +2.1
     - 25.8, +5.8
   * - TT
     - 219.1 to 260.7 (41.6)
     - 230.7
     - 41.6, +0.9
     - 21.1, +3.8
   * - FF
     - 172.5 to 210.8 (38.4)
     - 186.6
     - 38.4, +0.4
     - 21.7, +2.4

The top's tree reaches its registers 62.9 ps earlier at SS than on the
layouts of ``b70e8fd`` (mean 629.3 ps, ``runs/clock_arrival_3.rst``) and
58.7 ps later than on those of ``139eaf4`` (507.7 ps), with a spread of
40.6 ps against 64.2; the cause of either move was not examined. Timing
counts from the mean, so the budgets keep their meaning.
