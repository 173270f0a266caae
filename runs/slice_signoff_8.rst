Slice whole run on the bench with the reorder cases on every slice
==================================================================

``signoff run signoff/frg_slice.toml -j 12 --out build/signoff/frg_slice_8``
in the clean checkout, then at ``7885233``, on the layouts of ``82df347``
(those of release 1.0). It is the slice's first whole run on the bench of
``57908fb`` (``test=reorder`` runs the cases ``releases`` and ``slots`` on
slices 1 to 7 as well); ``slice_signoff_7`` ran on the bench before that
change. It started after the top's whole run ``top_signoff_4`` had ended,
with nothing heavy beside it, and took 2 h 9 min, the timing audit of
both modes at SS being the longest part (7,746 s). Excerpt:
``runs/signoff/frg_slice_8.txt``.

::

  PASS  bench        15 of 15 items passed, 364 s
  PASS  mutants      2 of 2 items passed, 2167 s
  PASS  power        3 of 3 items passed, 2423 s
  PASS  ir           2 of 2 items passed, 2648 s
  PASS  constrained  19 of 19 items passed, 7747 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       51 of 51 items passed, 0 s
  SIGNOFF PASS frg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_signoff_7``
     - This run
   * - Setup at SS, TT, FF (``func``)
     - +24.4 ps
     - +24.4 ps (``rx_flit[142]`` into lane 1's tag copy), +70.0, +89.2 ps
   * - Hold at SS, TT, FF (``func``)
     - +9.8 ps at FF
     - +17.7, +14.7, +9.8 ps
   * - Power (``test=workload``, TT)
     - 79.15 mW
     - 79.15 mW
   * - IR drop VDD, VSS (at most 1%)
     - 0.69%, 0.70%
     - 0.69%, 0.70%
   * - Die (goal at most 32,500 µm²)
     - 30,831 µm²
     - 30,831 µm²
   * - ``bench_cycles``
     - 7,891
     - 7,891
   * - Record check
     - 51 of 51
     - 51 of 51
   * - Mutants, control mutants
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

No figure changed: the workload and the slice-0 cases that the figures come
from are the same, and the cases added on slices 1 to 7 print no figure. The
mutants check kept the same two control survivors as before (97, the
``decide_hit`` term, and 105, the ``ROUTE_ROB`` bit), which no port can show
(``tb/README.rst``); its proof of survivors did not run, as in earlier runs
(the mapper asserts). The bench's runs took 49 s together, against the 40 s
above which the command notes that its gate-level and mutant checks slow
down.
