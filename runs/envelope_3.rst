Envelope cases with releases in queue order and early chain candidates
=======================================================================

The bench of ``449e20d`` was run on two RTL versions in the four-state
simulator (``FOUR_STATE_SIM`` of ``tools/``, seed 1, one thread, a few
seconds each):

* before: the RTL of ``4a5f597``. A release read its tag-state bank only in
  a cycle with no header read waiting there, a chain candidate had to be
  done, a same-cycle successor waited a cycle at its lane head, and the
  pairs of the next release were kept out of the lanes' choice a cycle
  ahead.
* after: the RTL of ``e594c6f``. Reads of a bank go in queue order, a chain
  candidate is taken while its flits are still written and its slot waits
  for the last one, no header waits, and a release's pairs are reserved only
  after write registers held it, with the pairs of the releases about to
  read ranked last in the lanes' choice.

Run: ``+test=envelope +seed=1`` (with ``+max_errors=500`` before, so that
every case prints its figures), and ``+envelope_case=rate`` alone with a
monitor of the lanes' lost reorder-buffer writes on slice 2 (``build/``
only, not kept). The twelve runs of ``design.json`` pass on the new RTL,
``test=workload`` in 7,965 cycles.

Each figure is the case's ``envelope_<case>_latency_max``, the largest
latency of the completions that the case names, from the header on
``link_rx_*`` to the first cycle of ``l2_rsp_valid``.

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - ``a``, ``b``, ``c``, ``d``, ``d_late``, ``e``, ``f``
     - 8, 8, 5, 6, 5, 5, 5
     - 8, 8, 5, 6, 5, 5, 5
   * - ``e_early`` (R1 to R4 respond in)
     - 11 (cycles 5, 6, 7, 12), ``BENCH FAIL``
     - 8 (cycles 5, 6, 7, 9)
   * - ``f_early`` (R1 to R5)
     - 10 (cycles 5, 6, 8, 9, 11), ``BENCH FAIL``
     - 8 (cycles 5, 6, 7, 8, 9)
   * - ``single``, R3's latency for *d* = 1 to 4
     - 10, 10, 10, 11 / 10, 11, 6, 5 / 11, 6, 5, 5 / 6, 5, 5, 5;
       R2 in cycle 10, 8, 7, 6; ``BENCH FAIL``
     - 7, 6, 5, 5 / 6, 5, 5, 5 / 6, 5, 5, 5 / 6, 5, 5, 5;
       R2 in cycle 7, 6, 6, 6
   * - ``bank`` (R2 responds in)
     - 13 (cycle 12; C2 to C10 12 and 13), ``BENCH FAIL``
     - 8 (cycle 8; every store 8 at most)
   * - ``bank_even``
     - 8 (cycle 8)
     - 8 (cycle 8)
   * - ``rate`` (N0 to N5)
     - 11 (6, 6, 9, 11, 11, 7), ``BENCH FAIL``
     - 7 (6, 6, 6, 7, 6, 6)
   * - ``rate`` run alone, lost lane writes on slice 2 in cycles -24 to 57
     - 26 in 82 cycles (N3 17, N4 11, ``BENCH FAIL``)
     - 1 in 82 cycles (N0 to N5 8 at most)

In ``bank`` the twelve stores of R2's bank took the bank one a cycle, and R2
responded in cycle 12, after the header reads of younger slots. With reads
in queue order it responds in cycle 8, behind R1, C0 and C1. In ``rate`` the lanes of links 1 to 3
lost a write whenever the pairs reserved for a waiting release, two of the
four, were all that their rows had free; each lost write stayed in the
band's link buffer. The one write lost now, in a cycle with no reservation,
came from two flits of different rows with the same pair free. In
``e_early``, ``f_early`` and ``single`` the successor that nothing named
went to the reorder buffer and waited until it was done before it became
the candidate; it is now taken as the candidate before its flits are written.

Not measured: the same cases under Verilator, which the sign-off bench check
runs (``slice_signoff_12`` and ``top_signoff_9``).
