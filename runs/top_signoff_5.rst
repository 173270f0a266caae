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
     - 18 passed, goals open on the row of ``signoff/pending``, 4,394 s
       (``mutants`` the last)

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

Every check of the top passed in one of the four runs but the goal
``bench_completion_latency_max`` (13 against 8), which is the open row of
``signoff/pending``: ``drc``, ``levels`` and the eight timing checks each in
a run of their own, and the 18 others with the goals in ``frg_top_7h``. A
whole run on the same layouts would therefore end ``SIGNOFF OPEN`` on that
row alone, as ``top_signoff_4`` did on release 1.0's, but no such run was
made: the top is not signed off. Excerpt of all four runs:
``runs/signoff/frg_top_5.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_4``
     - ``frg_top_7h``
   * - Power (``test=workload``, TT, slices at their own runs' figure)
     - 699.4 mW
     - 711.4 mW
   * - IR drop VDD, VSS (at most 2%)
     - 1.48%, 1.57%
     - 1.44%, 1.50%
   * - Die (goal at most 350,000 µm²)
     - 344,789 µm²
     - 344,789 µm²
   * - Top cells (synthesis), cell area
     - 35,133, 15,113 µm²
     - 35,022, 15,865 µm²
   * - Mutants, control mutants
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - ``bench_completion_latency_max``
     - 11
     - 13

The mutants check kept one survivor, ``release_count[1]`` stuck at 0 in the
reset control's release delay, the survivor that ``top_signoff_4`` kept
too and that no port can show: it acts where ``released`` is set, which
then stays high until the next reset whatever the count does
(``tb/README.rst``, *Mutant survivors*); the command's proof of survivors did not run (its mapper
asserts). ``frg_top_7h``'s ``--record`` and ``frg_top_6t``'s renewed every
top row of ``runs/signoff.csv``, so neither run compared figures (``record``
N/A).
