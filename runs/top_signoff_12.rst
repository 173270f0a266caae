Top whole run on the layouts of 919fd8e
=======================================

``signoff run signoff/frg_top.toml -j 8 --record --out
build/signoff/frg_top_12`` at ``6771e1e``, on the top of
``runs/top_route_3.rst`` with the slices of ``slice_signoff_15``
(``build/signoff/frg_slice`` linked to it), and the bench of ``6771e1e``
(``e_successor`` on every ordered pair of links). The run took 98 min, of
which DRC took most. It passed 28 checks, DRC on 702 windows and levels
among them, and left only the goal ``bench_completion_latency_max`` open
(11 against 8, the listed row of ``signoff/pending``), so it ends
``SIGNOFF OPEN``. ``--record`` renewed the top's rows of
``runs/signoff.csv``. Excerpt: ``runs/signoff/frg_top_12.txt``.

::

  PASS  bench        16 of 16 items passed, 540 s
  PASS  slack        42 of 42 items passed, 1030 s
  PASS  ir           2 of 2 items passed, 2277 s
  PASS  mutants      2 of 2 items passed, 3542 s
  PASS  drc          3 of 3 items passed, 5883 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        5 of 6 items passed, 0 s
  SIGNOFF OPEN frg_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_11``
     - This run
   * - Setup at SS, TT, FF (``func``)
     - +3.8, +134.9, +190.5 ps
     - +16.3, +140.0, +204.5 ps
   * - Hold at SS, TT, FF (``func``)
     - +24.8, +15.0, +8.7 ps
     - +24.2, +13.9, +8.9 ps
   * - Setup at SS, hold at FF (``shift``)
     - +4.47 ns, +8.7 ps
     - +4.49 ns, +8.9 ps
   * - Die area
     - 346,715 µm²
     - 346,715 µm²
   * - Power (``test=workload``, TT)
     - 710.0 mW (the eight slices 647.1 mW)
     - 717.2 mW (the eight slices 648.9 mW)
   * - IR drop VDD, VSS (at most 2%)
     - 1.64%, 1.67%
     - 1.66%, 1.72%
   * - DRC: violations, stock markers not judged
     - 0, 364,121
     - 0, 357,250
   * - Mutants, control mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ``bench_cycles``, ``completion_latency_max``
     - 9,491, 11
     - 10,455, 11 (``pairs``)

The worst setup path at SS runs from ``l2_rsp_ready[7]`` into
``u_slice7`` (+16.3 ps); the receive broadcast, the limit of the layout
before, is no longer the worst. The worst VDD node of the IR check is a
clock tree buffer in the band (``clkbuf_4_1__f_clk``), the worst VSS node
a hold buffer at the north edge. Every ``e_successor`` case meets the bound
(``envelope_e_successor_*_due_max`` 8).

The survivors are those of ``top_signoff_11``: mutant 19
(``u_reset_control.release_count[1]``, which no port shows,
``tb/README.rst``) and control mutant 108 (``u_slice5``'s
``candidate_age[5]`` inverted into ``release_aged``, which shows only in
latency that no case measures). The command again could not try survivors
for equivalence (its mapper asserts).
