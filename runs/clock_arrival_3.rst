Clock arrival at SS, TT and FF on the layouts of b70e8fd
========================================================

``make report-skew SKEW_CORNER=<corner> REPORT_THREADS=2`` for SS, TT and
FF on the layouts of ``slice_signoff_14`` and ``top_signoff_11``: the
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
     - 589.8 to 654.1 (64.2)
     - 629.3
     - 25.4, +6.9
     - 55.9, -5.4
   * - TT
     - 461.4 to 521.0 (59.6)
     - 498.5
     - 17.8, +9.5
     - 51.7, -7.0
   * - FF
     - 385.7 to 443.3 (57.5)
     - 422.4
     - 18.0, +11.4
     - 49.9, -8.4

.. list-table:: ``frg_top``, clock ``pclk`` (59 registers)
   :header-rows: 1

   * - Corner
     - All registers, min to max (spread)
     - Mean
   * - SS
     - 68.1 to 70.2 (2.1)
     - 69.0
   * - TT
     - 50.9 to 53.1 (2.2)
     - 51.8
   * - FF
     - 40.8 to 43.2 (2.4)
     - 41.8

.. list-table:: ``frg_slice``, clock ``clk`` (15,375 registers)
   :header-rows: 1

   * - Corner
     - All registers, min to max (spread)
     - Mean
     - Registers that capture an input directly (3,130): spread, mean less the mean of all
     - Registers that launch an output directly (430): spread, mean less the mean of all
   * - SS
     - 288.7 to 340.7 (52.1)
     - 300.7
     - 52.1, +3.4
     - 21.2, +4.5
   * - TT
     - 212.4 to 253.2 (40.8)
     - 224.1
     - 40.8, +1.8
     - 20.0, +3.3
   * - FF
     - 168.6 to 204.0 (35.4)
     - 180.3
     - 35.4, +1.1
     - 19.2, +2.7

The top's tree now reaches its registers about 120 ps later at SS than on
the layouts of ``139eaf4`` (mean 507.7 ps); its cause was not examined.
Timing counts from the mean, so the budgets keep their meaning. The
hand-off Liberty views of ``handoff_8`` give the top's clock pins these
insertion delays (``min_clock_tree_path`` and ``max_clock_tree_path``,
rising edge, at the smallest input slew):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` (ps)
     - ``pclk`` (ps)
   * - SS
     - 568 to 728
     - 50 to 55
   * - TT
     - 445 to 571
     - 38 to 43
   * - FF
     - 369 to 481
     - 32 to 36
