Trinidad-FRG design review
==========================

The plan was reviewed twice before design work, the second time after the
fixes of the first, and a third time before the reorder-slot change. Each
review worked concrete cases through the plan and reported only faults it
could show. The first review also recomputed the area, the die outline,
the band's track count, the pin counts per edge, the macro fit, the
allocator's logic depth, the wire delay of the receive broadcast and the
IR-drop split, and found them consistent.

Runs are named as in the testbench (``test=NAME``). The status says where
the design stands on the committed RTL. A run named in the last column
passes in the latest bench run unless the status says otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 8 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
     - Covered by
   * - R1
     - Four next-in-domain completions reach slice 0 on all four links in
       cycle 0 and leave in cycles 5 to 8. Four more arrive in cycle 3 and
       the last leaves after nine cycles, since one response port cannot
       drain four links.
     - high
     - No single-port design meets the bound for every pattern, so the bound
       is stated for traffic the port can carry (``l2_rsp_ready`` high,
       token bucket of depth 4 and rate 1). A response queue holds
       next-in-domain completions ahead of reorder-buffer releases.
     - fixed. All twelve bench runs pass; at the envelope's edge
       ``test=latency`` measures ``latency_edge_max`` 8. The workload's
       ``completion_latency_max`` is 11, from ``pairs`` (row F9, open);
       every other case and run measures 8 at most.
     - ``test=latency`` at the envelope's edge and beyond it,
       ``completion_latency_max`` from ``test=workload``
   * - R2
     - The allocator sees a slice's next descriptor only two cycles after a
       grant, so a slice wins at most every third cycle (0.67 flits per link
       per cycle for loads). A stale descriptor would send the next packet
       on the wrong link.
     - high
     - A descriptor queue per slice beside the counters, filled as packets
       enter the staging FIFO and popped on a grant, eight deep.
     - fixed by the allocator rule of F6. ``test=loads`` and
       ``test=workload`` measure 1.000 flits per link per cycle, 0.824 and
       0.926 before.
     - ``loads_tx_rate`` from ``test=loads``, ``link_tx_rate`` from
       ``test=workload``, and the check in every run that each strict
       domain leaves on one link in acceptance order
   * - R3
     - Slice 2 holds ``l2_rsp_ready`` low for 30 cycles. Its full lane stops
       link 0's input buffer, and a completion for slice 5 behind it waits
       about 25 cycles. One-deep lanes also cap the receive rate near 0.85.
     - high
     - A lane holds a flit only until it is written to the response queue
       or the reorder buffer. Lanes are four deep, their credit round trip.
     - fixed. ``link_rx_rate`` is 1.0 in ``test=workload`` and
       ``test=backpressure`` passes (latency at most 7).
     - ``test=backpressure``, ``link_rx_rate`` from ``test=workload``
   * - R4
     - The response header needs the tag state, which the plan never read.
       Four arrivals and an ingress write on one macro push the fourth
       completion to cycle 9, and banking on tag bit 7 fills one bank.
     - high
     - Arriving headers take a queue slot in cycle 2, whose tag-state read
       in cycle 3 goes ahead of releases and ingress writes, which stall. Both memories are banked on tag bit 0.
     - fixed. All twelve bench runs pass; ``test=latency`` at full
       request rate into one slice measures ``latency_edge_max`` 8. The
       reorder case ``pairs`` measures 11 (row F9, open).
     - ``test=latency`` with requests at full rate into the same slice, and
       coverage of the ingress stall
   * - R5
     - ``rst_n`` alone clears the transmit credits while the fabric has none
       left to return, and re-issues receive credits that the fabric still
       holds. A reset inside a packet turns data flits into headers.
     - high
     - ``link_up`` is low during a core reset. The fabric stops, drops its
       credits and ends the block's transactions, and both sides restart
       from zero credits.
     - fixed
     - ``test=resets``, ``test=passthrough`` and ``test=random`` seed 11,
       with the fabric model checking credit overflow and packet framing
   * - R6
     - A stray completion for free tag 40 is written and marked done. Tag 40
       then goes to a lone load, which returns the stale data.
     - high
     - The lane checks the tag against an outstanding vector in flops. Other
       completions are dropped and counted in ``DROP_COUNT``.
     - fixed
     - ``test=stray``, ``test=resets``, ``test=random``
   * - R7
     - Software clears ``link_enable[2]`` while a strict domain of slice 4 is
       pinned to link 2. Either its head is never granted and the slice
       stops, or traffic keeps using the disabled link.
     - high
     - Clearing an enable drains the link. A strict domain pinned to it holds
       new requests, uncounted, until its count is zero and it is pinned
       again. A status bit reports the link empty.
     - fixed
     - ``test=links``, ``test=random`` seed 10
   * - R8
     - The neighbours stream on ``xq_in_*`` while ``rst_n`` pulses. Both
       stages are cleared and every beat during the reset is lost.
     - medium
     - ``rst_n`` does not touch the pass-through. Its valid flops load every
       cycle and have no reset.
     - fixed
     - ``test=passthrough`` with ``rst_n`` during streaming,
       ``test=resets``, and the four-state simulation of both that
       ``xq_out_valid`` is known from the third cycle
   * - R9
     - With the valid flops gated, a single beat sets them and they never
       load the following 0, so ``xq_out_valid`` sticks high.
     - medium
     - Only the 512 data flops of each stage are gated.
     - fixed
     - ``test=passthrough`` with isolated single beats
   * - R10
     - Deeper lanes and the response queue add 2,000 to 3,500 flops a slice
       and grow its outline by about 20%. Keeping 75 µm slices would make
       the die 2.0:1.
     - medium
     - Floorplan recomputed from the first synthesis before any pin was
       placed: slice 94.284 × 259.2 µm, die 801.468 × 343.440 µm (2.33:1),
       channels 6.372 µm. ``DOMAINS`` is 48, the value nearest the plan.
     - closed. The plan's 21,000 cells could not hold. The first synthesis
       at 48 domains gave 51,624 cells; with the completion-bound fixes and
       the pair choice (R11 to R15) the slice synthesizes to 75,338 cells,
       and the outline grew twice at 54% utilization to 105.732 × 291.6 µm,
       the die to 891.756 × 388.800 µm (2.29:1) with 6.156 µm channels (the
       specification, section *Sizes*).
     - First synthesis at 48, 64 and 72 domains, the floorplan check in CI,
       and exactly 48 domain entries in ``test=ordering``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 8 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
     - Covered by
   * - S1
     - Domain X's next completion finds the response queue full and goes to
       the reorder buffer. An L2 taking a response every second cycle, with
       50 domains polling through it, keeps the queue from ever emptying, so
       X's response never leaves. The system hangs if the pollers wait on X.
     - high
     - A reorder-buffer release that has waited 32 cycles takes a queue slot
       ahead of the arriving completions. Its read waits for lane writes at
       most one cycle (R14). The limit is never reached inside the arrival
       envelope.
     - fixed
     - ``test=ordering``, three reorder-buffer completions behind a stream
       of next-in-domain completions
   * - S2
     - Link 0 gets its credits back one at a time. Loads from other slices
       take each one at once, so the counter never reaches the two credits
       that slice 7's pinned store needs, and slice 7 stops.
     - high
     - A link is eligible for any packet only while it holds at least two
       credits, the longest packet.
     - fixed
     - ``test=ordering``, a strict store pinned to a link that returns one
       credit every 6 cycles
   * - S3
     - Domain 5 has a relaxed store outstanding when two strict stores
       arrive. Following the request's strict bit uses a pinned link that
       was never set and blocks the slice. Following the entry's bit sprays
       them, and the second can overtake the first.
     - high
     - A request whose strict bit differs from its entry's waits, uncounted,
       until the entry's count is zero. The rule is in the interface
       specification.
     - fixed
     - ``test=ordering``, kind changes within a domain
   * - S4
     - Software clears all four link enables and a relaxed load leaves the
       tracker with mask 0000. When the links are enabled again the stored
       mask still names none, and the load blocks its slice until a core
       reset.
     - high
     - While no link is enabled, every request waits in the tracker,
       uncounted and unpinned, and gets its mask only once a link is
       enabled.
     - fixed
     - ``test=links`` with all four links disabled
   * - S5
     - With all outstanding tags of one parity, 16 reads returning on four
       links write one reorder-buffer bank at two flits a cycle against 2.67
       arriving. A next-in-domain completion behind them on the same link
       leaves after 11 cycles instead of eight, inside the envelope.
     - medium
     - Each data flit is written to one of four macro pairs chosen on
       arrival, the free one of its row with the most free slots, and the
       choice is kept per flit for the release read (R11 to R15 and the
       specification, section *Reorder-buffer pair choice*).
     - fixed, ``test=reorder`` passes in every case
     - ``test=reorder`` cases ``parity`` and ``edge``, and the directed case
       in ``test=ordering``, whose ``latency_backlog_max`` went from 17 to 5
       cycles with the change (seed 7)
   * - S6
     - ``rst_n`` alone is pulsed with 100 loads outstanding. The block and
       the fabric forget them, but nothing tells the L2, whose ports show a
       reset only as back-pressure. It waits forever and never frees the
       request ids.
     - high
     - A registered south-edge output ``l2_up``, low during a core reset,
       whose fall ends every outstanding request. The minimum ``rst_n``
       length makes sure the L2 sees it.
     - fixed
     - ``test=resets``, ``test=random`` seed 11

