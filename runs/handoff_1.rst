Hand-off views of the signed-off layouts
========================================

``make handoff`` and ``make handoff-check`` at commit ``475ac07`` on the
layouts of ``slice_signoff_3`` and ``top_signoff_2``. The manifest, with
each file's checksum, size, run and layout commit, is
``runs/handoff/MANIFEST.txt`` (written by ``scripts/handoff/manifest.py``).

The check found all 30 views present and equal to their manifest entries,
each LEF's outline equal to its GDS top cell (slice 105.732 x 291.600 um,
top 891.756 x 386.640 um), every LEF signal pin a port of the netlist
(slice 1,184, top 6,173), and the GDS and DEF of both levels equal to those
that the sign-off runs read. Each Liberty view was compared with a session
on the routed database and that corner's SPEF, on the setup and hold
requirement of every input port and the clock-to-output of every output
port:

.. list-table::
   :header-rows: 1

   * - View
     - Port arcs
     - Worst difference (ps), tolerance 15
   * - ``frg_slice`` slow, typical, fast
     - 2,340 each
     - 12.8, 11.0, 10.0
   * - ``frg_top`` slow, typical, fast
     - 12,204 each
     - 1.5, 1.2, 1.0

The slice's views were written from the flow's own extraction, not the
sign-off SPEF, which accounts for its larger difference. ``make
handoff-check-test`` feeds the check a top LEF widened to 900 um, and it
fails. Not compared: ports whose worst path is a path-delay bound or
unconstrained (``rst_n``, ``scan_out`` in ``func``), and the SDC and pin
order files beyond presence and checksum. The top's views leave out the
exceptions with ``-through`` or ``-to`` (the timing model writer's own
limit), so they can be tighter than the layout on those paths.
