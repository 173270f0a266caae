Mutants alone with the cases for the survivors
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

The top's mutants check alone, ``top_mutants_11`` (``signoff run
signoff/frg_top.toml --only mutants -j 6 --out build/signoff/top_mutants_11``,
29 minutes), ran at ``fc7f03f`` with ``pair order`` and ``queued``, before
the turns of ``queued_low``. It drew the same mutants as
``top_signoff_10`` and caught survivor 2, the pair-choice term in
``u_slice4``:

::

  PASS  mutants      2 of 2 items passed, 1721 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_10``
     - ``top_mutants_11``
   * - Mutants, control mutants
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Survivors
     - 2, 19; 108
     - 19; 108

The bench of ``b2f4074`` passes the command's bench check at both levels
(``make signoff-quick``: 15 of 15 and 16 of 16 items), and so does that of
``07408f6`` with the reported case ``e_parked``.
