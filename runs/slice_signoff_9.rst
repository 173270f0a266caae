Slice whole run with the seven-entry queue
==========================================

``signoff run signoff/frg_slice.toml -j 5 --record --out
build/signoff/frg_slice_9`` in a clean checkout at ``4757a60``, on the
layouts that ``make synth slice-finish slice-views top-finish top-sources``
built there from an empty ``build/`` (10 min 19 s). The sources are those of
``4cab8f1`` (completion path), ``4ed0f2b`` (reset tree), ``632f67f`` (the L2
budget of 400 ps in the sign-off configuration) and ``1e35919`` (bench with
the envelope cases). The run took 2 h 14 min beside the top's DRC run and
two top runs, which the machine's memory ended (see ``top_signoff_5``).
``--record`` renewed the slice's rows of ``runs/signoff.csv``, so the record
check wrote its 58 figures and compared none. Excerpt:
``runs/signoff/frg_slice_9.txt``.

::

  PASS  bench        15 of 15 items passed, 2233 s
  PASS  slack        36 of 36 items passed, 3283 s
  PASS  power        3 of 3 items passed, 3566 s
  PASS  ir           2 of 2 items passed, 4307 s
  PASS  drc          3 of 3 items passed, 5056 s
  PASS  mutants      2 of 2 items passed, 5231 s
  PASS  sdc          20 of 20 items passed, 8011 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       58 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS frg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_signoff_8`` (four-entry queue)
     - This run
   * - Setup at SS, TT, FF (``func``)
     - +24.4, +70.0, +89.2 ps
     - +17.8, +74.7, +102.5 ps
   * - Hold at SS, TT, FF (``func``)
     - +17.7, +14.7, +9.8 ps
     - +21.4, +14.2, +9.5 ps
   * - Synthesized cells, cell area
     - 75,328 cells, 13,499 µm²
     - 82,669 cells (15,106 registers), 14,793 µm²
   * - Utilization, die
     - 30,831 µm²
     - 61.8%, 30,831 µm² (goal at most 32,500)
   * - Power (``test=workload``, TT)
     - 79.15 mW
     - 80.56 mW
   * - IR drop VDD, VSS (at most 1%)
     - 0.69%, 0.70%
     - 0.69%, 0.68%
   * - ``bench_cycles``, ``completion_latency_max``
     - 7,891, 11
     - 7,012, 13
   * - Mutants, control mutants
     - 30 of 30, 18 of 20
     - 27 of 30, 17 of 20

The setup figure at SS falls by 6.6 ps with the larger queue; the release
candidate's new source (the named successors' done bits) is the worst path
inside a slice in flat timing (``runs/flat_timing_4.rst``). The
``bench_cycles`` figure is that of the workload, which now also runs the
envelope cases and no longer waits on parked headers.

The mutants check kept six survivors, three in each draw. Survivors 24
(the successor match of the same-cycle wait inverted) and 100 (one lane's
successor valid stuck at 0) only take away or add the one-cycle wait of a
same-cycle successor, which then goes through the reorder buffer and the
release chain instead; no run measured a completion above the bound for it.
Survivor 8 (``freed[106]`` stuck at 1) clears tag 106's arrived bit in
every cycle, so a duplicate of tag 106 that comes later than the next cycle
would be taken; the bench sends no such duplicate for tag 106. Survivor 16
(a write register's row left out of the busy slots of the pair chooser)
can let a flit take a slot that a write register is filling; the bench
did not reach that cycle. Survivors 96 and 104 are the two that no port can
show (``tb/README.rst``). No bench case was added for 8 and 16 in this run,
and the command's proof of survivors did not run (its mapper asserts).
