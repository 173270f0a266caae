Top whole run with the release candidate taken at the grant
===========================================================

``signoff run signoff/frg_top.toml -j 8 --record --out
build/signoff/frg_top_8`` in the clean checkout at ``0b86b8c``, on the
layouts built there from the sources of ``66a9cc0`` (``runs/slice_signoff_10.rst``
describes the build; ``0b86b8c`` changes the bench, documents and
records only). It is the top's first whole run since release 1.0's layouts.
It ran after ``slice_signoff_10`` had ended, with the scan shift, flat
timing and hand-off steps beside it; a planted-fault build beside it was
stopped when the machine's free memory fell to 5 GB (the command's own
process held 27.6 GB when measured during the run). 3 h 3 min. ``levels`` read
``build/signoff/frg_slice_10/report.json`` (PASS). ``--record`` renewed the
top's rows of ``runs/signoff.csv``, so the record check wrote its 61
figures and compared none. Excerpt: ``runs/signoff/frg_top_8.txt``.

::

  PASS  bench        16 of 16 items passed, 405 s
  PASS  slack        42 of 42 items passed, 1676 s
  PASS  ir           2 of 2 items passed, 3894 s
  PASS  mutants      2 of 2 items passed, 6417 s
  PASS  drc          3 of 3 items passed, 10952 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        5 of 6 items passed, 0 s
          fail bench_completion_latency_max: 11 (at most 8) [open: ...]
  N/A   record       61 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN frg_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed but the goal ``bench_completion_latency_max``, 11
against 8, which is the open row of ``signoff/pending``; the top is not
signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_5`` (four ``--only`` runs, layouts of ``4757a60``)
     - This run
   * - Setup at SS, TT, FF (``func``)
     - +35.4, +167.0, +220.8 ps
     - +19.1, +144.3, +214.0 ps
   * - Hold at SS, TT, FF (``func``)
     - +24.5, +15.4, +8.2 ps
     - +7.0, +8.8, +6.0 ps
   * - Power (``test=workload``, TT, slices at their own run's figure)
     - 711.4 mW
     - 704.8 mW
   * - IR drop VDD, VSS (at most 2%)
     - 1.44%, 1.50%
     - 1.46%, 1.67%
   * - Die, utilization
     - 344,789 µm²
     - 344,789 µm², 77.3%
   * - ``completion_latency_max``
     - 13
     - 11
   * - Mutants, control mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - DRC
     - 702 of 3,510 windows
     - 702 of 3,510 windows, 355,164 markers in 16 stock rules not judged

The top's timing moved with its new layout (the top ECO measured +18.8 ps
of setup and +5.7 ps of hold at SS after routing); flat timing gives +19.6
ps and +7.0 ps at SS and +6.0 ps of hold at FF (``runs/flat_timing_5.rst``).
The IR split with the slice's 0.69% gives 2.15% and 2.36% of the 3%
(``make report-ir``, ``ir_split: PASS``).

The mutants check kept two survivors. 19, ``release_count[1]`` of the reset
control stuck at 0, is the one that no port can show (``tb/README.rst``).
108 inverts ``candidate_age[5]`` in ``u_slice5``'s ranking term
``candidate_age[5] | candidate_first``, so a domain head's release that has
not aged goes ahead of the lanes and one that has aged after them; order
and data are kept and only latency can show it, which no case measured. No
bench case was added for it. The command's proof of survivors did not run
(its mapper asserts, and the design is too large for its second proof).

The run used the bench of ``0b86b8c``. The cases ``ready`` and ``late
duplicates`` (``de2cf9c``) came after it and are not in this run.
