Slice sign-off on a rebuilt machine
===================================

``signoff run signoff/frg_slice.toml -j 4`` on the slice rebuilt from an
empty ``build/`` at commit ``05f23d0`` (the link buffer's head register,
which is in the top and in the bench's sources, not in the slice). The
committed scripts gave the slice of ``slice_signoff_2`` again, and every
figure lies within the record's 2% of ``runs/signoff.csv``.

::

  PASS  slack        36 of 36 items passed, 720 s
  PASS  bench        15 of 15 items passed, 2558 s
  PASS  ir           2 of 2 items passed, 3153 s
  PASS  record       42 of 42 items passed, 0 s
  setup_slack_ns=0.004883 hold_slack_ns=0.005817 synth_cells=75528 die_area_um2=30831
  SIGNOFF PASS frg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 4,600 s at ``-j 4`` beside the top's layout runs. The whole
list is in ``runs/signoff/frg_slice_3.txt``.
