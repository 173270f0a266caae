Envelope cases before and after the seven-entry queue
=====================================================

The bench's envelope cases (``tb/README.rst``, *Envelope cases*) were run on
two RTLs with the bench of ``1e35919``: that of ``b357a97`` (four queue
entries, parking, the hold of a release's successor) as ``+test=envelope
+seed=12``, and that of ``4cab8f1`` (six slots and the response register, no
parking, named successors as release candidates) inside ``+test=workload
+seed=1``, where the cases now run. Each figure is the case's
``envelope_<case>_latency_max``, the largest latency of the completions that
the case names, from the header on ``link_rx_*`` to the first cycle of
``l2_rsp_valid``.

.. list-table::
   :header-rows: 1

   * - Case
     - ``b357a97``
     - ``4cab8f1``
   * - ``a``, fourteen at the edge of the envelope
     - 9 (3 fail)
     - 8
   * - ``b``, reads back to back on link 0 with bursts on links 1 to 3
     - 12 (41 fail, 32 headers held back by credits)
     - 8
   * - ``c``, another slice beyond its envelope on the same link
     - 10 (2 fail)
     - 5
   * - ``d``, release successor one cycle behind
     - 14
     - 11
   * - ``d_late``, two cycles behind
     - 13
     - 10
   * - ``e``, two releases, successor six cycles behind
     - 14
     - 5
   * - ``e_early``, two releases, successor one cycle behind on link 1
     - 19
     - 13

On ``b357a97`` the run fails in every case, 50 checks in 1,285 cycles. In
``a`` the completion of cycle 9 on link 0 responds in cycle 15, ahead of
those of cycles 7 and 8 on link 3 (16 and 17), because the later headers of
link 3 reached their lane head after a parked header and were ranked by lane
number. In ``b`` link 0's reads leave after 5 or 6 cycles in the first group,
8 in the second, 9 to 11 in the third and 10 to 12 after that. In ``d`` R1,
R2 and R3 respond in cycles 5, 10 and 15, and in ``e`` R1 to R4 in 5, 10, 15
and 20.

On ``4cab8f1`` the workload passes (``BENCH PASS``, 7,012 cycles), with the
named completions (tag:latency):

::

  envelope case a: 0:8 1:5 2:6 3:7 4:8 5:6 6:7 7:8 8:8 9:7 10:8 11:8 12:8 13:8
  envelope case c: 0:5 1:5 2:5 3:5
  envelope case d: 0:5 2:11
  envelope case d_late: 0:5 2:10
  envelope case e: 0:5 3:5
  envelope case e_early: 0:5 3:13
  summary: 5841 next-in-domain completions inside the envelope, latency mean 5.06 max 13; 34 outside, max 20
  summary: latency in cycles, and completions: 5:5607 6:166 7:27 8:28 9:1 10:5 11:6 13:1

Case ``a`` responds in cycles 5 to 18, one a cycle in arrival order, and
``b``'s 84 completions repeat 5 to 8 in every group. In ``d`` R2 responds in
cycle 7 and R3 in 12: R3's header reaches its lane head in cycle 3, when R1's
entry names R2 but R2 is not yet the candidate, so R3 goes to the reorder
buffer and leaves in the chain. ``d``, ``d_late`` and ``e_early`` are
reported and counted, not failed (listed in ``signoff/pending``), so the
workload's ``completion_latency_max`` is 13. The other eleven runs of
``design.json`` pass on ``4cab8f1`` as well.

Not run: the planted faults of ``tests/cases/mutants`` on the new RTL.
