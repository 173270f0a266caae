Slice whole run on a rebuilt machine, stopped by a time-out
===========================================================

``make signoff SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record`` in a clean checkout
of commit ``69e35ee`` with an empty ``build/``: every level rebuilt from
the sources (about 5 minutes to the slice's GDS and views), then the slice's
whole run. The bench of this commit has no ``holds`` case yet.

::

  PASS  slack        36 of 36 items passed, 692 s
  PASS  bench        15 of 15 items passed, 1113 s
  PASS  gatesim      24 of 24 items passed, 2366 s
  PASS  drc          3 of 3 items passed, 2434 s
  PASS  mutants      2 of 2 items passed, 2492 s
  PASS  ir           2 of 2 items passed, 3007 s
  ERROR sdc          0 of 1 items passed, 4501 s
        error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
  ERROR exceptions   0 of 1 items passed, 4501 s
  ERROR clocks       0 of 1 items passed, 4501 s
  ERROR constrained  0 of 1 items passed, 4501 s
  setup_slack_ns=0.02442 hold_slack_ns=0.009784 synth_cells=75328 die_area_um2=30831
  SIGNOFF FAIL frg_slice (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions

Every other group passed, with the same timing figures as ``f7_timing_1``
(setup +24.4 ps at SS, hold +9.8 ps at FF). The four failed groups share
one audit of the SS timing on one thread, which wrote 34,536 lines in its
hour and was stopped. The bench's simulator builds and runs went on beside
it on four more cores, so 15 cores carried 16 or more jobs for that hour;
in ``slice_signoff_3`` (``-j 4``, no other load) the same groups ended at
2,958 s. The configuration now sets ``patience = 6`` at both levels, and the
next whole run had the machine to itself.

The mutants check kept three survivors of 50: bit 2 of tag 211's term of
the tracker's successor lookup stuck at 0, the ``decide_hit`` term and the
``ROUTE_ROB`` bit. The first is killed by the ``holds`` case added next
(``tb/README.rst``, Mutant survivors); the other two no port can show. The
bench's runs took 44 s together, and the command notes that more than 40 s
slows its gate-level and mutant checks.

The slice's figures of this run were written to ``runs/signoff.csv`` by
``--record`` and were renewed by the next whole run. The whole list is in
``runs/signoff/frg_slice_4.txt``.
