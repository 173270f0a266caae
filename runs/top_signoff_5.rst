Top sign-off checks on the layouts with the seven-entry queue
=============================================================

The top's checks on the layouts built from the sources of ``4757a60``
(``slice_signoff_9`` describes the build) ran as ``--only`` runs, not as one
whole run. Two runs of all checks but ``drc`` and ``levels``
(``frg_top_5``, ``frg_top_6``), started beside the slice's whole run and the
DRC run, were ended by the machine's memory: the kernel stopped the sign-off
command's process at 16.3 GB and 19.6 GB of memory (47 GB on the machine),
in its activity and crossings steps. They left no result. The checks were
then split so that the memory-heavy ones ran with less beside them.

.. list-table::
   :header-rows: 1

   * - Run
     - Command (``signoff run signoff/frg_top.toml ...``)
     - Checkout, layouts
     - Result
   * - ``top_drc_2``
     - ``--only drc -j 6``
     - the working checkout, whose layouts were built from the same RTL
       and constraints before they were committed: the top's DEF is
       byte-identical to the clean checkout's, and KLayout's layout compare
       finds the two GDS files identical (they differ in time stamps only)
     - ``PASS drc``, 702 of 3,510 windows, 355,844 markers in 16 stock
       rules not judged, 9,982 s
   * - ``frg_top_6t``
     - ``--only parasitics,electrical,slack,corners,exceptions,clocks,constrained,sdc --record -j 4``
     - clean checkout at ``4757a60``
     - 8 passed, 5,373 s
   * - ``frg_top_6l``
     - ``--only levels``
     - clean checkout at ``4757a60``, after ``slice_signoff_9``
     - ``PASS levels``: ``build/signoff/frg_slice_9/report.json says PASS``
   * - ``frg_top_7h``
     - ``--only lock,size,design,structure,bench,crossings,placement,equiv,coverage,grid,macros,gatesim,rtl,power,lvs,ir,routing,mutants,goals --record -j 4``
     - clean checkout at ``4757a60``
     - had passed lock, size, design, structure, placement, crossings, equiv,
       bench, grid, coverage, rtl, macros, power and lvs, and was still
       running (gatesim, ir, routing, mutants, goals) when this was
       written

Timing (``frg_top_6t``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_4`` (release 1.0 layouts)
     - This run
   * - Setup at SS, TT, FF (``func``)
     - +53.6, +171.6, +223.6 ps
     - +35.4, +167.0, +220.8 ps
   * - Hold at SS, TT, FF (``func``)
     - +15.0, +14.5, +8.6 ps
     - +24.5, +15.4, +8.2 ps
   * - Timed endpoints, exceptions
     -
     - 89,167, 18 (337 endpoints)

The top's verdict needs ``frg_top_7h``'s goals and mutants. The goal
``bench_completion_latency_max`` is 13 in the slice's run of the same bench
(``slice_signoff_9``), against 8, and is the open row of
``signoff/pending``, so the top cannot be signed off on these layouts
either way.
