Slice whole run on the final bench
==================================

``signoff run signoff/frg_slice.toml -j 8 --record --out
build/signoff/frg_slice_11`` in the clean checkout at ``dd8fbf7``, on the
same layouts as ``slice_signoff_10`` (built from the sources of ``66a9cc0``;
``dd8fbf7`` changes the bench, documents and records only). The bench is
that of ``de2cf9c``, with the rebuilt ``releases`` and ``slots`` and the new
``ready`` and ``late duplicates``. The run took 71 min, alone after
``top_signoff_8``. ``--record`` renewed the slice's rows of
``runs/signoff.csv``. Excerpt: ``runs/signoff/frg_slice_11.txt``.

::

  PASS  bench        15 of 15 items passed, 1011 s
  PASS  mutants      2 of 2 items passed, 3719 s
  PASS  sdc          20 of 20 items passed, 4255 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       60 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS frg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout figures equal ``slice_signoff_10``'s: setup +12.5, +68.0, +95.1
ps and hold +22.4, +15.6, +9.6 ps at SS, TT and FF, IR 0.69% on both rails,
61.6% utilization. Power on the workload is 79.66 mW and ``bench_cycles``
6,620. The mutants check caught 30 of 30 and 18 of 20; the survivors are
96 and 104, the two that no port can show (``tb/README.rst``). The draw is
that of ``slice_signoff_10``, whose survivors 8 and 17 the cases ``late
duplicates`` and ``ready`` now kill.
