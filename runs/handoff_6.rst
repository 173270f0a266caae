Hand-off views of the layouts with the release candidate taken at the grant
===========================================================================

In the clean checkout on the layouts built from the sources of ``66a9cc0``:
``make handoff HANDOFF_SOURCES="frg_slice=slice_signoff_10:66a9cc0
frg_top=top_signoff_8:66a9cc0"`` at ``0b86b8c`` (the slice's views from the
SPEF of ``slice_signoff_10``, the top's from that of ``top_signoff_8``,
linked as ``build/signoff/frg_slice`` and ``build/signoff/frg_top``; the
manifest says "with local changes", which were the renewed rows of
``runs/signoff.csv`` in that checkout), then ``make -j3 handoff-check
HANDOFF_REPORTS="frg_slice=build/signoff/frg_slice_10/report.json
frg_top=build/signoff/frg_top_8/report.json"`` and ``make
handoff-check-test`` with the same reports, at ``dd8fbf7``, whose make
files and scripts for these steps equal ``0b86b8c``'s. The manifest is
``runs/handoff/MANIFEST.txt``.

::

  frg_slice_slow.lib: 2340 port arcs compared, worst difference 1.0 ps, 0 beyond 15 ps
  frg_slice_typical.lib: 2340 port arcs compared, worst difference 0.7 ps, 0 beyond 15 ps
  frg_slice_fast.lib: 2340 port arcs compared, worst difference 0.6 ps, 0 beyond 15 ps
  frg_top_slow.lib: 12204 port arcs compared, worst difference 1.5 ps, 0 beyond 15 ps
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
