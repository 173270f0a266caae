Envelope search before and after the read-first write registers
===============================================================

``make envelope-search`` (``tests/cases/envelope_search``, bench of
``290a5a7``) runs 3,000 arrival patterns from seed 1 in the four-state
simulator, in twelve chunks whose patterns run one after another on their
slices, and judges each by the reference model. It ran on the RTL of
``139eaf4`` (``SEARCH_RTL`` on a copy) and on that of ``b70e8fd``, in about
30 s each with six jobs.

.. list-table::
   :header-rows: 1

   * - Largest in-envelope latency of a pattern
     - RTL of ``139eaf4``
     - RTL of ``b70e8fd``
   * - none inside the envelope
     - 46
     - 46
   * - 5 to 8 cycles
     - 2,768
     - 2,927
   * - 9 cycles
     - 117
     - 25
   * - 10 cycles
     - 54
     - 1
   * - 11, 12, 14 cycles
     - 5, 9, 1
     - 0, 0, 1
   * - Patterns above 8 (chain shape, mixed)
     - 186 (170, 16)
     - 27 (14, 13)

Every one of the 27 missed before as well, so the change added no miss
and removed 159. The two largest, ``mixed871`` (14 cycles) and
``mixed576`` (10), give the same figures on both RTLs and were not traced.

The one traced after the change is ``chain809`` (9 cycles, slice 1 in the
fourth chunk, after the patterns before it there): three lanes hold data
flits for the reorder buffer in one cycle, and the last read's first flit,
whose row leaves it pairs 0 and 3, finds both taken by the two lanes before
it in the rotating order, which had other pairs. Its flits are written a
cycle late, so it reads a cycle late (review F17). Alone on an idle slice
the pattern meets the bound (8), so the pair counters and the rotation left
by the earlier patterns decide it.

Before the fix of the chunk count (``SEARCH_CHUNKS``), the chunks followed
the job count, and a run with six jobs gave 185 and 29; the figures above
are those of twelve chunks, which the target now always uses.

Named cases
-----------

A thirteenth run of the target takes the named cases of
``tests/cases/envelope_search/cases.txt`` on idle slices (``a7a6629``),
each the largest in-envelope latency of its pattern:

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of ``139eaf4``
     - RTL of ``b70e8fd``
   * - ``rows_in_order_three_links`` (first in its run)
     - 13
     - 10
   * - ``same_cycle_successor``
     - 12
     - 12
   * - ``successor_one_ahead``
     - 12
     - 8
   * - ``chain_behind_headers``
     - 10
     - 10
   * - ``chain_behind_headers_late``
     - 8
     - 8
   * - ``e_parked``
     - 10
     - 8

In ``same_cycle_successor`` on the present RTL, R2 is granted as the
chain candidate in cycle 4 before its data flits are written, reads in
cycle 6 and responds in cycle 8, and the port idles in cycle 7 (a probe in
a scratch copy of the RTL). ``rows_in_order_three_links`` measures 7 when
it runs after the other cases, since the lanes' rotating order of pair
choice moves every cycle. With all cases the target reports 30 patterns
above 8 cycles.

In ``chain_behind_headers`` on the present RTL (same probe), R2, R3, R4
and R5 become the chain candidate in cycles 3, 4, 5 and 6 and take their
slots there, while the stores C0, C1 and C2, whose headers reach their
lane heads in cycles 4, 5 and 6, take the slot behind each cycle's chain
release. The queue order is then R1, R2, R3, C0, R4, C1, R5, C2, and R5
responds in cycle 11, 10 cycles after its header. R5 reached its lane head
in cycle 3, when R2 was the candidate and nothing named R5, so it went to
the reorder buffer.

Not done: the other 26 generated misses were not traced, and none of the
search's misses is a case of the bench.
