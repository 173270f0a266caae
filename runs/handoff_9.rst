Hand-off views of the layouts of 919fd8e
========================================

``make handoff`` on the layouts of ``slice_signoff_15`` and
``top_signoff_12`` (``mk/handoff.mk`` names those runs), the slice's views
from the SPEF of ``slice_signoff_15`` and the top's from that of
``top_signoff_12``, linked as ``build/signoff/frg_slice`` and
``build/signoff/frg_top``. The slice's views were written while
``top_signoff_12`` ran, and the top's once it had ended. Then ``make
handoff-check`` and ``make handoff-check-test`` with
``HANDOFF_REPORTS="frg_slice=build/signoff/frg_slice_15/report.json
frg_top=build/signoff/frg_top_12/report.json"``, and ``make
handoff-check-views`` once more with the same reports for its lines below.
The manifest was written again with a clean tree at ``26832fb``, once
these records were committed, and is ``runs/handoff/MANIFEST.txt``.

::

  frg_slice_slow.lib: 2340 port arcs compared, worst difference -0.7 ps, 0 beyond 15 ps
  frg_slice_typical.lib: 2340 port arcs compared, worst difference 0.6 ps, 0 beyond 15 ps
  frg_slice_fast.lib: 2340 port arcs compared, worst difference 0.5 ps, 0 beyond 15 ps
  frg_top_slow.lib: 12204 port arcs compared, worst difference 1.6 ps, 0 beyond 15 ps
  frg_top_typical.lib: 12204 port arcs compared, worst difference 1.3 ps, 0 beyond 15 ps
  frg_top_fast.lib: 12204 port arcs compared, worst difference 1.1 ps, 0 beyond 15 ps
  PASS size frg_slice: 105.732 by 291.600 um in the LEF and the GDS
  PASS pins frg_slice: 1184 signal pins, every one a port of the netlist (1184 ports)
  PASS size frg_top: 891.756 by 388.800 um in the LEF and the GDS
  PASS pins frg_top: 6173 signal pins, every one a port of the netlist (6173 ports)
  PASS signoff frg_slice: the gds is the one its sign-off run checked
  PASS signoff frg_slice: the def is the one its sign-off run checked
  PASS signoff frg_top: the gds is the one its sign-off run checked
  PASS signoff frg_top: the def is the one its sign-off run checked
  build/handoff/MANIFEST.txt: 30 files, 0 failures
  FAIL size: build/handoff/check/frg_top_wide.lef gives 900.000 by 388.800 um, the GDS top cell is 891.756 by 388.800 um
  handoff-check refused the wide abstract

The last two lines are ``handoff-check-test``, which must refuse an
abstract wider than its layout. Both abstracts are the same size as those
of ``handoff_8``, and the slice's LEF is the same byte for byte.

The top's hand-off Liberty gives its clock pins these insertion delays
(``min_clock_tree_path`` and ``max_clock_tree_path``, rising edge, at the
smallest input slew):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` (ps)
     - ``pclk`` (ps)
   * - SS
     - 545 to 699
     - 54 to 58
   * - TT
     - 421 to 531
     - 41 to 45
   * - FF
     - 346 to 435
     - 33 to 37
