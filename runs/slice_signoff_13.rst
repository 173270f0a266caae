Slice whole run on the rebuilt layouts of 139eaf4
=================================================

``signoff run signoff/frg_slice.toml -j 8 --record --out
build/signoff/frg_slice_13`` in a clean checkout at ``b4fd0d8`` on a new
machine, whose RTL, constraints and flow equal those of ``139eaf4``. The
build folder started empty. ``make synth-slice slice-finish slice-views``
took 5 min 48 s and ``make top-finish top-sources`` 4 min 45 s, both at
eight threads, and ``top-sources`` wrote ``signoff/frg_top.sources.toml``
unchanged. The run took 50 min. ``--record`` renewed the slice's rows of
``runs/signoff.csv``. Excerpt: ``runs/signoff/frg_slice_13.txt``.

Every layout figure equals that of ``slice_signoff_12``, so the flow
rebuilt the same slice. The bench is that of ``b4fd0d8``, which adds the
case ``late flits`` (``756caf7``) to the bench of ``slice_signoff_12``. Its
extra cycles move the bench's figures a little.

::

  PASS  slack        36 of 36 items passed, 819 s
  PASS  bench        15 of 15 items passed, 912 s
  PASS  power        3 of 3 items passed, 1971 s
  PASS  drc          3 of 3 items passed, 2030 s
  PASS  mutants      2 of 2 items passed, 2127 s
  PASS  ir           2 of 2 items passed, 2139 s
  N/A   record       99 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS frg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_signoff_12``
     - This run
   * - Setup at SS, TT, FF (``func``)
     - +10.2, +66.9, +88.6 ps
     - +10.2, +66.9, +88.6 ps
   * - Hold at SS, TT, FF (``func``)
     - +21.0, +11.7, +7.2 ps
     - +21.0, +11.7, +7.2 ps
   * - Synthesized cells; cell area after routing; utilization
     - 88,330; 15,587 µm²; 64.5%
     - 88,330; 15,587 µm²; 64.5%
   * - Power (``test=workload``, TT)
     - 80.99 mW
     - 81.00 mW (macros 44.85 mW)
   * - IR drop VDD (at most 1%)
     - 0.69%
     - 0.69% (4.85 mV)
   * - ``bench_cycles``, ``completion_latency_max``
     - 7,965, 11
     - 8,029, 11 (``pairs``)
   * - ``envelope_rate_latency_max``
     - 7
     - 8
   * - Mutants, control mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The survivors are the same four as in ``slice_signoff_12``, and the command
again could not try them for equivalence (its mapper stopped on an
assertion, ``mutants/proofs/proof_model.log``).

Survivor 0 (``fill_pairs``: bit 1 of the second data flit's pair stuck at
1) was expected to die in ``late flits`` and did not. The mutant sits on one
of the four unrolled steps of the loop over the pairs, and a later step
overwrites it when its own pair matches. In ``late flits`` the late second
flit goes into pair 1, so the step of pair 1 writes the right value after
a mutated step of pair 0. The planted patch ``fill_pairs_second_bit1``
changes every step at once, which is why it failed the bench where this
mutant does not. A case with the late second flit in pair 0 is needed.

Survivor 20 (``later_uses``: bit 1 of the second flit's pair mask of a
waiting release stuck at 0) still has no case. It changes only which pairs
the lanes rank last.

Survivors 96 and 103 are the control mutants that show at no port
(``tb/README.rst``).
