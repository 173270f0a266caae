Planted faults with the cases releases and slots
================================================

The top's release run ``top_signoff_3`` kept two survivors in the response
queue that a port can show, and ``planted_mutants_1`` left their patches as
listed misses. The bench's reorder cases ``releases`` and ``slots``
(commit ``e3d5d74``, described in ``tb/README.rst``) now build the two
cycle orders that expose them:

* ``releases``: a release takes the empty response register while four
  lanes write data flits into every reorder-buffer pair, so its read is
  held for a cycle, and a second release takes a queue slot in that cycle.
  Without the register's mask the pick takes both.
* ``slots``: a successor reaches its lane head two cycles after its
  predecessor took a queue slot, in three rounds that put the predecessor
  in each slot once. With ``follow_busy[0]`` stuck at 0, slot 0 no longer
  names it.

``MUTANT_JOBS=4 tests/cases/mutants/run.sh`` in the main checkout with the
bench of ``e3d5d74`` (the RTL of ``1d17f4b``), over all seven patches, 94
minutes. Each line is cut after 110 characters:

::

  flit_pairs_tag205: caught: BENCH FAIL cycle 2500: slice 0 response data of slice 0 tag 205 domain 960 relaxed
  follow_busy_slot0: caught: BENCH FAIL cycle 7394: slice 0 tag 5 domain 961 relaxed load size 5 reqid 472 (requ
  free_count_pair3_bit3: caught: BENCH FAIL cycle 9267: slice 3 tag 238 domain 962 relaxed load size 5 reqid 629
  next_high_bit8: caught: BENCH FAIL cycle 5045: reorder case: completions without a response after 2000 cycles
  release_pick_unmasked: caught: BENCH FAIL cycle 7291: slice 0 response header 3c0c52fd matches no completed re
  row_busy_lane3_pair2: caught: BENCH FAIL cycle 60001: watchdog: test reorder still running after 60000 cycles
  second_tag211_bit2: caught: BENCH FAIL cycle 14432: slice 7 tag 255 domain 969 relaxed load size 5 reqid 205 (
  mutants: PASS

.. list-table::
   :header-rows: 1

   * - Patch
     - ``planted_mutants_1``
     - This run
   * - ``release_pick_unmasked``
     - passed with the fault in place
     - caught at cycle 7,291 (``releases``: tag 2 leaves with tag 0's
       request fields)
   * - ``follow_busy_slot0``
     - passed with the fault in place
     - caught at cycle 7,394 (``slots``: tag 5, next in its domain, leaves
       10 cycles after its header)
   * - the other five
     - caught
     - caught, those after the slice 0 cases 182 cycles later

The bad-input case ``survivor/route_rob_bit1.patch`` was run again with
``MUTANT_DIR=build/mutants_cases_survivor`` and the script failed on it as
it should (``mutants: FAIL, 1 not caught``, exit 1).

Both cases depend on a cycle order that no port confirms: ``releases`` on
the four data flits landing in the cycle of the register's reservation,
and ``slots`` on the queue head moving by two each round. A later timing
change of the RTL could make either pass without reaching its fault, and
only this script with the planted patches would notice.

The two cases add 180 cycles to ``test=workload`` (7,711 to 7,891) and 181
to ``test=reorder``; all twelve bench runs pass on the RTL, and no other
bench figure changed.

The sign-off command's own mutants check on this bench (``top_record_2``)
still kept both survivors, because it puts each mutant in one slice
(``u_slice7`` and ``u_slice2``) and the cases ran on slice 0 only. An RTL
copy whose fault is switched on by a plusarg in one named slice showed it:

.. list-table::
   :header-rows: 1

   * - Fault, slice
     - Bench of ``e3d5d74`` (cases on slice 0)
     - Bench of ``57908fb`` (cases on every slice)
   * - release pick without the mask, ``u_slice7``
     - ``BENCH PASS``
     - ``BENCH FAIL cycle 15582: slice 7 response header 3c0151fc
       matches no completed request of domain 960``
   * - ``follow_busy[0]`` stuck at 0, ``u_slice2``
     - ``BENCH PASS``
     - ``BENCH FAIL cycle 14787: slice 2 tag 8 ... next in its domain
       left 10 cycles after its completion header``
   * - none
     - ``BENCH PASS``
     - ``BENCH PASS``

So ``test=reorder`` of ``57908fb`` runs both cases on slices 1 to 7 after
its other cases. The patches of ``run.sh`` fail before that point, so the
script was not run again on that bench. The copy is kept in no file of the
project: it was a check of the reasoning, and ``top_record_3`` is the run
that judges the bench.
