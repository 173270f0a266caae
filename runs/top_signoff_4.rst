Top whole run on the bench with the reorder cases on every slice
================================================================

``signoff run signoff/frg_top.toml -j 12 --out build/signoff/frg_top_4`` in
the clean checkout, then at ``7bdf292``, on the layouts of ``82df347`` (those
of release 1.0). It is the top's first whole run since ``top_signoff_3``,
and the first on the bench of ``57908fb`` (the reorder cases ``releases``
and ``slots`` on every slice), without the release bars. The slice's report
that the check ``levels`` read was ``slice_signoff_7`` (``SIGNOFF PASS``,
same GDS and RTL). Beside it ran only the build and runs of
``pairs_growth_1`` (two build jobs). It took 3 h 3 min, the drc check's
702 windows being the longest part (11,009 s). Excerpt:
``runs/signoff/frg_top_4.txt``.

::

  PASS  bench        16 of 16 items passed, 362 s
  PASS  slack        42 of 42 items passed, 913 s
  PASS  gatesim      24 of 24 items passed, 1070 s
  PASS  power        4 of 4 items passed, 2311 s
  PASS  lvs          7 of 7 items passed, 3764 s
  PASS  ir           2 of 2 items passed, 5083 s
  PASS  mutants      2 of 2 items passed, 6509 s
  PASS  drc          3 of 3 items passed, 11009 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        5 of 6 items passed, 0 s
          fail bench_completion_latency_max: 11 (at most 8) [open: ...]
  PASS  record       52 of 52 items passed, 0 s
  SIGNOFF OPEN frg_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

Every check passes but the goal ``bench_completion_latency_max``, the open
row of ``signoff/pending`` (the reorder case ``pairs``, 11 cycles against
8), so the verdict is ``SIGNOFF OPEN`` and the top is not signed off. The
row's text in this run is the one before ``dea8064``, which added the
measurements of ``pairs_growth_1`` and the costed structures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_3``
     - This run
   * - Setup at SS, TT, FF (``func``)
     - +53.6, +171.6, +223.6 ps
     - +53.6 ps (``l2_rsp_ready[2]`` into ``u_slice2``), +171.6, +223.6 ps
   * - Hold at SS, TT, FF (``func``)
     - +15.0, +14.5, +8.6 ps
     - +15.0, +14.5, +8.6 ps (``u_xq_pipe`` stage 2 at FF)
   * - Setup and hold in ``shift``
     - +4.52 ns at SS, hold +8.6 ps at FF
     - +4.52 ns at SS, hold +8.6 ps at FF
   * - Static IR drop (at most 2%)
     - VDD 1.49%, VSS 1.58%
     - VDD 1.48% (10.4 mV at ``clkbuf_2_0_0_clk``), VSS 1.57% (11.0 mV
       at ``u_link_rx.u_link2``)
   * - Power (``test=workload``, TT)
     - 699.6 mW
     - 699.4 mW, each slice at the 79.15 mW of ``slice_signoff_7``
   * - Die (goal at most 350,000 µm²)
     - 344,789 µm²
     - 344,789 µm²
   * - Cells of both levels
     - 636,954
     - 636,954
   * - Mutants (all, control)
     - 27 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - Bench
     - 12 runs, 45 s, ``bench_cycles`` 7,711
     - 12 runs, 52 s, ``bench_cycles`` 7,891
   * - LVS, DRC
     - no open among 113,273 nets, no short; deck on 702 windows
     - the same

The record check compared all 52 items with ``runs/signoff.csv`` (the bench
and power rows of ``top_record_2`` included) and passed. The two mutants
that the release run kept in the response queue (27 and 91) are caught, as
in ``top_record_3``; the two survivors left, ``read_behind[1]`` of
``u_slice4``'s response queue and ``release_count[1]`` of the reset control,
are ones that no port can show (``tb/README.rst``). The command's notes say
again that the survivors were not tried for equivalence (its proof model's
mapper stopped on an internal assertion) and that differences no output
uses were not searched (the design is too large). The bench's runs took
52 s together, against the 40 s above which the command notes that its
gate-level and mutant checks slow down. The drc and lvs notes are those of
``top_signoff_3``: 342,316 markers in 16 rules that stock blocks break too
are not judged, and ASAP7 has no LVS deck, so the GDS's metal was traced
to the cells' pins.
