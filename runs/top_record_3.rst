Both levels: bench-dependent checks with the cases on every slice
=================================================================

``signoff run signoff/frg_top.toml -j 8 --only
bench,coverage,gatesim,mutants --record --out build/signoff/record_frg_top_3``
and, beside it, the same ``--only`` run of ``signoff/frg_slice.toml`` with
``-j 6`` into ``build/signoff/record_frg_slice_3`` (run ``slice_record_3``),
in the clean checkout at ``3568356``. Their bench is that of ``57908fb``,
where ``test=reorder`` runs the reorder cases ``releases`` and ``slots`` on
slices 1 to 7 after its other cases. These are all the checks that read the
bench except power, whose activity run (the workload) did not change.
Excerpts: ``runs/signoff/frg_top_record_3.txt`` and
``runs/signoff/frg_slice_record_3.txt``.

::

  frg_top
  PASS  bench        16 of 16 items passed, 486 s
  PASS  coverage     3 of 3 items passed, 552 s
  PASS  gatesim      24 of 24 items passed, 598 s
  PASS  mutants      2 of 2 items passed, 2739 s
  frg_slice
  PASS  bench        15 of 15 items passed, 329 s
  PASS  coverage     3 of 3 items passed, 351 s
  PASS  gatesim      24 of 24 items passed, 1223 s
  PASS  mutants      2 of 2 items passed, 1263 s

The command's mutants check at the top caught both response-queue
mutants that had survived ``top_signoff_3`` and ``top_record_2``, each in
``test=reorder``:

.. list-table::
   :header-rows: 1

   * - Top mutant
     - ``top_record_2``
     - This run
   * - 27, ``u_slice7`` ``release_pick`` without ``~candidates[3]``
     - survived
     - caught (``test=reorder,seed=5``)
   * - 91, ``u_slice2`` ``follow_busy[0]`` stuck at 0
     - survived
     - caught (``test=reorder,seed=5``)
   * - All mutants, control mutants
     - 27 of 30 (90%), 19 of 20 (95%)
     - 28 of 30 (93.3%), 20 of 20 (100%)

The top's survivors left are the ``read_behind[1]`` term of ``u_slice4``
(1) and ``release_count[1]`` of the reset control (19). The slice keeps the
``decide_hit`` term (97) and the ``ROUTE_ROB`` bit (105). No port can show
any of the four (``tb/README.rst``). The survivors' proof of the command
did not run, as before, so these rest on the reasoning written there.

No recorded figure changed at either level: ``runs/signoff.csv`` is the
same after both ``--record`` runs, since ``bench_cycles`` and the case
figures come from the workload and ``test=reorder`` prints its new cases'
figures only for slice 0. The bench's runs took 51 s at the top and 50 s
in the slice's run, both runs side by side, against the 40 s above which
the command notes that its gate-level and mutant checks slow down
(41 s in ``top_record_2``). ``test=reorder`` is now 16,009 cycles.
