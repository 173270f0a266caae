Slice sign-off with the pair choice
===================================

``signoff run signoff/frg_slice.toml -j 4 --record`` on the slice of commit
``e18f56f`` (pair choice, release successor, L2 budget for the top's port
buffer, the ECO's port buffer and 5 ps setup margin). Verdict ``SIGNOFF
PASS``, 28 checks passed; excerpt in ``runs/signoff/frg_slice_2.txt``,
figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +4.9 / +66.9 / +96.7 ps
   * - Hold slack, func, SS / TT / FF
     - +21.4 / +12.7 / +5.8 ps
   * - IR drop
     - 0.73% (5.1 mV), the slice's share is 1%
   * - Die area
     - 30,831 µm² (goal 32,500)
   * - Utilization (sign-off's count)
     - 58.6%
   * - Cells at synthesis, placed
     - 75,528, 98,116
   * - Mutants
     - 96.7% (control 90%)
   * - Completion latency, workload
     - 8 cycles (reorder cases 5 to 8); the largest figure any run prints
       is 11, in report-only runs (``bench_max_completion_latency_max``)
   * - Link rates
     - 1.000 both ways

The two runs before it failed: the first on a GDS streamed without cell
LEFs (lvs, 242,202 cells off their place; fixed in the finish targets),
the second on electrical (``l2_rsp_ready`` meeting logic directly) and
setup at SS (-1.6 ps on ``rx_flit`` into a lane register), fixed in the
ECO. The own equivalence proof of this RTL against the slice after global
placement: EQUIVALENT.
