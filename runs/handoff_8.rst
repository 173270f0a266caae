Hand-off views of the layouts of b70e8fd
========================================

``make handoff`` on the layouts of ``slice_signoff_14`` and
``top_signoff_11`` (``mk/handoff.mk`` names those runs), the slice's views
from the SPEF of ``slice_signoff_14`` and the top's from that of
``top_signoff_11``, linked as ``build/signoff/frg_slice`` and
``build/signoff/frg_top``. The slice's views were written while
``top_signoff_11`` ran, and the top's once its parasitics were out. Then
``make handoff-timing-<level>-<corner>`` for both levels and all three
corners, ``make handoff-check-views`` and ``make handoff-check-test`` with
``HANDOFF_REPORTS="frg_slice=build/signoff/frg_slice_14/report.json
frg_top=build/signoff/frg_top_11/report.json"``. The manifest was written
again with a clean tree once these records were committed and is
``runs/handoff/MANIFEST.txt``.

::

  frg_slice_slow.lib: 2340 port arcs compared, worst difference 1.0 ps, 0 beyond 15 ps
  frg_slice_typical.lib: 2340 port arcs compared, worst difference -0.7 ps, 0 beyond 15 ps
  frg_slice_fast.lib: 2340 port arcs compared, worst difference 0.6 ps, 0 beyond 15 ps
  frg_top_slow.lib: 12204 port arcs compared, worst difference 1.7 ps, 0 beyond 15 ps
  frg_top_typical.lib: 12204 port arcs compared, worst difference 1.4 ps, 0 beyond 15 ps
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
abstract wider than its layout. The slice's abstract is the same as that
of ``handoff_7``; the top's is 2.16 µm taller.
