Top whole run on the layouts of b70e8fd
=======================================

``signoff run signoff/frg_top.toml -j 8 --record --out
build/signoff/frg_top_11`` at ``268cfdb``, on the top of
``runs/top_route_2.rst`` (south strip of 12.96 µm, closing ECO passes, a
delay buffer on ``u_slice0``'s clock pin) with the slices of
``slice_signoff_14``, and the bench of ``290a5a7``. The run took 136 min,
of which DRC took most. It passed 28 checks, DRC on 702 windows and levels
among them, and left only the goal ``bench_completion_latency_max`` open
(11 against 8, the listed row of ``signoff/pending``), so it ends
``SIGNOFF OPEN``. ``--record`` renewed the top's rows of
``runs/signoff.csv``. Excerpt: ``runs/signoff/frg_top_11.txt``.

::

  PASS  slack        42 of 42 items passed, 1172 s
  PASS  bench        16 of 16 items passed, 825 s
  PASS  ir           2 of 2 items passed, 3111 s
  PASS  mutants      2 of 2 items passed, 4738 s
  PASS  drc          3 of 3 items passed, 8167 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        5 of 6 items passed, 0 s
  SIGNOFF OPEN frg_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_10``
     - This run
   * - Setup at SS, TT, FF (``func``)
     - +4.2, +158.4, +219.2 ps
     - +3.8, +134.9, +190.5 ps
   * - Hold at SS, TT, FF (``func``)
     - +19.4, +15.4, +9.2 ps
     - +24.8, +15.0, +8.7 ps
   * - Setup at SS, hold at FF (``shift``)
     - +4.52 ns, +9.2 ps
     - +4.47 ns, +8.7 ps
   * - Die area
     - 344,789 µm²
     - 346,715 µm²
   * - Power (``test=workload``, TT)
     - 711.1 mW
     - 710.0 mW (the eight slices 647.1 mW)
   * - IR drop VDD, VSS (at most 2%)
     - 1.39%, 1.55%
     - 1.64%, 1.67%
   * - DRC: violations, stock markers not judged
     - 0, 357,196
     - 0, 364,121
   * - Mutants, control mutants
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ``completion_latency_max``
     - 11
     - 11 (``pairs``)

The worst setup path at SS leaves ``u_slice0`` (its clock pin 11.7 ps
later than before the last ECO pass), and the receive broadcast into it
keeps +5.7 ps (``top_route_2``). The IR drop rose by 0.25 and 0.12
points; the worst VDD node is a clock tree buffer (``clkbuf_5_4_0_clk``)
and the worst VSS node a link input register, both in the band's centre,
and ``make report-ir`` gives 2.34% and 2.35% for both levels together,
within the 3% (``ir_split: PASS``).

The survivors are mutant 19 (``u_reset_control.release_count[1]``, which
no port shows, ``tb/README.rst``) and control mutant 108
(``u_slice5``'s ``candidate_age[5]`` inverted into ``release_aged``, which
shows only in latency that no case measures). The command again could not
try survivors for equivalence (its mapper asserts).
