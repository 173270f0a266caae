Slice bench and mutants on the bench of 6771e1e
===============================================

``signoff run signoff/frg_slice.toml --only bench,mutants -j 6 --out
build/signoff/slice_mutants_16`` at ``f0dbaa7``: the RTL of ``919fd8e``
and the bench of ``6771e1e``, which runs ``e_successor`` on every ordered
pair of links (``e_successor_pairs``). It ran while the top's reports and
hand-off views were written, and took 6 min. Excerpt:
``runs/signoff/slice_mutants_16.txt``.

::

  PASS  bench        15 of 15 items passed, 245 s
  PASS  mutants      2 of 2 items passed, 357 s

The mutants are those drawn in ``slice_signoff_15`` (the RTL is the same).
Survivors 28 (the same-cycle successor's compare of one pair of lanes
inverted) and 100 (lane 1's successor-valid stuck at 0 in it) are now
caught, both by ``test=workload``, so the mutants checks catch 29 of 30 and
18 of 20. The survivors left are 0 (one entry's fill of a late second
flit's pair, ``runs/slice_signoff_15.rst``), and the control survivors 96
and 104, which no port shows (``tb/README.rst``).
