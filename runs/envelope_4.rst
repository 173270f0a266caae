Releases beside another domain's parking reads
==============================================

While the envelope case ``queued`` was being built for the read-preference
survivor, scripted arrival patterns were run in the four-state simulator on
the RTL of ``139eaf4``, with the bench's reference model judging the bound.
About 2,800 patterns lay inside the arrival envelope (at most four
completions next in their domain at once and one a cycle on average,
``l2_rsp_ready`` high, data flits right after their headers). In 253 of
them a completion that was next in its domain at its header left 9 to 14
cycles after it. The script and its patterns lived in a scratch folder and
are not in the tree. Broad random traffic never showed the miss.

The misses share one shape. A domain's completions wait done in the
reorder buffer, its head arrives, then its last read, and reads of another
domain park on other links in the same cycles. The envelope case
``e_parked`` (``07408f6``) is the smallest of them, on slice 5, with tags
allocated in the order A0, B0, A1, B1, A2, A3, B2. It runs in the workload
and ``test=envelope`` and is reported, not failed, as ``pairs`` is. In the
four-state simulator at ``07408f6`` (seed 1):

.. list-table::
   :header-rows: 1

   * - Read
     - Tag
     - Header
     - ``l2_rsp_valid``
     - Latency
   * - A0
     - 0
     - link 3, cycle 0
     - cycle 5
     - 5
   * - A1
     - 2
     - link 2, cycle -21
     - cycle 6
     - done in the reorder buffer
   * - A2
     - 4
     - link 1, cycle -17
     - cycle 7
     - done in the reorder buffer
   * - A3
     - 5
     - link 0, cycle 1
     - cycle 11
     - 10 (bound 8)
   * - B1
     - 3
     - link 1, cycle 2
     - cycle 18
     - parked, released behind B0
   * - B2
     - 6
     - link 2, cycle 3
     - cycle 19
     - parked, released behind B1
   * - B0
     - 1
     - link 3, cycle 12
     - cycle 17
     - 5

With B1 and B2 sent after the case instead, the pattern is ``e_early`` and
A3 leaves after 8 cycles. Swapping the links of B1 and B2 gives 10 as well.
``FIGURE envelope_e_parked_latency_max 10``. The case adds 64 cycles to
the workload (8,813) and 74 to ``test=envelope`` (3,251), and the
workload's ``completion_latency_max`` stays 11, from ``pairs``.

The cause in ``e_parked`` was traced by printing slice 5's response queue
each cycle (a probe module outside the tree, ``+test=envelope
+envelope_case=e_parked``).
A3 becomes the chain candidate at A2's grant before its data flits are
written, and they go into pairs 0 and 1. A3's slot counts as written in the
cycle after its last flit. Until then the read preference (``read_avoid``)
leaves A3 out, because it takes only written releases, and it reads 0000 in
that cycle. So the lanes put B's parked flits into pair 1 in the next cycle
and into pair 0 in the one after. The first write holds A3's read and sets
the read reservation (0011). The second was chosen before the reservation
took effect and holds the read once more. A3 reads two cycles late, and
``l2_rsp_valid`` idles for those two cycles behind A2. The specification
allows exactly this hold of two cycles, so the envelope's edge gives A3 10
cycles.

Not done: no RTL change was made, the search's other misses were not checked
against this cause, and no other pattern of the search is in the bench. The
miss is review F16 and is listed with the goal in ``signoff/pending``.
