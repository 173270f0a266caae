Hand-off views of the rebuilt layouts of 139eaf4
================================================

In the clean checkout on the layouts rebuilt from the sources of
``139eaf4`` (``runs/slice_signoff_13.rst``): ``make handoff`` at ``703378b``
(whose make file names the runs ``slice_signoff_13`` and ``top_signoff_10``),
the slice's views from the SPEF of ``slice_signoff_13`` and the top's from
that of ``top_signoff_10``, linked as ``build/signoff/frg_slice`` and
``build/signoff/frg_top``. The slice's views were written while
``top_signoff_10`` ran, and the top's once its parasitics were out. Then
``make handoff-timing-<level>-<corner>`` for both levels and all three
corners, ``make handoff-check-views`` and ``make handoff-check-test`` with
``HANDOFF_REPORTS="frg_slice=build/signoff/frg_slice_13/report.json
frg_top=build/signoff/frg_top_10/report.json"``. The manifest was written
again at ``33f6e0d`` with a clean tree and lists the same 30 files and
checksums; it is ``runs/handoff/MANIFEST.txt``.

::

  frg_slice_slow.lib: 2340 port arcs compared, worst difference 0.9 ps, 0 beyond 15 ps
  frg_slice_typical.lib: 2340 port arcs compared, worst difference -0.6 ps, 0 beyond 15 ps
  frg_slice_fast.lib: 2340 port arcs compared, worst difference -0.5 ps, 0 beyond 15 ps
  frg_top_slow.lib: 12204 port arcs compared, worst difference 1.8 ps, 0 beyond 15 ps
  frg_top_typical.lib: 12204 port arcs compared, worst difference 1.0 ps, 0 beyond 15 ps
  frg_top_fast.lib: 12204 port arcs compared, worst difference 1.0 ps, 0 beyond 15 ps
  PASS size frg_slice: 105.732 by 291.600 um in the LEF and the GDS
  PASS pins frg_slice: 1184 signal pins, every one a port of the netlist (1184 ports)
  PASS size frg_top: 891.756 by 386.640 um in the LEF and the GDS
  PASS pins frg_top: 6173 signal pins, every one a port of the netlist (6173 ports)
  PASS signoff frg_slice: the gds is the one its sign-off run checked
  PASS signoff frg_slice: the def is the one its sign-off run checked
  PASS signoff frg_top: the gds is the one its sign-off run checked
  PASS signoff frg_top: the def is the one its sign-off run checked
  build/handoff/MANIFEST.txt: 30 files, 0 failures
  FAIL size: build/handoff/check/frg_top_wide.lef gives 900.000 by 386.640 um, the GDS top cell is 891.756 by 386.640 um
  handoff-check refused the wide abstract

The last two lines are ``handoff-check-test``, which must refuse an
abstract wider than its layout.

The slice origins in the top's DEF and the macro positions in the slice's
DEF equal those that ``doc/integration.rst`` gives. The insertion delays of
the top's clock pins in these Liberty views are in
``runs/clock_arrival_2.rst``.
