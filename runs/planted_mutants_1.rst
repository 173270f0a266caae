Planted faults, every patch
===========================

``bash tests/cases/mutants/run.sh`` (four build jobs, ``test=reorder
+seed=5``, 300 s a run) in the clean checkout of ``1d17f4b`` at
``74cb657``, over the five patches of ``tests/cases/mutants/``. Each patch
plants its fault in a copy of ``rtl/``, the bench is built on the copy and
the run must fail or hang. The script's output, each line cut after
110 characters:

::

  flit_pairs_tag205: caught: BENCH FAIL cycle 2500: slice 0 response data of slice 0 tag 205 domain 960 relaxed 
  free_count_pair3_bit3: caught: BENCH FAIL cycle 9085: slice 3 tag 240 domain 964 relaxed load size 5 reqid 240
  next_high_bit8: caught: BENCH FAIL cycle 5045: reorder case: completions without a response after 2000 cycles
  row_busy_lane3_pair2: caught: BENCH FAIL cycle 60001: watchdog: test reorder still running after 60000 cycles
  second_tag211_bit2: caught: BENCH FAIL cycle 14250: slice 7 tag 255 domain 969 relaxed load size 5 reqid 205 (
  mutants: PASS

Every patch was caught, each at the cycle that ``tb/README.rst`` gives.
The script's bad-input case was run after it in the same checkout,
``MUTANT_DIR=build/mutants_survivor bash tests/cases/mutants/run.sh
tests/cases/mutants/survivor/route_rob_bit1.patch`` (the ``ROUTE_ROB``
survivor, which no port can show), and the script failed on it as it
should:

::

  route_rob_bit1: FAIL, the run passed with the fault in place
  mutants: FAIL, 1 not caught
  exit 1

The top's release run ``top_signoff_3`` then kept two survivors in the
response queue that a port can show (``tb/README.rst``). Each was planted
in every slice and run by the same script (three build jobs):

::

  release_pick_unmasked: FAIL, the run passed with the fault in place
  follow_busy_slot0: FAIL, the run passed with the fault in place
  mutants: FAIL, 2 not caught
  exit 1

Both patches stay in ``tests/cases/mutants/`` as listed misses: the bench
has no case that reaches either fault, and ``run.sh`` over every patch
fails until it has.
