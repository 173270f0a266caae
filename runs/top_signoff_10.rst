Top whole run on the rebuilt layouts of 139eaf4
===============================================

``signoff run signoff/frg_top.toml -j 8 --record --out
build/signoff/frg_top_10`` in the clean checkout at ``b4fd0d8``, on the
layouts rebuilt there (``runs/slice_signoff_13.rst`` describes the build).
It started when ``slice_signoff_13`` ended and took 114 min, 6,849 s of it
in ``drc``. The bench is that of ``b4fd0d8``. ``levels`` read
``slice_signoff_13`` (``SIGNOFF PASS`` on the same GDS and RTL).
``--record`` renewed the top's rows of ``runs/signoff.csv``, which were
still those of ``top_signoff_8``. Excerpt: ``runs/signoff/frg_top_10.txt``.

Builds of the bench in the two-state simulator for the new bench cases ran
beside it, and a memory guard stopped four of their compiles when free
memory fell below 5 GB. The run itself lost nothing to them.

::

  PASS  slack        42 of 42 items passed, 487 s
  PASS  lvs          7 of 7 items passed, 1696 s
  PASS  ir           2 of 2 items passed, 2335 s
  PASS  mutants      2 of 2 items passed, 3420 s
  PASS  drc          3 of 3 items passed, 6849 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        5 of 6 items passed, 0 s
          fail bench_completion_latency_max: 11 (at most 8) [open: ...]
  SIGNOFF OPEN frg_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_8`` (layouts of ``66a9cc0``)
     - ``top_partial_9`` (layouts of ``139eaf4``)
     - This run
   * - Setup at SS, TT, FF (``func``)
     - +19.1, +144.3, +214.0 ps
     - +4.2, +158.4, +219.2 ps
     - +4.2, +158.4, +219.2 ps
   * - Hold at SS, TT, FF (``func``)
     - +7.0, +8.8, +6.0 ps
     - +19.4, +15.4, +9.2 ps
     - +19.4, +15.4, +9.2 ps
   * - Power (``test=workload``, TT, slices at their own run's figure)
     - 704.8 mW
     - 710.9 mW
     - 711.1 mW
   * - IR drop VDD, VSS (at most 2%)
     - 1.46%, 1.67%
     - 1.39%, 1.55%
     - 1.39% (9.73 mV), 1.55% (10.85 mV)
   * - DRC
     - 0 on 702 windows
     - not run
     - 0 on 702 of 3,510 windows
   * - Mutants, control mutants
     - 28 of 30, 19 of 20
     - not run
     - 28 of 30, 19 of 20
   * - ``completion_latency_max``
     - 11
     - 11
     - 11 (``pairs``)

Every check passed but the goal ``bench_completion_latency_max`` (11
against 8), the open row of ``signoff/pending``, so the top is not signed
off. The deck judged no marker. Another 357,196 markers lie in 16 rules
that the kit's own cells break too, which the command does not judge, as
in every earlier top run.

The survivors, as the command names them (its proof of survivors did not
run, since its mapper stopped on an assertion):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Fault
     - What a port can show
   * - 2 (all)
     - ``u_slice4``: one term of the pair choice of a lane in the rotation
       (``best``, ``start_pick``) stuck at 1
     - The lane takes two pairs for one flit, so a slot is lost, a later
       flit of its row waits for good or a release reads the wrong pair.
       Slice 4 ran only the queue cases of ``test=reorder``, whose flits
       never met the term. The case ``pair order`` came after this run.
   * - 19 (all)
     - ``u_reset_control.release_count[1]`` stuck at 0
     - Nothing, as in ``top_signoff_8`` (``tb/README.rst``).
   * - 108 (control)
     - ``u_slice5``: a bit of the candidate's age inverted
     - As in ``top_signoff_8``: a domain head's release that has not aged
       goes ahead of the lanes and one that has aged after them. Order and
       data are kept, and only latency can show it, which no case measures.
