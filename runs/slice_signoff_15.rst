Slice whole run on the same-cycle successor's wait and the contested pair ranking
=================================================================================

``signoff run signoff/frg_slice.toml -j 8 --record --out
build/signoff/frg_slice_15`` at ``fedecaa``: the RTL of ``919fd8e`` (the
same-cycle successor's wait of ``4cd9087`` and the contested pair ranking
formed from flops) and the bench of ``fedecaa`` (envelope cases
``e_successor`` as a check and ``e_chain_headers`` run only when named).
``make synth-slice slice-finish slice-views`` took about 8 minutes at
eight threads (``runs/slice_route_2.rst``). The run took 52 min and ended
``SIGNOFF PASS``. ``--record`` renewed the slice's rows of
``runs/signoff.csv``. Excerpt: ``runs/signoff/frg_slice_15.txt``.

A first run at ``6f146bd`` was stopped when its coverage check could not
build the bench: ``e_successor`` passed fixed arrays to a task that takes
queues, which the four-state simulator accepted and the two-state
simulator's C++ did not; ``fedecaa`` passes queues.

::

  PASS  slack        36 of 36 items passed, 639 s
  PASS  bench        15 of 15 items passed, 766 s
  PASS  drc          3 of 3 items passed, 2041 s
  PASS  ir           2 of 2 items passed, 2141 s
  PASS  mutants      2 of 2 items passed, 2142 s
  N/A   record       108 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS frg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_signoff_14``
     - This run
   * - Setup at SS, TT, FF (``func``)
     - +4.0, +57.0, +82.2 ps
     - +8.5, +59.0, +85.3 ps
   * - Hold at SS, TT, FF (``func``)
     - +24.9, +16.0, +9.9 ps
     - +23.4, +13.1, +7.8 ps
   * - Synthesized cells; cell area after routing; utilization
     - 88,812; 15,592 µm²; 64.5%
     - 88,087; 15,568 µm²; 64.4%
   * - Power (``test=workload``, TT)
     - 80.88 mW (macros 44.84 mW)
     - 81.11 mW (macros 44.84 mW)
   * - IR drop VDD, VSS (at most 1%)
     - 0.70%, 0.68%
     - 0.69%, 0.68%
   * - ``bench_cycles``, ``completion_latency_max``
     - 9,491, 11 (``pairs``)
     - 9,565, 11 (``pairs``)
   * - ``envelope_e_successor_due_max``; ``envelope_rate_latency_max``
     - not in that bench; 6
     - 8; 7
   * - Mutants, control mutants
     - 30 of 30, 18 of 20
     - 28 of 30, 17 of 20

The worst setup path at SS runs from ``rx_flit[14]`` into a lane's
one-hot tag register ``high[12]`` (+8.5 ps), inside the slice's receive
budget of 0.7 of the period, as on the layouts before.

Survivors. 96 and 104 (the old 103, moved with its line) are the control
survivors of earlier runs, which no port can show (``tb/README.rst``).
Three are new:

* 28 (all) and 100 (control): the same-cycle successor's compare of one
  ordered pair of lanes inverted, and lane 1's successor-valid stuck at 0
  in it. The bench of this run puts R1 and R2 on links 0 and 1 only
  (``e_successor``). ``6771e1e`` runs the case on every ordered pair of
  links (``e_successor_pairs``), and in the four-state simulator an
  inverted compare of each of the twelve pairs fails in its own case. The
  slice's bench and mutants checks with that bench, ``slice_mutants_16``,
  catch both (``runs/slice_mutants_16.rst``).
* 0 (all): bit 1 of a release's second-flit pair stuck at 1 after the
  fill from the write registers, in one of the seven entries (the function
  is built once an entry) and the note does not say which. Emulated in
  scratch copies of the RTL (bit 3 of the filled pairs forced to 1 in one
  entry), ``test=reorder`` fails for a queue slot (slot 3 tried, and with
  the fault only where a write fills the pair, each of slots 0 to 5 and
  pairs 0 and 1) and passes for the response register, whose fill counts
  only for a release that waits in it for its flits. A probe on this RTL
  saw the response register take a release nine times over the bench
  runs, each written, and never in the envelope search
  (``runs/planted_mutants_7.rst``), so this survivor is most likely the
  response register's and no port shows it; no proof was run, and it is
  listed as open.

The command again could not try survivors for equivalence (its mapper
stopped on an assertion, ``mutants/proofs/proof_model.log``).
