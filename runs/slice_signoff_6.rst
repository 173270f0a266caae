Slice release run
=================

``signoff run signoff/frg_slice.toml -j 12 --release --out
build/signoff/release_frg_slice`` in the clean checkout of ``1d17f4b``
(then at ``74cb657``, which changes only documents, runs and the default
run names of the hand-off manifest) on the layouts that it rebuilt from the sources (those of
``82df347``). It is the slice's whole run under the release bars, with the
record check comparing every figure with ``runs/signoff.csv`` as
``slice_signoff_5`` wrote it. The top's ``--only`` run of ``top_record_1``
and the project's mutant script ran beside its timing audit.

::

  PASS  lvs          7 of 7 items passed, 641 s
  PASS  rtl          6 of 6 items passed, 1291 s
  PASS  routing      6 of 6 items passed, 1633 s
  PASS  drc          3 of 3 items passed, 1921 s
  PASS  mutants      2 of 2 items passed, 1992 s
  PASS  power        3 of 3 items passed, 2240 s
  PASS  ir           2 of 2 items passed, 2417 s
  PASS  constrained  19 of 19 items passed, 6503 s
  PASS  sdc          20 of 20 items passed, 6506 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       49 of 49 items passed, 0 s
  SIGNOFF PASS frg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of ``slice_signoff_5``: setup +24.4 ps at SS
(``rx_flit[142]`` into lane 1's tag copy), hold +17.7, +14.7 and +9.8 ps at
SS, TT and FF, static IR drop 0.69% on VDD (4.85 mV, at
``u_tag_ram0``) and 0.70% on VSS (4.92 mV) against 1%, power 79.16 mW, die
30,831 µm² against the goal of 32,500 µm². The record check compared 49
items (47 figures, and that none is missing on either side) and passed
them all.

The mutants check caught 30 of 30 mutants and 18 of 20 control mutants
(at least 85% and 70%); its survivors are the two of ``slice_signoff_5``,
the ``decide_hit`` term (97) and the ``ROUTE_ROB`` bit (105), which no port
can show (``tb/README.rst``). Its notes say that the survivors were not
tried for equivalence, because the synthesis of the proof model stopped on
an internal assertion of the ABC step, and that differences no output uses
were not looked for, because the design has a loop or a net with two
drivers; the sign-off command's own proof of the survivors therefore did
not run. The drc check ran the deck on 66 of the die's 330 windows. The
bench's runs took 35.2 s together in this run (41 s in
``slice_signoff_5`` and in ``top_record_1``, on a busier machine). The whole
list is in ``runs/signoff/frg_slice_6.txt``.
