Top: figures of the candidate layouts recorded
==============================================

``signoff run signoff/frg_top.toml -j 12 --only
bench,size,placement,routing,power,slack --record --out
build/signoff/record_frg_top`` in the clean checkout of ``1d17f4b`` on the
layouts that it rebuilt (those of ``82df347``), while the slice's release
run (``slice_signoff_6``) had only its timing audit left on one thread.
Excerpt: ``runs/signoff/frg_top_record_1.txt``.

The top's rows of ``runs/signoff.csv`` were those of ``top_signoff_2``, on
the previous RTL and layout, and its setup slack lay 21 ps (2.3% of the
period) from them, so a run that compares would fail the record check.
This run renewed the figures of the checks that it ran (44 rows; the
bench's new cases add ten). The rows of the timing audit
(``timed_endpoints``, ``exceptions``, ``excepted_endpoints``,
``max_delays_ns``) are kept from ``top_signoff_2``: the top's RTL and SDC
have not changed since its commit ``7efce18`` (``git log 7efce18.. --
rtl/ constraints/`` names only the slice's files), and the next whole run
compares them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_2``
     - This run
   * - ``setup_slack_ns`` (SS)
     - 0.032407
     - 0.053576
   * - ``hold_slack_ns`` (FF)
     - 0.009677
     - 0.008572
   * - ``power_mw``
     - 704.189
     - 699.603
   * - ``synth_cells``
     - 35,705
     - 35,133
   * - ``cell_area_um2``
     - 14,896.6
     - 15,112.5
   * - ``wire_length_um``
     - 1,787,330
     - 1,779,990
   * - ``bench_cycles``
     - 7,128
     - 7,711
   * - ``bench_completion_latency_max``
     - 8
     - 11 (the case ``pairs``, listed in ``signoff/pending``)

Six checks passed: size, placement, bench (16 items), slack (42 items),
power and routing (no router violation). The verdict is ``SIGNOFF
PARTIAL``, as for every ``--only`` run.
