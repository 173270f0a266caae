Hand-off views of the layouts with the seven-entry queue
========================================================

In the clean checkout on the layouts built from the sources of
``4757a60`` (views written at ``4757a60``, the manifest again at
``30993be`` with the new run names): ``make handoff`` (the slice's views from the SPEF of
``slice_signoff_9``, the top's from that of its timing run ``frg_top_6t``,
linked as ``build/signoff/frg_slice`` and ``build/signoff/frg_top``), then
``make -j3 handoff-check HANDOFF_REPORTS="frg_slice=build/signoff/frg_slice_9/report.json
frg_top=build/signoff/frg_top_7h/report.json"`` and ``make
handoff-check-test``, about four minutes in all. The manifest is
``runs/handoff/MANIFEST.txt``.

::

  frg_slice_slow.lib: 2340 port arcs compared, worst difference 1.0 ps, 0 beyond 15 ps
  frg_slice_typical.lib: 2340 port arcs compared, worst difference 0.7 ps, 0 beyond 15 ps
  frg_slice_fast.lib: 2340 port arcs compared, worst difference 0.6 ps, 0 beyond 15 ps
  frg_top_slow.lib: 12204 port arcs compared, worst difference 1.5 ps, 0 beyond 15 ps
  frg_top_typical.lib: 12204 port arcs compared, worst difference 1.3 ps, 0 beyond 15 ps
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

The top's GDS and DEF are those that ``frg_top_7h`` checked (its LVS and
routing read them). A first run of ``handoff-check-test`` before the top's
report existed stopped on the missing file, and the make target counted
that as a failure, as it should.
