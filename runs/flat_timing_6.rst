Flat timing of the layouts with releases in queue order
=======================================================

``make report-flat-timing`` in the working checkout at ``6c39444`` read the
netlists and SPEF that the sign-off command exported and extracted in the
slack runs ``slice_slack_try4`` and ``top_slack_try``
(``build/signoff/slice_slack_try4``, ``build/signoff/top_slack_try``), given
on the command line as ``FLAT_*_NETLIST`` and ``FLAT_*_SPEF``, on the
layouts built from the sources of ``6c39444`` (the slice's netlist written
at 20:16, the top's at 20:28; ``139eaf4`` gives the same netlists). All
eight slice copies carry their own parasitics; one corner a session in the
place-and-route tool, 116 s and 4.9 GB at SS, 118 s at FF. Port budgets
count from ``u_link_tx.u_stage5.gen_entry[6].stored[72]``, 557.9 ps at SS,
the register nearest the mean clock arrival of the top's 17,558 registers.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - SS
     - +4.1
     - +19.4
     - 0
   * - FF
     - +201.6
     - +7.2
     - 0

Both corners end ``flat_timing: PASS``. Against ``flat_timing_5`` (layouts
of ``66a9cc0``) setup at SS falls from +19.6 to +4.1 ps, the same margin as
the top's own slack run (+4.2 ps), and hold at FF rises from +6.0 to +7.2
ps.
