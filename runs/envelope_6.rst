Envelope search on the same-cycle successor's wait and the contested pair ranking
=================================================================================

``make envelope-search`` (``tests/cases/envelope_search``, bench of
``6f146bd``) runs the 3,000 generated arrival patterns of seed 1 in twelve
fixed chunks and the six named cases in a thirteenth, 3,006 patterns in
all, in the four-state simulator, each judged by the reference model. It
ran with ``SEARCH_RTL`` on copies of the RTL of three commits, in about 30 s
each with four to thirteen jobs (the chunks do not follow the job count).

* ``4cd9087``: a header whose predecessor asks for a slot at another lane
  head in the same cycle waits there a cycle.
* ``52e8eb5``: each lane ranks last the reorder-buffer pairs that another
  lane may take (its eligibility).
* ``919fd8e``: the same ranking, counting the other lanes inside a
  reorder-buffer packet from flops (the RTL of the layouts).

The figures of ``b70e8fd`` are those of ``runs/envelope_5.rst``, whose
named cases ran in a run of their own.

.. list-table::
   :header-rows: 1

   * - Patterns above 8 cycles
     - ``b70e8fd``
     - ``4cd9087``
     - ``52e8eb5``
     - ``919fd8e``
   * - Generated, chain shape
     - 14
     - 14
     - 11
     - 11
   * - Generated, mixed
     - 13
     - 7
     - 7
     - 7
   * - Largest generated
     - 14
     - 9
     - 9
     - 9
   * - ``same_cycle_successor``
     - 12
     - 8
     - 8
     - 8
   * - ``successor_one_ahead``
     - 8
     - 8
     - 8
     - 8
   * - ``chain_behind_headers``
     - 10
     - 10
     - 10
     - 10
   * - ``chain_behind_headers_late``
     - 8
     - 8
     - 8
     - 8
   * - ``rows_in_order_three_links``
     - 10
     - 10
     - 7
     - 7
   * - ``e_parked``
     - 8
     - 8
     - 8
     - 8
   * - Summary line of the target
     - (two runs)
     - 23 of 3,006
     - 19 of 3,006
     - 19 of 3,006

Each later RTL misses in a subset of the patterns that the one before it
missed. ``52e8eb5`` and ``919fd8e`` miss in the same 19 with the same
figures. The 18 generated misses left are all 9 cycles:

  chain1016 chain1027 chain1136 chain1268 chain129 chain253 chain286
  chain335 chain38 chain543 chain877 mixed1009 mixed1174 mixed127
  mixed146 mixed478 mixed576 mixed967

``chain809``, the pattern traced for review F17, ``chain670``,
``chain1339`` and ``rows_in_order_three_links`` no longer miss with the
contested ranking.

Two were traced on the RTL of ``919fd8e`` with a probe in a scratch copy
(not in the tree):

* ``chain1016`` (slice 0): A1 to A3 wait done, A0 comes in cycle 0 and A4
  in cycle 1, and B1 to B3 of a second domain park beside them. A4's row
  holds B2's two data flits and A4's first flit, so its second flit has
  only pair 3, which A3 reads in the next cycle; its write register keeps
  the flit for that cycle (read first), A4 reads a cycle late and leaves
  after 9 cycles, and the port idles a cycle. This is the row mapping of
  the parking order ``pairs`` (review F9).
* ``mixed478`` (slice 6): a successor of a chain of releases reaches its
  lane head before anything names it, goes to the reorder buffer and takes
  its slot behind a completion of another domain that came on the same link
  a cycle after it, as in ``chain_behind_headers`` (review F19).

The other 16 were not traced.

A lane wait behind chains, tried and left out
---------------------------------------------

For ``chain_behind_headers`` a further change was tried on a copy of the
RTL: a header that asks for a slot waited at its lane head while a chain
candidate took its slot ahead of the lanes and the candidate's successor
waited in the reorder buffer, only for a header that reached its lane head
straight from the pins once the chain ran, and for at most three cycles.
It met the bound in ``chain_behind_headers`` (8) and in the new bench case
``e_chain_headers`` (8), but ``test=links`` and ``test=resets`` then missed
it by one cycle for several completions (9 cycles, for example slice 2 tag
8 in ``test=links``, header in cycle 972). The one traced had been
delayed four cycles in the band's link buffer before its lane, which a
slice cannot see: a header that waits at its lane head stops the lane, the
band's shared link buffer keeps the flits behind it for every slice, and at
the full link rate it empties no faster than the link fills it. Holding
only while the lane had two entries free still missed. The change was not
taken, and ``chain_behind_headers`` stays a listed miss (``e_chain_headers``,
``make envelope-listed``).
