Hand-off views of the candidate layouts
=======================================

``make handoff``, ``make handoff-check`` and ``make handoff-check-test``
in the clean checkout of ``1d17f4b``, on the layouts that it rebuilt (those
of ``82df347``). The slice's SPEF comes from ``slice_signoff_5``. The top
had no whole run, so its SPEF comes from ``signoff run
signoff/frg_top.toml --only parasitics --out build/signoff/frg_top``, run
twice; the two extractions differ only in their date line. The manifest,
with each file's checksum, size, run and layout commit, is
``runs/handoff/MANIFEST.txt`` (written by ``scripts/handoff/manifest.py``);
the top's entries name ``clean_checkout_1``, the run that timed that layout.

The check found all 30 views present and equal to their manifest entries,
each LEF's outline equal to its GDS top cell (slice 105.732 × 291.600 µm,
top 891.756 × 386.640 µm), every LEF signal pin a port of the netlist
(slice 1,184, top 6,173), the slice's GDS and DEF and the top's DEF equal to
those that the sign-off runs read. It failed twice:

* ``FAIL signoff: no gds of frg_top``: the top's GDS was read by no
  sign-off run of this layout, because the top's whole run was not made.
  The top's GDS is unchecked by the sign-off command here.
* The slice's slow Liberty view times ``scan_in[0]`` 16.1 ps away from the
  routed layout (setup -33.8 against -49.9 ps, hold 119.2 against
  135.1 ps), against the tolerance of 15 ps. The slice's views are written
  by the flow from its own extraction, not from the sign-off SPEF, which
  ``handoff_1`` already named as the cause of its 12.8 ps. Every other arc
  is within the tolerance.

.. list-table::
   :header-rows: 1

   * - View
     - Port arcs
     - Worst difference (ps), tolerance 15
   * - ``frg_slice`` slow, typical, fast
     - 2,340 each
     - 16.1 (2 arcs beyond), 11.7, 12.3
   * - ``frg_top`` slow, typical, fast
     - 12,204 each
     - 1.5, 0.9, 1.0

``make handoff-check-test`` fed the check a top LEF widened to 900 µm, and
it failed with ``FAIL size: ... frg_top_wide.lef gives 900.000 by 386.640
um``, so the test passed. Not compared, as in ``handoff_1``: ports whose
worst path is a path-delay bound or unconstrained (``rst_n``, ``scan_out``
in ``func``), the SDC and pin order files beyond presence and checksum, and
the exceptions with ``-through`` or ``-to`` that the top's views leave out.
