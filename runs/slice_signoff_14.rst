Slice whole run on the read-first write registers
=================================================

``signoff run signoff/frg_slice.toml -j 8 --record --out
build/signoff/frg_slice_14`` at ``6aeb23c``: the RTL of ``b70e8fd`` (the
release expected to read goes ahead of the write registers of its pairs)
and the bench of ``290a5a7`` (envelope cases ``e_parked`` as a check,
``e_forced`` and ``e_waiting``). ``make synth-slice slice-finish
slice-views`` took 6 min 48 s at eight threads. The run took 54 min and
ended ``SIGNOFF PASS``. ``--record`` renewed the slice's rows of
``runs/signoff.csv``. Excerpt: ``runs/signoff/frg_slice_14.txt``.

::

  PASS  slack        36 of 36 items passed, 830 s
  PASS  bench        15 of 15 items passed, 756 s
  PASS  drc          3 of 3 items passed, 2253 s
  PASS  mutants      2 of 2 items passed, 2413 s
  PASS  ir           2 of 2 items passed, 2563 s
  N/A   record       106 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS frg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_signoff_13``
     - This run
   * - Setup at SS, TT, FF (``func``)
     - +10.2, +66.9, +88.6 ps
     - +4.0, +57.0, +82.2 ps
   * - Hold at SS, TT, FF (``func``)
     - +21.0, +11.7, +7.2 ps
     - +24.9, +16.0, +9.9 ps
   * - Synthesized cells; cell area after routing; utilization
     - 88,330; 15,587 µm²; 64.5%
     - 88,812; 15,592 µm²; 64.5%
   * - Power (``test=workload``, TT)
     - 81.00 mW
     - 80.88 mW (macros 44.84 mW)
   * - IR drop VDD, VSS (at most 1%)
     - 0.69%, 0.68%
     - 0.70%, 0.68%
   * - ``bench_cycles``, ``completion_latency_max``
     - 8,029, 11
     - 9,491, 11 (``pairs``)
   * - ``envelope_e_parked_latency_max``; ``envelope_rate_latency_max``
     - not in that bench; 8
     - 8; 6
   * - Mutants, control mutants
     - 28 of 30, 18 of 20
     - 30 of 30, 18 of 20

The worst setup path at SS runs from ``rx_flit[396]`` into a lane's
``tag_copy`` (+4.0 ps), inside the slice's receive budget of 0.7 of the
period; the same kind of path was the worst at +10.2 ps before. The
receive inputs keep 4.0 ps, the valid inputs 30.8 ps and ``tx_credit``
19.4 ps under their budgets (a separate timing of the signed-off layout
with its SS wires). The top's receive broadcast had used part of the
slice's margin on these pins, which its layout then missed
(``runs/top_route_2.rst``).

The two control survivors are those of earlier runs (96 and 103,
``tb/README.rst``). The command again could not try survivors for
equivalence (its mapper stopped on an assertion,
``mutants/proofs/proof_model.log``).
