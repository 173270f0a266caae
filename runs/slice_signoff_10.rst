Slice whole run with the release candidate taken at the grant
=============================================================

``signoff run signoff/frg_slice.toml -j 8 --record --out
build/signoff/frg_slice_10`` in the clean checkout at ``da948bc``, on the
layouts that ``make synth slice-finish slice-views top-finish top-sources``
built there from an empty ``build/`` at ``66a9cc0`` (about 15 min beside a
Verilator build). ``da948bc`` changes only the bench and its notes against
``66a9cc0``; the RTL (``5fda9e2``), constraints and flow are the same, so
the layouts are those of ``da948bc``. The run took 65 min and ran alone
but for the scan shift simulations and a planted-fault run. ``--record``
renewed the slice's rows of ``runs/signoff.csv``, so the record check wrote
its 60 figures and compared none. Excerpt: ``runs/signoff/frg_slice_10.txt``.

::

  PASS  bench        15 of 15 items passed, 805 s
  PASS  slack        36 of 36 items passed, 776 s
  PASS  drc          3 of 3 items passed, 2970 s
  PASS  power        3 of 3 items passed, 3076 s
  PASS  mutants      2 of 2 items passed, 3170 s
  PASS  ir           2 of 2 items passed, 3300 s
  PASS  sdc          20 of 20 items passed, 3873 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       60 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS frg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_signoff_9``
     - This run
   * - Setup at SS, TT, FF (``func``)
     - +17.8, +74.7, +102.5 ps
     - +12.5, +68.0, +95.1 ps
   * - Hold at SS, TT, FF (``func``)
     - +21.4, +14.2, +9.5 ps
     - +22.4, +15.6, +9.6 ps
   * - Synthesized cells; cells and cell area after routing
     - 82,669 cells (15,106 registers); 14,793 µm²
     - 83,475 cells (15,107 registers); 83,081 cells, 14,717 µm²
   * - Utilization, die
     - 61.8%, 30,831 µm²
     - 61.6%, 30,831 µm² (goal at most 32,500)
   * - Power (``test=workload``, TT)
     - 80.56 mW
     - 79.66 mW
   * - IR drop VDD, VSS (at most 1%)
     - 0.69%, 0.68%
     - 0.69%, 0.69%
   * - ``bench_cycles``, ``completion_latency_max``
     - 7,012, 13
     - 6,578, 11
   * - Mutants, control mutants
     - 27 of 30, 17 of 20
     - 28 of 30, 18 of 20

The setup figure at SS falls by 5.3 ps: the grant's successor is now a
source of the release candidate, and the candidate's successor a term of
the lanes' slot requests (commit ``5fda9e2``). The workload is shorter
because the envelope cases' release chains leave one a cycle.

The mutants check kept four survivors. 96 and 104 are the two that no port
can show (``tb/README.rst``). 8 (``freed[106]`` stuck at 1) clears tag
106's arrived bit in every cycle, and 17 inverts one term of the pick of the
lowest done domain head for tags 228 to 231. The bench of ``da948bc`` has no
case for either; the cases ``late duplicates`` and ``ready`` of ``de2cf9c``
kill both in the four-state simulator, with the fault planted in a build
copy of the RTL. The survivors 24 and 100 of ``slice_signoff_9``, both in
the same-cycle successor's wait, were drawn again and caught: 24 by
``test=random`` seed 3, 100 by ``test=links`` seed 6, whose same-cycle
follower case ``da948bc`` rebuilt (``runs/envelope_2.rst``).
The command's proof of survivors did not run (its mapper asserts, as
before).
