Top release run
===============

``signoff run signoff/frg_top.toml -j 12 --release --out
build/signoff/release_frg_top`` in the clean checkout of ``1d17f4b`` (then
at ``792caea``, which adds the top's renewed record and documents) on the
layouts that it rebuilt from the sources (those of ``82df347``). It is the
top's whole run on these layouts, under the release bars, and the first
that reads the top's GDS. The slice's release run ``slice_signoff_6`` had
ended first; the check ``levels`` read its report (``PASS``). Nothing else
heavy ran beside it, except the mutant script of ``planted_mutants_1``
(four, later three build jobs) for about an hour in all. It took 2 h 47 min, the drc check's 702
windows being the longest part (9,688 s).

::

  PASS  slack        42 of 42 items passed, 917 s
  PASS  power        4 of 4 items passed, 1954 s
  PASS  lvs          7 of 7 items passed, 3410 s
  PASS  ir           2 of 2 items passed, 4111 s
  PASS  routing      6 of 6 items passed, 5473 s
  PASS  mutants      2 of 2 items passed, 5948 s
  PASS  constrained  19 of 19 items passed, 7007 s
  PASS  sdc          21 of 21 items passed, 7017 s
  PASS  drc          3 of 3 items passed, 9688 s
  PASS  levels       1 of 1 items passed, 0 s
  FAIL  goals        5 of 6 items passed, 0 s
          fail bench_completion_latency_max: 11 (at most 8) [open: ...]
  PASS  record       50 of 50 items passed, 0 s
  SIGNOFF FAIL frg_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The one failing item is the open row of ``signoff/pending``
(``frg_top:goals:bench_completion_latency_max``, the reorder case
``pairs``). A whole run without ``--release`` ends ``SIGNOFF OPEN`` on such
a row; the release bars allow nothing open, so the verdict is ``FAIL``.
Every other check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - Setup at SS, TT, FF (``func``)
     - +53.6 ps (``l2_rsp_ready[2]`` into ``u_slice2``), +171.6, +223.6 ps
   * - Hold at SS, TT, FF (``func``)
     - +15.0, +14.5, +8.6 ps (``u_xq_pipe`` stage 2 scan path at FF)
   * - Setup at SS and hold at FF in ``shift``
     - +4.52 ns, +8.6 ps
   * - Static IR drop (at most 2%)
     - VDD 1.49% (10.4 mV at ``clkbuf_2_0_0_clk``, (399.708, 315.09)),
       VSS 1.58% (11.0 mV at (479.466, 385.02))
   * - Power (``test=workload``, TT)
     - 699.6 mW, each slice at the 79.16 mW of its own run
   * - Die (goal at most 350,000 µm²)
     - 344,789 µm²
   * - Cells of both levels
     - 636,954 (``all_levels_cells``)
   * - Mutants
     - 27 of 30 and 19 of 20 control (at least 85% and 70%)

The record check compared all 50 items with ``runs/signoff.csv``, the
audit's rows kept from ``top_signoff_2`` included, and passed. The drc
check ran the deck on 702 of the die's 3,510 windows; 342,316 markers lie
in 16 rules that stock blocks break too and are not judged. The lvs check
traced the GDS's metal to the cells' pins, with no open among 113,273 nets
and no short; ASAP7 has no LVS deck. The IR figures are higher than those
of ``clean_checkout_1``'s ``--only ir`` run (1.34% and 1.56%), which
counted the top's own 66.3 mW only; this run counts the block's 699.6 mW.
The drop map (``scripts/reports/ir_map.py`` on ``ir/VDD.voltage.csv``,
full red at the worst drop) is ``runs/img/frg_top_ir_vdd_signoff_3.png``:
the hottest cells are along the band's south edge and at its centre, by
the link ports.

The mutants check kept four survivors: ``read_behind[1]`` of
``u_slice4``'s response queue and ``release_count[1]`` of the reset control,
which no port can show, and two new ones in the response queue,
``u_slice7``'s release pick without the response register's mask and
``u_slice2``'s ``follow_busy[0]`` stuck at 0, which a port can show and no
bench case reaches yet (``tb/README.rst``, listed misses). The command's
notes say that the survivors were not tried for equivalence (the proof
model's mapper stopped on an internal assertion) and that differences no
output uses were not searched (the design is too large). The bench's runs
took 45 s together; the command notes that above 40 s its gate-level and
mutant checks slow down. The whole list is in ``runs/signoff/frg_top_3.txt``.

.. image:: img/frg_top_ir_vdd_signoff_3.png
   :width: 600
