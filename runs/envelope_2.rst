Envelope cases with the release candidate taken at the grant
============================================================

The bench of ``da948bc`` (envelope case ``f`` added, ``d`` and ``d_late``
checked against the bound, the same-cycle follower case rebuilt) was run on
two completion units:

* before: ``rtl/frg_completion.v`` of ``ff25d04`` (named successors become
  the candidate one cycle after the entry that names them; a candidate
  takes its slot after the lanes), the rest of the RTL of ``da948bc``;
* after: the RTL of ``da948bc`` (commit ``5fda9e2``: a done successor
  becomes the candidate at its predecessor's grant, a chain candidate takes
  its slot ahead of the lanes and names its successor to the lane heads).

Runs: ``+test=envelope +seed=1`` and ``+test=links +seed=6`` in the
four-state simulator (``FOUR_STATE_SIM`` of ``tools/``, seed 1, one thread, about 2 s
each), and the whole bench of ``design.json`` in the sign-off command's
bench check of ``slice_signoff_10`` (``bench``: 15 of 15 items passed,
805 s), which compiles the RTL of ``da948bc`` with Verilator and runs the
envelope cases inside ``test=workload``. The figures of the two simulators
agree case by case.

Each figure is the case's ``envelope_<case>_latency_max``, the largest
latency of the completions that the case names, from the header on
``link_rx_*`` to the first cycle of ``l2_rsp_valid``; for ``f`` the
response cycles of the three releases are given as well.

.. list-table::
   :header-rows: 1

   * - Case
     - Before (four-state)
     - After (four-state and ``slice_signoff_10``)
   * - ``a``, ``b``, ``c``
     - 8, 8, 5
     - 8, 8, 5
   * - ``d`` (R1, R2, R3 respond in)
     - 11 (cycles 5, 7, 12), ``BENCH FAIL``
     - 6 (cycles 5, 6, 7)
   * - ``d_late``
     - 10 (cycles 5, 7, 12), ``BENCH FAIL``
     - 5 (cycles 5, 6, 7)
   * - ``e``
     - 5 (cycles 5, 7, 9, 11)
     - 5 (cycles 5, 6, 7, 11)
   * - ``e_early`` (reported, not failed)
     - 13 (cycles 5, 8, 9, 14)
     - 11 (cycles 5, 6, 7, 12)
   * - ``f``, R1 and the three releases
     - 5; releases in cycles 7, 9 and 11, ``BENCH FAIL`` (9, 11)
     - 5; releases in cycles 6, 7 and 8

After the change the chain of releases leaves one a cycle. In ``e_early``
R4 reaches its lane head in cycle 3, when R2 is the candidate and R3 only
its done successor, so nothing names R4: it goes to the reorder buffer and
leaves after R3, 11 cycles after its header. This and the ``pairs`` case
(11) are the open row of ``signoff/pending``.

Workload of ``slice_signoff_10`` (``test=workload +seed=1``, 6,578 cycles,
``BENCH PASS``):

::

  summary: 5843 next-in-domain completions inside the envelope, latency mean 5.06 max 11; 33 outside, max 20
  summary: latency in cycles, and completions: 5:5610 6:167 7:27 8:28 9:1 10:4 11:6
  FIGURE completion_latency_max 11
  FIGURE reorder_pairs_latency_max 11

Same-cycle followers (``test=links``): with the new case, leader and
follower take 6 and 6 cycles on all twelve ordered link pairs in both
simulators, on both completion units. The RTL of ``da948bc`` with the
one-cycle wait removed (``follow_wait`` tied low, four-state simulator)
fails the run: the follower takes 10 cycles. The case as it stood before
``da948bc`` measured 5 and 5 on both units, so it no longer reached the
wait.
