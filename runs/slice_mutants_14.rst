Slice mutants with the cases for the survivors
==============================================

``signoff run signoff/frg_slice.toml --only mutants -j 4 --out
build/signoff/slice_mutants_14`` at ``f2547f1``, on the layouts of
``slice_signoff_13``, with the bench that gained ``queued``, ``pair order``
and the second pass of ``late flits``. It took 8 minutes. The command drew
the same 50 mutants as in ``slice_signoff_13``.

::

  PASS  mutants      2 of 2 items passed, 472 s
  SIGNOFF PARTIAL frg_slice (not signed off): 1 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_signoff_13``
     - This run
   * - Mutants, control mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Survivors
     - 0, 20; 96, 103
     - 0, 20; 96, 103

Survivor 0 sits in a step of the fill loop that no port can show
(``runs/planted_mutants_5.rst``). Survivor 20 lives on: it clears the
second flit's pair 1 from the read preference of one queue slot only, and
``queued`` does not put a waiting release with its second flit in pair 1
into that slot. The planted patch ``later_uses_bit0``, which clears the
whole bit, fails the bench. The control survivors 96 and 103 show at no
port (``tb/README.rst``).

A second mutants-only run, ``slice_mutants_15`` (``--out
build/signoff/slice_mutants_15``, 8 minutes), at ``b2f4074`` with the five
turns of ``queued_low`` (``7535503``) caught survivor 20:

::

  PASS  mutants      2 of 2 items passed, 454 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_mutants_14``
     - ``slice_mutants_15``
   * - Mutants, control mutants
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Survivors
     - 0, 20; 96, 103
     - 0; 96, 103
