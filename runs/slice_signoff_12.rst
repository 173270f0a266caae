Slice whole run with releases in queue order
============================================

``signoff run signoff/frg_slice.toml -j 8 --record --out
build/signoff/frg_slice_12`` in the working checkout at ``139eaf4``, on the
layouts built there with ``make synth-slice slice-finish slice-views
top-finish top-sources`` from the sources of ``6c39444`` (``139eaf4`` makes
two functions automatic, and synthesis gives a byte-identical netlist). The
bench is that of ``449e20d``. The run took 73 min, with the flat timing of
``runs/flat_timing_6.rst`` beside it for four minutes. ``--record``
renewed the slice's rows of ``runs/signoff.csv``, so the record check wrote
its 99 figures and compared none. Excerpt: ``runs/signoff/frg_slice_12.txt``.

A first whole run at ``6c39444`` was stopped after 16 minutes, when its
mutant check ended ``ERROR``: the mutated netlist that the command writes
from its own elaboration drove the response register's pairs from their
flop and from their fill at once, because ``pair_mask`` kept its arguments
in static storage while three processes called it, and Verilator refused
the netlist (``BLKANDNBLK``). ``139eaf4`` makes ``pair_mask`` and
``fill_pairs`` automatic.

::

  PASS  slack        36 of 36 items passed, 922 s
  PASS  bench        15 of 15 items passed, 1448 s
  PASS  power        3 of 3 items passed, 3168 s
  PASS  gatesim      24 of 24 items passed, 3343 s
  PASS  drc          3 of 3 items passed, 3364 s
  PASS  ir           2 of 2 items passed, 3454 s
  PASS  mutants      2 of 2 items passed, 3602 s
  N/A   record       99 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS frg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_signoff_11`` (layouts of ``66a9cc0``)
     - This run
   * - Setup at SS, TT, FF (``func``)
     - +12.5, +68.0, +95.1 ps
     - +10.2, +66.9, +88.6 ps
   * - Hold at SS, TT, FF (``func``)
     - +22.4, +15.6, +9.6 ps
     - +21.0, +11.7, +7.2 ps
   * - Synthesized cells and registers; cell area after routing
     - 83,475 and 15,107; 14,717 µm²
     - 88,330 and 15,403; 15,587 µm²
   * - Utilization, die
     - 61.6%, 30,831 µm²
     - 64.5%, 30,831 µm² (goal at most 32,500)
   * - Power (``test=workload``, TT)
     - 79.66 mW
     - 80.99 mW (macros 44.85 mW)
   * - IR drop VDD, VSS (at most 1%)
     - 0.69%, 0.69%
     - 0.69% (4.85 mV), 0.68% (4.77 mV)
   * - ``bench_cycles``, ``completion_latency_max``
     - 6,620, 11
     - 7,965, 11 (``pairs``)
   * - Mutants, control mutants
     - 30 of 30, 18 of 20
     - 28 of 30, 18 of 20

The survivors, as the command names them (its proof of survivors did not
run, since its mapper stopped on an assertion):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Fault
     - What a port can show
   * - 0 (all)
     - ``fill_pairs``: bit 1 of the pair filled in for a release's second
       data flit stuck at 1
     - The second half of a release whose second flit goes into pair 0 or 1
       after its slot was granted. The bench of this run had no such case;
       ``late flits`` and the planted patch ``fill_pairs_second_bit1``
       (``756caf7``) came after it.
   * - 20 (all)
     - ``later_uses``: one bit of the read preference stuck at 0
     - Only which pairs the lanes choose first, so latency within the
       bound; no case shows it.
   * - 96 (control)
     - ``u_tracker.decide_hit``: ``same_domain & free_entry_valid`` stuck
       at 1
     - Nothing, as in ``slice_signoff_10`` (``tb/README.rst``).
   * - 103 (control)
     - ``route``: bit 1 of ``ROUTE_DROP`` inverted, so a dropped packet's
       route reads ``ROUTE_ROB``
     - Nothing: the route is compared only with ``ROUTE_QUEUE``, and a
       dropped packet's flits are never marked for the reorder buffer.

Setup at SS falls by 2.3 ps and hold at FF by 2.4 ps against
``slice_signoff_11``. The placed utilization is 60.5% and the routed 64.5%;
the floorplan check's miss is listed in ``signoff/pending``.
