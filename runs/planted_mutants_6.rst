Planted faults on the read-first write registers
================================================

The thirteen patches of ``tests/cases/mutants`` were applied, one at a
time, to a copy of the RTL of ``b70e8fd`` and run with the bench of
``290a5a7`` (``+test=reorder +seed=5``) in the four-state simulator (one
thread, four side by side). The script lived in the build folder and is
not committed; it lists a patch's RTL files and gives the bench by
absolute path. The unpatched RTL passes ``test=reorder`` in 32,238 cycles
and ``test=workload`` in 9,491, and all twelve runs of ``design.json``
pass with it.

With the bench of ``4b40d9d``, before ``e_waiting``, three patches passed:
``later_uses_bit0``, ``later_uses_slot_pair1`` and
``release_pick_unmasked``. Since ``b70e8fd`` a release's read goes ahead of
the write registers of its pairs, so ``queued`` no longer holds the
release behind the one in front of it, and the read preference of waiting
releases no longer showed there. ``e_waiting`` (``1915f57``) puts a written
release behind one whose flits come late while a lane writes, and the two
``later_uses`` patches fail again.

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
     - cycle 5,584, slice 0: tag 12 left 10 cycles after its header
   * - ``free_count_pair3_bit3``
     - cycle 8,562, slice 3: tag 240 left 9 cycles after its header
   * - ``freed_tag106``
     - cycle 6,749, slice 0: a response header matches no completed request
   * - ``later_uses_bit0``
     - cycle 22,609, slice 0, ``e_waiting``: tag 5 left 9 cycles after its
       header
   * - ``later_uses_slot_pair1``
     - cycle 22,789, slice 0, ``e_waiting`` turn 1: tag 5 left 9 cycles
       after its header
   * - ``next_high_bit8``
     - cycle 4,722: reorder case, completions without a response after 2,000
       cycles
   * - ``release_pick_unmasked``
     - passes, a listed miss
   * - ``release_select_group14``
     - cycle 7,908: reorder case, completions without a response after 2,000
       cycles
   * - ``row_busy_lane3_pair2``
     - watchdog at cycle 60,001
   * - ``start_pick_term_stuck1``
     - watchdog at cycle 60,001

``release_pick_unmasked`` lets a release in the response register leave
the queue's releases unmasked in the release pick. It matters only when a
release waits in the response register beside a release in a queue slot.
Since ``b70e8fd`` a release reaches the response register only when it is
the head of its domain, done and the queue is empty, and it reads in the
cycle after its grant, since the write registers of its pairs keep their
flits then and no older header read waits for its bank. A probe in a
scratch copy of the RTL, over the twelve bench runs and the 3,000 patterns
of the envelope search, saw the register take a release nine times, each
reading in the cycle after its grant, never beside a queue slot's release.
No proof was run, so the patch stays in the tree as a listed miss, and
``tests/cases/mutants/run.sh`` over every patch is expected to end with
one not caught. That script itself was not run (its two-state builds take
more than 50 minutes a patch).
