Planted faults on the queue-order RTL
=====================================

The eight patches of ``tests/cases/mutants`` were applied, one at a time, to
a copy of the RTL of ``139eaf4`` and run with the bench of ``449e20d``
(``+test=reorder +seed=5``) in the four-state simulator (``FOUR_STATE_SIM``
of ``tools/``, one thread, all eight side by side, about a minute). The
unpatched RTL passes the same run in 19,537 cycles. Every patch fails.

.. list-table::
   :header-rows: 1

   * - Patch
     - First failure
   * - ``flit_pairs_tag205``
     - cycle 1,676, slice 0: response data of tag 205 wrong
   * - ``next_high_bit8``
     - cycle 4,734: reorder case, completions without a response after 2,000
       cycles
   * - ``release_pick_unmasked``
     - cycle 5,894, slice 0: response ``3c8d360c`` names domain 968, which
       has no request outstanding
   * - ``follow_busy_slot0``
     - cycle 5,968, slice 0: tag 2 leaves 10 cycles after its header
   * - ``freed_tag106``
     - cycle 7,169, slice 0: response header ``3c0a50d2`` matches no
       completed request of domain 960
   * - ``release_select_group14``
     - cycle 8,328: reorder case, completions without a response after
       2,000 cycles
   * - ``free_count_pair3_bit3``
     - cycle 8,999, slice 3: tag 238 leaves 9 cycles after its header
   * - ``row_busy_lane3_pair2``
     - cycle 60,001: watchdog, the run still going after 60,000 cycles

On the RTL of ``e594c6f`` with the bench of ``ea964c2``,
``release_pick_unmasked`` passed: a chain candidate now takes its slot
behind its predecessor's entry and never the empty response register, so
the ``releases`` case no longer had a release in the register beside a
queued one. The second part of ``releases`` (``8fde878``) puts a domain
head's release there while a write register holds its pairs, and the patch
fails again.

The ninth patch, ``fill_pairs_second_bit1`` (``756caf7``), plants the
survivor 0 of ``slice_signoff_12``: the pair filled in for a release's
second data flit reads pair 2 or 3 where the flit went into pair 0 or 1.
The bench of ``449e20d`` passes with it. The ``late flits`` case of
``756caf7`` holds a chain candidate's data flits back until after its
grant, in an empty buffer, so the second flit goes into pair 1, and the
patch fails at cycle 448: ``slice 0 response header or data unknown:
3c0c516c`` (the upper half of tag 1's data). Planted in ``u_slice7`` alone
it fails at cycle 18,890 on slice 7. With that bench the unpatched RTL
passes ``test=reorder`` in 20,035 cycles and ``test=workload`` in 8,029,
and the other eight patches still fail (first failures at cycles 1,739 to
9,081 and the watchdog).

Not run to a verdict: ``tests/cases/mutants/run.sh``, which builds each
patch with Verilator. Its run on ``release_pick_unmasked`` was stopped after
23 minutes of C++ compilation, so the script has no verdict on this RTL.
