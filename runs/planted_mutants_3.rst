Planted faults on the RTL with the release candidate taken at the grant
=======================================================================

The eight patches of ``tests/cases/mutants``, two of them new for the
slice's mutant survivors, each applied to a copy of the RTL of ``5fda9e2``
under ``build/``, run with ``+test=reorder +seed=5 +period_ns=0.943`` in the
four-state simulator (``FOUR_STATE_SIM`` of ``tools/``, seed 1, one thread), four at a
time, about 10 s a run. The bench is that of ``de2cf9c``.

Not run: ``tests/cases/mutants/run.sh`` itself, which builds each patch with
Verilator (about 20 minutes a build at four jobs). Two starts of it were
stopped, one because the top's sign-off run needed the memory and one
because a build at two jobs took over 50 minutes; neither reached a
verdict. The verdicts below are the simulator runs only.

Each line gives the first ``BENCH FAIL`` and the run's last line, cut at
110 characters:

::

  flit_pairs_tag205: BENCH FAIL cycle 1676: slice 0 response data of slice 0 tag 205 domain 960 relaxed load siz
                     BENCH FAIL: 6 checks failed
  follow_busy_slot0: BENCH FAIL cycle 5857: slice 0 tag 12 domain 961 relaxed load size 5 reqid 524 (request 161
                     BENCH FAIL: 9 checks failed
  free_count_pair3_bit3: BENCH FAIL cycle 8837: slice 3 tag 240 domain 964 relaxed load size 5 reqid 240 (reque
                     BENCH FAIL: 23 checks failed
  next_high_bit8: BENCH FAIL cycle 4025: reorder case: completions without a response after 2000 cycles
                     BENCH FAIL: 3 checks failed
  release_pick_unmasked: BENCH FAIL cycle 5742: slice 0 response 3c2c526a for domain 962 matches no completed re
                     BENCH FAIL: 758 checks failed
  row_busy_lane3_pair2: BENCH FAIL cycle 60001: watchdog: test reorder still running after 60000 cycles
                     BENCH FAIL: 1 checks failed
  freed_tag106 (survivor 8): BENCH FAIL cycle 7018: slice 0 response header 3c0a538b matches no completed req
                     BENCH FAIL: 1 checks failed
  release_select_group14 (survivor 17): BENCH FAIL cycle 6169: slice 0 response 3c345362 names domain 963, whi
                     BENCH FAIL: 7685 checks failed

All eight fail. On the bench of ``da948bc`` (before the rebuilt
``releases`` and ``slots``) ``release_pick_unmasked`` and
``follow_busy_slot0`` passed the run, and on that of ``ed5cb93`` (before
``ready`` and ``late duplicates``) the two survivor faults passed it; the
bench's commits ``ed5cb93`` and ``de2cf9c`` say how each case reaches its
fault. The two survivor faults are now patches beside the others,
``freed_tag106.patch`` (``freed[106]`` tied to 1 in
``rtl/frg_completion.v``) and ``release_select_group14.patch`` (group 14 of
the release select gets a copy of ``frg_find_first16`` whose bit 1 of the
second group of four uses ``value[0]`` for ``~value[0]``), as the mutants
check of ``slice_signoff_10`` drew them; the runs above used the same
changes made by hand in build copies.

Before ``de2cf9c`` a fault that stopped a reorder case from collecting its
requests crashed the bench on a missing item (``flit_pairs_tag205``,
``next_high_bit8``); the run now ends with ``BENCH FAIL`` at that point.
