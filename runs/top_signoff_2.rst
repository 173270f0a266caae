Top sign-off on the final layout
================================

``signoff run signoff/frg_top.toml -j 10 --record`` on the top of commit
``7efce18`` (``top_route_11``: the link buffer's head register, the band's
scan segments from the east, a balanced tree, the slices' clock pins set
from the port reference, and a buffer on every input port that meets
logic), with the slice of ``slice_signoff_3``. Two earlier whole runs of
this pass were stopped once their electrical check had failed, the first
on 25 input ports without a buffer and the second on ``presetn`` alone,
whose loads are the APB reset synchronizer's ``RESETN`` pins; the ECO now
buffers both kinds (``69c8aa3``, ``7efce18``).

::

  PASS  crossings    7 of 7 items passed, 176 s
  PASS  equiv        6 of 6 items passed, 241 s
  PASS  rtl          6 of 6 items passed, 500 s
  PASS  electrical   13 of 13 items passed, 536 s
  PASS  slack        42 of 42 items passed, 544 s
  PASS  ir           2 of 2 items passed, 2115 s
  PASS  constrained  19 of 19 items passed, 3957 s
  PASS  drc          3 of 3 items passed, 6046 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  synth_cells=35705 die_area_um2=3.4479e+05 setup_slack_ns=0.032407 hold_slack_ns=0.009677
  SIGNOFF PASS frg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Timing, from the run's own reports (``func``; ``shift`` has 4.5 ns of setup
in hand):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS
     - +32.4
     - +23.6
   * - TT
     - +149.7
     - +14.3
   * - FF
     - +215.4
     - +9.7

The static drop is 1.37% on VDD (9.6 mV, at the band centre) and 1.50% on
VSS against the top's 2%; with the slice's 0.69% and 0.73% the sum stays
within 3% (``doc/known_risks.rst``). The drop map is
``runs/img/frg_top_ir_vdd_signoff_2.png``.

The mutants check passed with survivors that it could not try for
equivalence: its proof model stopped in yosys-abc (an assertion in
``Abc_ObjAddFanin``), and the design is too large for its search of
differences that no output uses. The survivors are listed by the run, and
the earlier ones in ``tb/README.rst``.

The drc check ran the deck on 702 of the die's 3,510 windows (the
command's own draw) in about 100 minutes at ``-j 10``. The 338,605 markers
that it found all lie in 16 rules that stock blocks break too, which it does
not judge. The other windows were not checked. ``--record`` wrote the top's
figures into ``runs/signoff.csv`` for the first time, so the record check
did not apply to this run.

The whole list is in ``runs/signoff/frg_top_2.txt``.
