Hand-off views against the release runs
=======================================

``make handoff-check-views HANDOFF_REPORTS="frg_slice=build/signoff/release_frg_slice/report.json
frg_top=build/signoff/release_frg_top/report.json"`` in the clean checkout
(at ``b9bff45``) on the views of ``handoff_2``, unchanged since. The views
are now compared with the GDS and DEF that the release runs
``slice_signoff_6`` and ``top_signoff_3`` read:

::

  PASS size frg_slice: 105.732 by 291.600 um in the LEF and the GDS
  PASS pins frg_slice: 1184 signal pins, every one a port of the netlist (1184 ports)
  PASS size frg_top: 891.756 by 386.640 um in the LEF and the GDS
  PASS pins frg_top: 6173 signal pins, every one a port of the netlist (6173 ports)
  PASS signoff frg_slice: the gds is the one its sign-off run checked
  PASS signoff frg_slice: the def is the one its sign-off run checked
  PASS signoff frg_top: the gds is the one its sign-off run checked
  PASS signoff frg_top: the def is the one its sign-off run checked
  build/handoff/MANIFEST.txt: 30 files, 0 failures

The item that failed in ``handoff_2`` (the top's GDS read by no sign-off
run) passes. The timing part of ``make handoff-check`` was not run again:
the views and layouts are those of ``handoff_2``, where the slice's slow
view timed ``scan_in[0]`` 16.1 ps from the layout against the 15 ps
tolerance, and that miss stays open. The manifest still names the runs of
``handoff_2`` (``slice_signoff_5`` for the slice, ``clean_checkout_1`` for
the top's extraction, whose SPEF the views carry).
