Planted faults on the same-cycle successor's wait and the contested pair ranking
================================================================================

The thirteen patches of ``tests/cases/mutants`` were applied, one at a
time, to a copy of the RTL of ``919fd8e`` and run with the bench of
``6f146bd`` (``+test=reorder +seed=5``) in the four-state simulator (one
thread, two side by side), by the same scratch script as
``runs/planted_mutants_6.rst``. The unpatched RTL passes ``test=reorder``
in 32,132 cycles and ``test=workload`` in 9,565, and all twelve runs of
``design.json`` pass with it.

``start_pick_term_stuck1`` no longer applied, since the lanes' choice now
takes a ranking of its own for each lane (``52e8eb5``). Its patch was
written again for the new line with the same fault (the term of ``best()``
that lets pair 3 exclude pair 1 stuck at 1 for the lane that leads the
order); the other twelve applied as they were.

.. list-table::
   :header-rows: 1

   * - Patch
     - First failure
   * - ``fill_pairs_second_bit1``
     - cycle 448, slice 0: response header or data unknown
   * - ``fill_pairs_second_bit1_first``
     - cycle 514, slice 0: response header or data unknown
   * - ``flit_pairs_tag205``
     - cycle 1,809, slice 0: response data of tag 205 wrong
   * - ``follow_busy_slot0``
     - cycle 5,567, slice 0: tag 5 left 10 cycles after its header
   * - ``free_count_pair3_bit3``
     - cycle 8,547, slice 3: tag 238 left 9 cycles after its header
   * - ``freed_tag106``
     - cycle 6,752, slice 0: a response header matches no completed request
   * - ``later_uses_bit0``
     - cycle 22,612, slice 0, ``e_waiting``: tag 5 left 9 cycles after its
       header
   * - ``later_uses_slot_pair1``
     - cycle 22,791, slice 0, ``e_waiting`` turn 1: tag 5 left 9 cycles
       after its header
   * - ``next_high_bit8``
     - cycle 4,158: reorder case, completions without a response after 2,000
       cycles
   * - ``release_pick_unmasked``
     - passes, a listed miss
   * - ``release_select_group14``
     - cycle 7,911: reorder case, completions without a response after 2,000
       cycles
   * - ``row_busy_lane3_pair2``
     - watchdog at cycle 60,001
   * - ``start_pick_term_stuck1`` (patch written again)
     - cycle 4,158: reorder case, completions without a response after 2,000
       cycles

Twelve of thirteen fail the bench. ``release_pick_unmasked`` passes, as on
the RTL of ``b70e8fd``. The probe of ``runs/planted_mutants_6.rst`` ran
again on a scratch copy of the RTL of ``919fd8e`` (``$display`` lines in
the response queue, not in the tree), over the thirteen runs of
``bench_all`` (the twelve of ``design.json`` and ``test=envelope``) and the
3,006 patterns of ``make envelope-search``: the response register took a
release nine times, all in the bench runs, each with its flits written,
never beside a queue slot's release, and no release waited in it for its
flits. The search gave the same 19 misses with the probe. No proof was
run, so the patch stays a listed miss. ``tests/cases/mutants/run.sh`` was not run (its two-state
builds take more than 50 minutes a patch).
