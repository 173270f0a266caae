Top run on the layouts of 139eaf4, without DRC and mutants
==========================================================

``signoff run signoff/frg_top.toml -j 8 --only
lock,design,bench,coverage,gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals
--out build/signoff/top_partial_9`` in the working checkout at ``e4f1916``,
on the layouts built there from the sources of ``6c39444`` (``139eaf4``
gives the same netlists; ``runs/slice_signoff_12.rst`` describes the
build). It started when ``slice_signoff_12`` ended and took 93 min.
The bench is that of ``449e20d`` (built at 22:03, before ``late flits``
came in). A first start at 20:52 beside the slice's whole run was stopped
after five minutes, when the machine's free memory fell to 3.3 GB.

Left out, for want of time: ``drc`` (about three hours at
this level), ``mutants``, ``levels`` and ``record``. The top is therefore
not signed off on these layouts, and its DRC was last judged on the
layouts of ``66a9cc0`` (``top_signoff_8``). ``runs/signoff.csv`` keeps the
top's rows of ``top_signoff_8``.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 56 s
  PASS  structure    7 of 7 items passed, 75 s
  PASS  design       14 of 14 items passed, 113 s
  PASS  placement    4 of 4 items passed, 186 s
  PASS  crossings    7 of 7 items passed, 259 s
  PASS  equiv        6 of 6 items passed, 417 s
  PASS  grid         7 of 7 items passed, 652 s
  PASS  rtl          6 of 6 items passed, 654 s
  PASS  bench        16 of 16 items passed, 670 s
  PASS  parasitics   3 of 3 items passed, 1346 s
  PASS  electrical   13 of 13 items passed, 1349 s
  PASS  slack        42 of 42 items passed, 1359 s
  PASS  corners      11 of 11 items passed, 1360 s
  PASS  coverage     3 of 3 items passed, 1360 s
  PASS  macros       7 of 7 items passed, 1389 s
  PASS  gatesim      24 of 24 items passed, 1593 s
  PASS  power        4 of 4 items passed, 1686 s
  PASS  lvs          7 of 7 items passed, 2056 s
  PASS  ir           2 of 2 items passed, 2440 s
  PASS  routing      6 of 6 items passed, 2949 s
  PASS  exceptions   3 of 3 items passed, 5542 s
  PASS  clocks       16 of 16 items passed, 5543 s
  PASS  constrained  19 of 19 items passed, 5546 s
  PASS  sdc          21 of 21 items passed, 5553 s
  OPEN  goals        5 of 6 items passed, 0 s
  SIGNOFF PARTIAL frg_top (not signed off): 25 passed; open: goals; not run: mutants, frozen, antenna, drc, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_8`` (layouts of ``66a9cc0``)
     - This run
   * - Setup at SS, TT, FF (``func``)
     - +19.1, +144.3, +214.0 ps
     - +4.2, +158.4, +219.2 ps
   * - Hold at SS, TT, FF (``func``)
     - +7.0, +8.8, +6.0 ps
     - +19.4, +15.4, +9.2 ps
   * - Power (``test=workload``, TT, slices at their own run's figure)
     - 704.8 mW
     - 710.9 mW (the band and channels 63.0 mW)
   * - IR drop VDD, VSS (at most 2%)
     - 1.46%, 1.67%
     - 1.39% (9.72 mV), 1.55% (10.8 mV)
   * - ``completion_latency_max``
     - 11
     - 11 (``pairs``)

The same slack figures came from ``top_slack_try`` (``--only slack -j 4``)
before this run. With the slice's 0.69% and 0.68% the IR drops add to
2.08% and 2.23% of the 3% per rail.

Every check that ran passed, but the goal ``bench_completion_latency_max``
(11 against 8), the open row of ``signoff/pending``, so the run ends
``SIGNOFF PARTIAL`` with the goal open.
