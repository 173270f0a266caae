Flat timing of the rebuilt layouts of 139eaf4
=============================================

``make report-flat-timing FLAT_THREADS=2`` in the clean checkout at
``b4fd0d8`` read the netlists and SPEF that the sign-off command exported
and extracted in the whole runs ``slice_signoff_13`` and ``top_signoff_10``
(``build/signoff/frg_slice_13/layout/final.v`` and
``build/signoff/frg_top_10/layout/final.v``, each run's
``parasitics/<corner>.spef``), given on the command line as
``FLAT_*_NETLIST`` and ``FLAT_*_SPEF``. It ran while ``top_signoff_10`` was
still running, once that run's parasitics were written. All eight slice
copies carry their own parasitics; one corner a session in the
place-and-route tool, 67 s and 4.9 GB at SS, 63 s at FF. Port budgets count
from ``u_link_tx.u_stage5.gen_entry[6].stored[72]``, 557.9 ps at SS.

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

Both corners end ``flat_timing: PASS``, with the figures of
``flat_timing_6`` on the layouts of the working checkout.
