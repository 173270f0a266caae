Slice whole run with the reorder cases releases and slots
=========================================================

``signoff run signoff/frg_slice.toml -j 12 --out build/signoff/frg_slice_7``
in the clean checkout at ``d179ecc``, on the layouts of ``82df347``. The
bench had gained the reorder cases ``releases`` and ``slots`` on slice 0
(``e3d5d74``), and the slice's bench and power rows of
``runs/signoff.csv`` had been renewed with ``--only bench,power --record``
(``d179ecc``). The top's ``--only`` run ``top_record_2`` ran beside this
run's timing audit. Excerpt: ``runs/signoff/frg_slice_7.txt``.

::

  PASS  mutants      2 of 2 items passed, 2277 s
  PASS  power        3 of 3 items passed, 2599 s
  PASS  ir           2 of 2 items passed, 2809 s
  PASS  constrained  19 of 19 items passed, 6746 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       51 of 51 items passed, 0 s
  SIGNOFF PASS frg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_signoff_6``
     - This run
   * - Setup at SS
     - +24.4 ps
     - +24.4 ps
   * - Hold (worst corner, FF)
     - +9.8 ps
     - +9.8 ps
   * - Power
     - 79.16 mW
     - 79.15 mW
   * - IR drop VDD, VSS
     - 0.69%, 0.70%
     - 0.69%, 0.70%
   * - ``bench_cycles``
     - 7,711
     - 7,891
   * - Record check
     - 49 of 49
     - 51 of 51 (two new case figures)
   * - Mutants, control mutants
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The power differs in the fifth digit because the activity run, the
workload, now runs the two cases after its window. The slice's mutants
check kept the same two survivors as before (the ``decide_hit`` term and
the ``ROUTE_ROB`` bit), which no port can show (``tb/README.rst``). Its
proof of survivors did not run, as in earlier runs (the mapper asserts).

The bench has since changed once more (``57908fb``: ``test=reorder`` runs
the two cases on slices 1 to 7 too). This run did not see that change;
``slice_record_3`` ran the bench-dependent checks on it.
