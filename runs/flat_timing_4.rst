Flat timing of the layouts with the seven-entry queue
=====================================================

``make report-flat-timing`` in the clean checkout at ``4757a60`` read the
netlists and SPEF that the sign-off command exported and extracted in
``slice_signoff_9`` (``build/signoff/frg_slice_9``) and in the top's timing
run ``frg_top_6t`` (both given on the command line as ``FLAT_*_NETLIST``
and ``FLAT_*_SPEF``), on the layouts built from the sources of ``4757a60``.
All eight slice copies carry their own parasitics; one corner a session in
the place-and-route tool, about 105 s and 4.7 GB a corner. Port budgets
count from ``u_link_tx.u_stage2.gen_entry[7].stored[88]``, 567.8 ps at SS,
the register nearest the mean clock arrival of the top's 17,558 registers.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - SS
     - +35.0
     - +23.9
     - 0
   * - FF
     - +211.9
     - +8.2
     - 0

Tightest classes:

* SS setup: ``slice to port`` (+35.0 ps, a response register bit of
  ``u_slice5`` to ``l2_rsp_data[1523]``), ``port to slice`` (+39.5 ps,
  ``l2_rsp_ready[4]`` into the response register's clock gate enable) and
  ``port to band`` (+45.1 ps). Inside a slice the worst is +61.0 ps, a
  queue slot's successor tag into the release candidate.
* FF hold: ``band to band`` (+8.2 ps, a link buffer scan hop), inside a
  slice (+9.5 ps, a scan hop) and ``port to band`` (+10.7 ps).

The slice alone reads +17.8 ps of setup at SS against its own port
budgets (``slice_signoff_9``) and the top alone +35.4 ps (its timing run
``frg_top_6t``, ``top_signoff_5``), so the port budgets hold with room on
both sides of each slice boundary.
