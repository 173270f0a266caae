Top: bench-dependent checks with the cases on slice 0
=====================================================

``signoff run signoff/frg_top.toml -j 4 --only
bench,coverage,gatesim,power,mutants --record --out
build/signoff/record_frg_top_2`` in the clean checkout at ``d179ecc``
(bench of ``e3d5d74``), beside the timing audit of ``slice_signoff_7``.
It ran every check of the top that reads the bench, after the reorder
cases ``releases`` and ``slots`` were added on slice 0, and renewed the
top's bench and power rows of ``runs/signoff.csv`` (``3568356``).
Excerpt: ``runs/signoff/frg_top_record_2.txt``.

::

  PASS  bench        16 of 16 items passed, 1116 s
  PASS  coverage     3 of 3 items passed, 1161 s
  PASS  power        4 of 4 items passed, 1498 s
  PASS  gatesim      24 of 24 items passed, 3230 s
  PASS  mutants      2 of 2 items passed, 3416 s
          note: survivor 27 (all): rtl/frg_response_queue.v:704: '~candidates[3]' stuck at 1 in
                'oldest[m] & ~candidates[3]', in the logic of u_slice7.u_completion.u_queue.release_pick
          note: survivor 91 (control): rtl/frg_response_queue.v:622: u_slice2.u_completion.u_queue.follow_busy[0]
                stuck at 0 as the condition of 'if (~follow_busy[n]) begin', ...

Every check passed, with the same figures as ``top_signoff_3`` but for
``bench_cycles`` (7,711 to 7,891), the two case figures and power (699.60
to 699.48 mW). The bench's runs took 41 s, and the command notes that over
40 s its gate-level and mutant checks slow down.

The mutants check kept the same four survivors as ``top_signoff_3``,
including the two that the new cases were written for. The command puts
each mutant in one instance (``u_slice7`` and ``u_slice2`` here), while the
project's patches put the fault in every slice, and the cases ran on slice
0 only. With the fault switched on in ``u_slice7`` or ``u_slice2`` alone,
an RTL copy ran ``test=reorder`` with this bench and passed, as the
command found. The fix is in the bench (``57908fb``): ``test=reorder``
runs the two cases on slices 1 to 7 as well, and the same single-slice
faults then fail it (``tb/README.rst``). ``top_record_3`` runs the check
again on that bench.
