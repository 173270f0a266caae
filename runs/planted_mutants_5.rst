Planted faults with the cases for the survivors of the sign-off runs
====================================================================

The thirteen patches of ``tests/cases/mutants`` were applied, one at a
time, to a copy of the RTL of ``139eaf4`` and run with the bench of
``1b06b02`` (``+test=reorder +seed=5``) in the four-state simulator
(``FOUR_STATE_SIM`` of ``tools/``, one thread, three side by side, 33 s in
all). The script that ran them lived in the build folder and is not
committed; it lists a patch's new files with the RTL, as
``release_select_group14`` needs, and gives the bench by absolute path. The
unpatched RTL passes ``test=reorder`` in 28,117 cycles and
``test=workload`` in 8,749 (``make sim-4state``, all twelve runs pass).
Every patch fails. A first round with the twelve patches and the bench of
``fc7f03f`` gave the same first failures.

.. list-table::
   :header-rows: 1

   * - Patch
     - First failure
   * - ``fill_pairs_second_bit1``
     - cycle 448, slice 0: response header or data unknown
   * - ``fill_pairs_second_bit1_first`` (new)
     - cycle 514, slice 0: response header or data unknown
   * - ``flit_pairs_tag205``
     - cycle 1,809, slice 0: response data of tag 205 wrong
   * - ``next_high_bit8``
     - cycle 4,158: reorder case, completions without a response after 2,000
       cycles
   * - ``release_pick_unmasked``
     - cycle 6,039, slice 0: a response names a domain with no request
       outstanding
   * - ``follow_busy_slot0``
     - cycle 6,150, slice 0: tag 12 leaves 10 cycles after its header
   * - ``start_pick_term_stuck1`` (new)
     - cycle 6,464: reorder case, completions without a response after
       2,000 cycles
   * - ``freed_tag106``
     - cycle 7,315, slice 0: a response header matches no completed request
   * - ``release_select_group14``
     - cycle 8,474: reorder case, completions without a response after
       2,000 cycles
   * - ``free_count_pair3_bit3``
     - cycle 9,147, slice 3: tag 238 leaves 9 cycles after its header
   * - ``later_uses_bit0`` (new)
     - cycle 22,821, slice 0: tag 6 leaves 10 cycles after its header
       (envelope case ``queued``)
   * - ``later_uses_slot_pair1`` (new)
     - cycle 23,302, slice 0: tag 6 leaves 10 cycles after its header
       (``queued_turn5``)
   * - ``row_busy_lane3_pair2``
     - cycle 60,001: watchdog, the run still going after 60,000 cycles

The three new patches stand for the survivors of the sign-off runs on these
layouts. ``later_uses_bit0`` clears a whole bit of the read preference
that survivor 20 of ``slice_signoff_13`` touches in one queue slot and for
one flit only, and the envelope case ``queued`` (``ea12151``) kills it: a
release queued behind a held one, while another domain's reads park, leaves
after 10 cycles when a lane writes its pair in the cycle it reads. The
command's own mutant is narrower: it acts in queue slot 3 alone, where
``queued`` never put the waiting release, and it survived in
``slice_mutants_14``. The five turns of ``queued_low`` (``7535503``) move
the queue's head one slot a turn, so the release waits once in each of
slots 0 to 5, and ``later_uses_slot_pair1`` (``1b06b02``), the exact
mutant, fails at cycle 23,302. The command's mutated netlist with mutant
20 switched on fails the same way. ``start_pick_term_stuck1``
stands for survivor 2 of ``top_signoff_10`` (a term of the pair choice in
``u_slice4``), and the case ``pair order`` (``048aa4e``, ``de66238``) kills
it on every lane's copy of the choice and on slices 1 to 7.
``fill_pairs_second_bit1_first`` puts the fault of survivor 0 into the loop
step for pair 0, which ``late flits`` missed, and its second pass
(``dd30a96``) kills it.

Survivor 0 itself sits in the loop step for pair 2 of queue slot 0 (read
from the command's mutated netlist). That step only acts while pair 2's
write register holds a flit of the slot's tag. A second flit in pair 2
already has the bit set, and a first flit's value is written over by the
second flit's step before the release can read. So no port can show it,
and no bench can kill it.

Not run to a verdict: ``tests/cases/mutants/run.sh``, which builds each
patch in the two-state simulator. Its C++ build of one patch ran for more than
50 minutes and 11 GB on this machine before it was stopped, so twelve
builds did not fit beside the sign-off runs.
