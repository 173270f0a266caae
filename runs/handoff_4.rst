Slice timing views from the sign-off wires
==========================================

The slice's Liberty views had been copied from the views that the top was
built with. Those are written by the flow from its own extraction of the
routed slice, and the hand-off check times the layout with the sign-off
run's SPEF, so the slow view put ``scan_in[0]`` 16.1 ps away from the
layout (``handoff_2``). The hand-off rules now write the slice's three
views from the sign-off SPEF, one corner a session, as they already did
for the top (commit ``a1c56be``). The slice's LEF is still the one the top
used. The views that the top was built and signed off with are unchanged.

In the clean checkout at ``a1c56be`` on the layouts of ``82df347``:
``make handoff``, then ``make -j3 handoff-check HANDOFF_REPORTS="frg_slice=build/signoff/release_frg_slice/report.json
frg_top=build/signoff/release_frg_top/report.json"`` and
``make handoff-check-test``, one minute in all.

::

  frg_slice_slow.lib: 2340 port arcs compared, worst difference -10.5 ps, 0 beyond 15 ps
  frg_slice_typical.lib: 2340 port arcs compared, worst difference -6.0 ps, 0 beyond 15 ps
  frg_slice_fast.lib: 2340 port arcs compared, worst difference -3.8 ps, 0 beyond 15 ps
  frg_top_slow.lib: 12204 port arcs compared, worst difference 1.5 ps, 0 beyond 15 ps
  frg_top_typical.lib: 12204 port arcs compared, worst difference 0.9 ps, 0 beyond 15 ps
  frg_top_fast.lib: 12204 port arcs compared, worst difference 1.0 ps, 0 beyond 15 ps
  build/handoff/MANIFEST.txt: 30 files, 0 failures

.. list-table::
   :header-rows: 1

   * - Slice view
     - Worst difference before (``handoff_2``)
     - After
   * - slow
     - 16.1 ps (``scan_in[0]``, 2 arcs beyond 15 ps)
     - 10.5 ps (``tx_credit`` setup), ``scan_in[0]`` 0.0 ps
   * - typical
     - 11.7 ps
     - 6.0 ps (``tx_credit`` setup)
   * - fast
     - 12.3 ps
     - 3.8 ps (``tx_credit`` setup)

Every other slice arc is within 1 ps. The setup arc of ``tx_credit``, the
staging credit pulse into the packetizer's counter, stays several
picoseconds off at every corner. Its cause was not traced, and it is inside
the tolerance. The timing check
has been seen to fail on a real difference (``handoff_2``), and the size
check on the widened LEF of ``make handoff-check-test`` again here
(``FAIL size: build/handoff/check/frg_top_wide.lef gives 900.000 by
386.640 um``).

``runs/handoff/MANIFEST.txt`` is the new manifest. Only the three slice
views changed. It still names ``slice_signoff_5`` and ``clean_checkout_1``
as the runs whose extraction the views carry, because the hand-off reads
``build/signoff/frg_slice`` and ``build/signoff/frg_top``. The slice SPEF
that the release run ``slice_signoff_6`` wrote differs from it only in the
date line.
