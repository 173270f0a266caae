Flat timing of the layouts with the release candidate taken at the grant
========================================================================

``make report-flat-timing FLAT_THREADS=4`` in the clean checkout at
``0b86b8c`` read the netlists and SPEF that the sign-off command exported
and extracted in ``slice_signoff_10`` (``build/signoff/frg_slice_10``) and
``top_signoff_8`` (``build/signoff/frg_top_8``, read while its DRC was
still running; its netlist and parasitics were written at 10:34 and 10:36),
given on the command line as ``FLAT_*_NETLIST`` and ``FLAT_*_SPEF``, on the
layouts built from the sources of ``66a9cc0``. All eight slice copies carry
their own parasitics; one corner a session in the place-and-route tool,
71 s and 4.7 GB at SS, 77 s at FF. Port budgets count from
``u_link_tx.u_stage6.gen_entry[4].stored[47]``, 539.8 ps at SS, the
register nearest the mean clock arrival of the top's 17,558 registers.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - SS
     - +19.6
     - +7.0
     - 0
   * - FF
     - +213.6
     - +6.0
     - 0

Tightest classes:

* SS setup: ``port to band`` (+19.6 ps, ``xq_in_data[438]`` into the first
  pass-through stage), ``inside a slice`` (+28.7 ps, the retire pick's tag
  copy into the tracker), ``port to slice`` (+30.3 ps, ``l2_rsp_ready[7]``
  into a response register half's clock gate enable) and ``band to band``
  (+30.5 ps).
* FF hold: ``band to band`` (+6.0 ps, a link input register into its
  buffer entry), inside a slice (+9.6 ps, a scan hop) and ``port to band``
  (+10.6 ps, a scan input).

Against ``flat_timing_4`` (layouts of ``4757a60``) setup at SS falls from
+35.0 to +19.6 ps and hold from +23.9 to +7.0 ps at SS and from +8.2 to
+6.0 ps at FF, on the same band, with the top's new layout. The slice alone
reads +12.5 ps of setup at SS against its own port budgets
(``slice_signoff_10``), and the release candidate's new sources are not
among the worst classes here.