Review of the reorder-slot change
---------------------------------

One reviewer read the requirements, the plan's paragraph on choosing the
reorder slot on arrival and the specification's completion and
reorder-buffer sections, before the RTL was changed. Each finding asks for a
bench run. The runs are cases of ``test=reorder``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 8 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
     - Covered by
   * - R11
     - A lone out-of-order read on an idle slice writes its two data flits
       in consecutive cycles. A fixed-priority choice puts both in pair 0,
       and the release cannot read them in one cycle.
     - high
     - A flit may not use the pair that holds its tag's other flit. The
       first flit's slot counts as busy from its write register on, so the
       second flit always takes another pair.
     - fixed in the RTL, run pending
     - ``lone``: a lone read on an idle slice, released in one read cycle
   * - R12
     - Behind a slow head, 128 reads park one at a time in pairs 0 and 1.
       The 129th first flit finds pair 0 idle and overwrites a done flit.
     - high
     - A pair is eligible only while its slot in the flit's row is free,
       from a 512-bit slot-busy array, and among the eligible pairs the one
       with the most free slots wins.
     - fixed in the RTL, run pending
     - ``full``: all 256 tags filled through a slow head, then released,
       data checked
   * - R13
     - The row is fixed by the tag and shared by two tags. Siblings parked
       first in pairs 0 and 1 leave the returning tags only pairs 2 and 3,
       two flits a cycle, so S5 stays under a fixed-priority choice.
     - high
     - The balancing choice of R12. The return order that still fills two
       pairs of many rows first is stated in the specification, and a
       latency above eight there is a listed miss.
     - fixed in the RTL; the stated pattern stays a miss (11 cycles, F9)
     - ``parity`` (S5's burst), ``siblings`` (a row-sibling burst),
       ``parking``, and ``pairs`` (the stated pattern, driven since
       ``b3dda12``)
   * - R14
     - Links 1 to 3 bring a slow domain's reads at two flits a cycle into
       pairs 0 and 1 while domain A's parked completion waits there to be
       read. A's next one, next in its domain, leaves about 40 cycles after
       its header.
     - high
     - The release that reads next has its pairs kept out of the lanes'
       choice one cycle ahead, so lane writes hold it for at most one cycle
       and the lanes keep the other two pairs. The 32-cycle preemption of
       lane writes is removed. A release entry now names its successor, and
       a successor whose predecessor a retire has just made domain head in
       the reorder buffer is held at its lane head until that release has
       its slot, so it is taken as next in its domain behind it.
     - fixed. A's next completion leaves after 8 cycles, against 13 with
       the pair choice alone
     - ``reads``, with the latency of A's next completion measured
   * - R15
     - A 9-bit pointer per flit in a store with four write ports costs about
       29,000 cells and breaks the slice's area goal. A choice that needs a
       register stage of its own makes the lane loop five cycles on four
       credits, 0.8 flits a cycle.
     - medium
     - Two bits a flit with the row fixed by the tag (1,024 flops). The
       choice is made in the cycle the flit is at its lane head and the lane
       pops in that cycle, so the loop stays at four cycles.
     - fixed. Synthesis gives 72,005 cells against 60,358, about 1,920 µm²
       more as placed against 3,100 allowed, and ``link_rx_rate`` is 1.000
     - Slice synthesis against the area goal, and ``link_rx_rate`` from
       ``test=workload``

Found in verification
---------------------

The testbench, written from the interface specification, found these
faults on the RTL. They have not had a review of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 8 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
     - Covered by
   * - F2
     - A completion arrives one to four cycles behind the previous one of
       its domain. The RTL does not yet count it as next in its domain,
       sends it through the reorder buffer, and it leaves after 9 to 13
       cycles.
     - high
     - The interface specification now defines next in its domain (every
       older completion of the domain had its header on the link in an
       earlier cycle). Each queue entry keeps the successor of its
       completion, so the next one counts as next at once.
     - fixed. All twelve bench runs pass; completions that follow their
       predecessor by one to four cycles leave within 8 cycles in every
       run but the reorder case ``pairs`` (11, row F9, open) and the
       successors of releases (row F11, open).
       ``completion_latency_max_head`` is 8 in ``test=workload``.
     - ``test=backpressure``, ``completion_latency_max`` from
       ``test=workload``
   * - F3
     - A completion alone in its domain, with the port idle and no
       reorder-buffer completion before it, leaves after 11 cycles behind
       one whose header came five cycles later.
     - high
     - The response queue has seven entries, enough for the arrival
       envelope, so a next-in-domain header finds one (F10). A header that
       finds none goes to the reorder buffer.
     - fixed
     - ``completion_latency_max_head`` from ``test=workload`` (8)
   * - F5
     - With every tag in use, a slice accepts two more requests.
     - low
     - They wait in the two-entry request buffer. The interface
       specification now describes the buffer.
     - fixed in the specification
     - ``test=ordering``, every tag in use with completions held
   * - F6
     - Each link picks a slice by round robin and each slice takes one
       grant, so a link whose pick took another link idles while other
       slices want it. The outbound rate is 0.926 in the workload and
       0.824 with loads only.
     - high
     - Single-link packets go first on their link, and the remaining free
       links go to relaxed heads oldest first, with a 16-cycle guard
       against strict traffic holding a relaxed packet off.
     - fixed; 1.000 in both runs
     - ``link_tx_rate`` from ``test=workload``, ``loads_tx_rate`` from
       ``test=loads``
   * - F7
     - A completion follows the previous one of its domain by one cycle on
       another link, and the previous one's link buffer holds a standing
       one-flit backlog (normal at the full link rate). Both headers reach
       their lane heads in the same cycle. The lane head only knew a
       predecessor that already held a queue slot, so the successor went
       to the reorder buffer and left after 10 or 11 cycles, inside the
       envelope.
     - high
     - The successor goes to the reorder buffer, and in the next cycle
       the predecessor's entry names it and it becomes the release
       candidate while its data flits are written (commit ``e594c6f``).
       Until then it waited one cycle at its lane head (``f12b66e``), and
       at the full link rate that cycle stayed in its link buffer.
     - fixed. The case gives 8 cycles for the successor with no wait at
       the lane head (6 with the wait, 10 with neither).
     - ``test=links``, case of same-cycle successors on all twelve ordered
       link pairs
   * - F8
     - A completion queued behind another whose peer pauses between the
       data flits of its packet waits for those flits, since the queue
       empties in the order of reservation (9 and 10 cycles in
       ``test=stray`` seed 1 and ``test=random`` seed 3).
     - low
     - The interface specification states that the bound assumes a
       packet's data flits follow its header in consecutive cycles. The
       reference model reports apart every completion that arrives while
       a paused completion holding a queue slot still waits.
     - fixed in the specification and the bench
     - every run prints the completions left out and their latency
   * - F9
     - The parking order that fills pairs 0 and 1 of many rows first
       leaves the row siblings only pairs 2 and 3. Four siblings arriving
       at once then write two flits a cycle, the lanes back up, and the
       next-in-domain completions of other domains behind them leave
       after 11 cycles. With 32 or more siblings they leave after 14.
     - high
     - Not fixed. The pair choice is made when a flit arrives and cannot
       see later siblings; the row mapping of the reorder buffer limits
       it (R13). Listed in ``signoff/pending``. A write buffer for the
       pattern (32 entries, about 1,610 µm² of flops against about 900 µm²
       left under the area goal), a fifth pair (96 macros against 80) and
       rows chosen on arrival (R15) were costed and not built
       (specification, *Reorder-buffer pair choice*).
     - open
     - ``reorder`` case ``pairs`` on slices 0, 3 and 5 (11 cycles, reported
       and counted in ``completion_latency_max``);
       ``tests/cases/pairs_growth`` for 4 to 56 siblings (8 to 14 cycles,
       ``runs/pairs_growth_1.rst``)
   * - F10
     - A next-in-domain header that found none of the queue's four entries
       waited at its lane head and stopped the lane. At the full link rate
       the band's link buffer kept each such cycle for every later flit of
       the link, and of the other slices on it: 9 cycles at the edge of
       the envelope, 10 to 12 with reads back to back on one link, 10 for
       another slice's completions behind a slice beyond its envelope.
     - high
     - Six queue slots and the response register, sized for the envelope,
       and a header that finds no slot goes to the reorder buffer, so no
       header waits for a slot (commit ``4cab8f1``).
     - fixed. Envelope cases ``a``, ``b``, ``c``: 8, 8 and 5 cycles. No
       header waits at its lane head (F7). A data flit still waits when
       no reorder-buffer pair is free for it (F15).
     - workload envelope cases ``a``, ``b``, ``c``
   * - F11
     - A chain of reorder-buffer releases of one domain left one every five
       cycles, since each waited for the retire that made it domain head,
       and a successor that reached its lane head before that retire went
       to the reorder buffer behind the chain (14 cycles for the last of
       four reads with two done, 18 when it arrives one cycle behind the
       first).
     - high
     - A successor that an entry names and that is done becomes the
       release candidate at once (commit ``4cab8f1``), and from commit
       ``5fda9e2`` already at its predecessor's grant. Such a chain
       candidate takes its slot ahead of the lanes and names its own
       successor to the lane heads, so a chain leaves one a cycle and a
       header that follows the candidate takes the slot behind it. The
       hold of a release's successor at its lane head is removed, because
       it stopped the lane as F10 did.
       From commit ``e594c6f`` a successor in the reorder buffer is taken
       as the candidate before its last data flit is written, and its slot
       waits for that flit, so a successor that arrives just before its
       predecessor becomes the candidate, or whose predecessor is still
       being written, is released in the chain within the bound.
     - fixed. Cases ``d``, ``d_late``, ``e``, ``e_early``, ``f``,
       ``f_early`` and the sixteen ``single`` cases meet the bound (6, 5,
       5, 8, 5, 8 and 7 at most), each a check. ``e_early`` gave 11 and
       ``single`` 11 before.
     - workload envelope cases ``d``, ``d_late``, ``e``, ``e_early``,
       ``f``, ``f_early``, ``single``
   * - F12
     - The core reset tree was driven from the synchronizer's asynchronous
       fall, so its nine registers, up to 440 µm apart, could take a fall
       close to a clock edge at different edges, and an outer slice showed
       ``l2_req_ready`` high in the first cycle with ``l2_up`` low.
     - high
     - ``release_n`` leaves from registers (``root_reset_n & released``),
       and the tree is timed as an ordinary path (commit ``4ed0f2b``).
       ``l2_up`` falls one cycle later, three cycles after ``rst_n``.
     - fixed
     - ``make reset-tree`` and ``reset-tree-test``
   * - F13
     - Two nets of the completion unit were read before their declaration,
       which a simulator that keeps to the standard refuses.
     - low
     - The nets went with the hold of F11, and CI elaborates the RTL in
       Icarus Verilog 13 (``make lint-strict``).
     - fixed
     - ``make lint-strict`` and ``lint-strict-test``
   * - F14
     - The slice's sign-off configuration checked a 375 ps L2 budget while
       its SDC budgets 400 ps with the top's port buffer, and the
       pass-through comments placed its stages at thirds of the width.
     - low
     - The configuration gives 400 ps, ``make budget-check`` compares the
       two files, and the comments follow the placement (quarters).
     - fixed
     - ``make budget-check`` and ``budget-check-test``
   * - F15
     - A reorder-buffer release read its tag-state bank only in a cycle
       with no header read waiting there, also those of younger slots. With
       one header of its bank arriving a cycle, the release and the port
       behind it waited, and the completions behind it left 12 or 13
       cycles after their headers. At the full link rate, lanes also lost
       reorder-buffer writes to the pairs reserved a cycle ahead for each
       waiting release, about two in ten cycles on three links, and each
       lost write stayed in the band's link buffer, up to 12 cycles for a
       completion behind them.
     - high
     - Tag-state reads go in queue order between header reads and the
       oldest release. A release's pairs are reserved only after write
       registers held it, and a read preference makes the lanes choose
       the pairs of the releases about to read last (commit ``e594c6f``).
     - fixed for the two patterns: ``bank`` 8 (was 13, R2 in cycle 8
       instead of 12), ``rate`` 8 (was 11, with 21 headers held back by
       credits). Lanes still lose a write when two flits of different rows
       have only the same pair free, once in the 82 cycles of
       ``rate``, and the cycle then stays in the link buffer.
     - workload envelope cases ``bank``, ``bank_even``, ``rate``
   * - F16
     - A domain's completions wait done in the reorder buffer, its head
       arrives, its last read one cycle later, and another domain's reads
       park on two other links in the next two cycles. The last read leaves
       10 cycles after its header. A scripted search of 2,800 arrival
       patterns inside the envelope found 253 such misses, of 9 to 14
       cycles.
     - high
     - In ``e_parked`` the last read became the chain candidate before its
       flits were written, the lanes wrote the other domain's flits into
       its pairs in the next two cycles, and its read was held for the two
       cycles that the read reservation allowed. The release expected to
       read in a cycle now reads first: the write registers of its pairs
       keep their flits for that cycle and the lanes leave those pairs out
       of its choice, and a last-flit mark passes to a register that keeps
       an earlier flit of its tag, so the done bit waits for it. The same
       covers a release whose pairs the flits of its own row had to take
       (``e_forced``).
     - fixed for both cases: ``e_parked`` 8 (was 10), ``e_forced`` 8 (was
       9, with A2 in cycle 7 instead of 9). The envelope search
       (``make envelope-search``, 3,000 generated patterns) fell from 186
       misses to 27 with this change (``runs/envelope_5.rst``), and is at
       18, all of 9 cycles, with F17 and F18 fixed
       (``runs/envelope_6.rst``).
     - workload envelope cases ``e_parked``, ``e_forced``
   * - F17
     - Three lanes hold reorder-buffer data flits in one cycle, and one of
       them has only one free pair in its flit's row. A lane before it in
       the rotating order takes that pair, although it had others, and the
       lane waits a cycle; a release behind its flits reads a cycle later
       and a next-in-domain completion leaves after 9 cycles.
     - medium
     - Fixed in ``52e8eb5`` and ``919fd8e``: each lane ranks the pairs that
       another lane inside a reorder-buffer packet may take after the
       others (below the read preference), so a lane ahead in the rotation
       leaves a later lane its only pair where it has another. The ranking
       is formed from flops, beside the eligibility, so the path from the
       lane heads through the grant to the lane pop is unchanged. Two lanes
       whose rows leave each the same one pair still meet, which is the row
       mapping of F9. The search's misses fell from 21 to 18 generated
       patterns (``chain809``, ``chain670``, ``chain1339``) and
       ``rows_in_order_three_links`` from 10 to 7 cycles
       (``runs/envelope_6.rst``); the 18 left are 9 cycles, of which
       ``chain1016`` was traced to a full row (F9) and ``mixed478`` to F19.
     - fixed
     - ``make envelope-search`` (fails while any pattern misses)
   * - F18
     - R1 and R2 of one domain arrive on links 0 and 1 in the same cycle,
       with stores of other domains one or more a cycle from cycle 3,
       inside the bucket. R2 left in cycle 8, the port idled in cycle 7,
       and a store that found the queue full left 12 cycles after its
       header.
     - high
     - Fixed in ``4cd9087``: a header whose predecessor asks for a slot at
       another lane head in the same cycle waits there for that cycle, and
       in the next the predecessor's entry names it and it takes the slot
       behind with its flits from the lane, instead of going to the
       reorder buffer as a chain candidate whose slot waits for its flits
       to be written. The match uses the request, so it stays off the
       grant path, and nothing waits while the L2 holds the port. R2 leaves
       in cycle 7 and every store within 8 cycles.
     - fixed
     - workload envelope case ``e_successor`` (8; 12 on the RTL before),
       ``make envelope-search``, named case ``same_cycle_successor``
   * - F19
     - R2 to R4 wait done, R1 comes in cycle 0 and R5 in cycle 1, and one
       store a cycle, each of a domain of its own, from cycle 2. R5 leaves
       10 cycles after its header.
     - high
     - Not fixed. R5 reaches its lane head while R2 is the candidate and
       R4 not, goes to the reorder buffer, and queues behind the stores
       that take the slots behind each cycle's chain release (queue order
       R1, R2, R3, C0, R4, C1, R5). With R5 in cycle 2 and the stores from
       cycle 3 it meets the bound. A lane wait for headers that arrive
       while a chain runs met it, but stopped lanes behind the band's
       shared link buffers and missed the bound by a cycle in
       ``test=links`` and ``test=resets`` (``runs/envelope_6.rst``); it
       was not taken. Also seen in the generated pattern ``mixed478``.
     - open
     - envelope case ``e_chain_headers`` (10), a listed miss run by ``make
       envelope-listed``; ``make envelope-search``, named case
       ``chain_behind_headers``

Two changes since the plan came from the unit benches of the top and have
not been reviewed either. The allocator rule of F6 replaced an earlier
per-slice round robin over the links that granted a slice. The descriptor queue is eight deep, the most
packets a staging FIFO holds, so it needs no flow control.
