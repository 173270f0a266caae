Trinidad-FRG specification
==========================

Trinidad-FRG is the peer-fabric request generator of a data-center GPU. It
takes loads, stores and atomics for peer-GPU memory from one L2 quadrant,
turns them into 128-bit flits, sprays them over four fabric links and returns
the completions to the L2 in order within each ordering domain. The GPU
carries four instances, one per L2 quadrant, so it has 16 links in all. The
block is built on ASAP7 for a core clock of 1.06 GHz (0.943 ns).

The block is split into eight identical slices and a top. Each slice owns 256
tags, so 2,048 requests can be outstanding, and has its own request and
response port to the L2. The top holds what the slices share: the link
allocator with its credit counters, the crossbars between slices and links,
the APB registers, and the 512-bit pass-through bus that the neighbouring
quadrants run across the block. The interface specification defines
everything that can be seen at the ports and registers. This document refers
to its sections and does not repeat its tables.

In the cycle tables below, cycle n is the clock cycle that starts at edge n,
and a value "in cycle n" is a register output during that cycle.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Item
     - Name
     - Notes
   * - Partition
     - ``frg_slice``
     - Hardened once and placed eight times, ``u_slice0`` to ``u_slice7``
       from west to east.
   * - Top
     - ``frg_top``
     - The band logic, the channels and the pins. Timing is closed flat
       across the hierarchy.
   * - Core clock
     - ``clk``
     - 0.943 ns, enters at the centre of the north edge.
   * - APB clock
     - ``pclk``
     - 10 ns, asynchronous to ``clk``, used in the top only.
   * - Resets
     - ``rst_n``, ``presetn``
     - Asserted asynchronously at the pins and released through a
       synchronizer in their own clock domain.
   * - Modes
     - ``func``, ``shift``
     - As in the interface specification, section *Modes*.

Setup is closed at the slow corner (SS, 0.63 V, 100 °C) with 5% OCV, and hold
at the slow and fast corners. Clock uncertainty is 30 ps for setup and 8 ps
for hold. At the slow corner a 0.943 ns cycle leaves room for about 20 to 25
gate levels between flops, and every unit below is pipelined to that depth.
Cells are LVT, with SLVT on at most 32% of the cells of each level.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Job
   * - ``frg_ingress``
     - Request port with a two-entry buffer, header checks, free-tag
       allocator over 256 tags, outstanding vector, tag-state write.
   * - ``frg_domain_tracker``
     - ``DOMAINS`` entries matched on domain id, each with a strict bit, a
       pinned link and head and tail tags. Next-tag links and head bits for
       the 256 tags. The rotating link pointer.
   * - ``frg_packetizer``
     - Builds the flits and sends whole packets, with their link mask, to the
       staging FIFO in the band.
   * - ``frg_completion``
     - Four inbound lanes (``frg_lane``), the outstanding and arrived check,
       the head-of-domain match, the reorder buffer and its pair chooser
       (``frg_pair_chooser``), the release of finished completions and the
       response queue (``frg_response_queue``).

``DOMAINS`` is 48. The accepted range is 48 to 72, and the first synthesis
measured the slice at each end and at the planned 64.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``DOMAINS``
     - Cells
     - Registers
     - Area (µm², macros included)
   * - 48
     - 53,608
     - 11,369
     - 11,123
   * - 64
     - 56,295
     - 12,041
     - 11,537
   * - 72
     - 58,495
     - 12,377
     - 11,812

Every value is far above the planned 21,000 cells, so we took 48, the value
nearest the plan. Each entry costs about 170 cells. The reasons for the size
are in `Sizes`_.

Request path
~~~~~~~~~~~~

Ingress takes one request a cycle into a two-entry buffer behind a
registered ``l2_req_ready``, so with every tag in use it still accepts two
requests, as the interface specification says (section *Request ordering*).
The request at the head of the buffer applies the header checks, takes the
lowest free tag and writes its tag state. The allocator is a two-level
priority encoder. Sixteen encoders each find the lowest free tag in their
group of 16, and a seventeenth picks the lowest group that has one (Digital
Building Blocks, section 3). The result is kept in a candidate register, so
the encoder sees registers only. Tags are freed one at a time, so a lower
free tag than the candidate can only be the one just freed, and that tag is
compared with the candidate directly.

The tracker compares the request's domain with every entry at once, using
10-bit equality comparators (Digital Building Blocks, section 4). The match
is registered with the request and the decision is made in the next cycle.

.. list-table:: Request path of a lone load
   :header-rows: 1
   :widths: 12 22 66

   * - Cycle
     - Stage
     - What happens
   * - 0
     - port
     - ``l2_req_valid`` and ``l2_req_ready`` high. The request is written
       into the buffer.
   * - 1
     - hand-off
     - The head leaves the buffer when a tag is ready, the decide stage can
       take it and the tag-state write of its bank is granted, all in this
       cycle. The tag is set outstanding, and the tracker's match is
       registered.
   * - 2
     - decide
     - Hold rules, append to the matched entry or open a new one, link mask.
       A committed request joins the two-entry packet queue.
   * - 3
     - packet queue
     - The packet starts once the slice holds a credit for each of its
       flits.
   * - 4
     - transmit
     - Header flit on the registered ``tx_*`` pins, a data flit in cycle 5
       for a store or an atomic.

With the top's transmit pipeline (`Link transmit`_), an idle block puts the
header on ``link_tx_*`` 11 cycles after the request is accepted for a load,
and 12 for a store or an atomic, since the staging FIFO sends a packet's
descriptor once its last flit is in. These figures are added up from the two
tables and have not been measured by themselves.

The tag-state write is made in the hand-off cycle, so the tag state is in the
macro before the packet can leave the slice. Ingress writes lose their bank
to every read (see `Stalls and priorities`_), so the hand-off can stall.
Under loads whose completions come back at the same rate, one slice's
request rate dropped to 0.68 a cycle for this reason, measured on the slice
alone before the timing restructure.

In the decide stage a request is appended to its entry, or opens the lowest
free entry, and is linked behind the old tail in the next-tag links. The
entry holds more than one request when its head and tail tags differ, so no
count is kept. Three hazards are handled in the stage:

* A request of the domain that the previous request is opening finds no
  entry in its own match. The domain id is compared with the one being
  opened, and the request joins that entry.
* An entry that the match found can be freed by a retire before the
  decision. The decide stage checks the entry's valid bit again and treats a
  freed entry as a miss, so the request opens a new one.
* A retire and an append on the same entry in one cycle keep the entry. If
  the retired tag was its only one, the appended tag becomes the head at
  once.

The free-entry register is worked out a cycle ahead and skips the entry
being opened, so an entry freed in cycle n can be opened again from cycle
n + 2.

Each request leaves the tracker with a link mask:

* A strict domain with requests outstanding has a one-hot mask, its pinned
  link. A strict domain with none outstanding is pinned when its first
  request leaves, to the next enabled link after the one the slice's
  rotating pointer chose last. The pointer starts at link 3, so the first
  strict domain after reset goes to link 0, and it moves only when a strict
  entry is opened.
* A relaxed request carries every enabled link.

The tracker registers ``link_enable`` before using it. With the register
above the slice in the band, a write to ``LINK_ENABLE`` reaches the decide
stage two cycles after the register file takes it.

The packetizer turns each request into a header flit, and a data flit for a
store or an atomic, and sends the whole packet to the staging FIFO above the
slice. The slice holds one credit per staging FIFO entry (eight after reset)
and starts a packet only when it holds credits for all of its flits, so the
flits of a packet leave in consecutive cycles. ``tx_links`` carries the mask
on every flit of the packet and ``tx_last`` marks the last flit. The band
writes the slice number into the header on the way out and routes
completions back by it.

Ordering rules
~~~~~~~~~~~~~~

The ordinary rules are those of the interface specification, sections
*Request ordering* and *Completion ordering*. The cases below were settled
in review. Each is given with the unit that applies it and the reason for
it.

Two credits to start a packet.
   The allocator treats a link as eligible for any packet, loads included,
   only while it holds at least two credits, the length of the longest
   packet. Without this, a congested fabric that returns one credit at a
   time lets a one-flit load take every single credit, and a two-flit store
   pinned to that link never sees two. The cost is that a link idles while
   it holds exactly one credit.

Strict bit that differs from the entry.
   A domain entry has one strict bit and at most one pinned link. A request
   whose strict bit differs from its entry's waits in the tracker, uncounted,
   until the entry has no request outstanding, and holds every later request
   of the slice. It then starts a new entry with its own strict bit.
   Following the request's bit would use a pinned link that was never set,
   and following the entry's bit would spray strict requests.

No link enabled.
   While ``link_enable`` is 0000, every request waits in the tracker,
   uncounted and unpinned, before it is given a mask. A mask of 0000 stored
   in a descriptor would never be granted and would block its slice's
   staging FIFO until a core reset.

Link disabled under a pinned domain.
   Clearing a bit of ``link_enable`` drains that link. Packets already queued
   for it still leave on it and relaxed requests stop naming it. A strict
   domain pinned to it holds its new requests, uncounted, until it has no
   request outstanding, and is then pinned to an enabled link.
   ``LINK_STATUS`` reports when the link has nothing queued.

Aged reorder-buffer release.
   A reorder-buffer release that has waited 32 cycles takes a queue slot
   ahead of the completions arriving in that cycle. Without the limit, a
   steady trickle of queued completions (for example from 50 domains
   polling a flag through a slow L2) keeps a finished
   completion in the reorder buffer forever, and the system can hang if the
   pollers wait on it. Inside the arrival envelope below, no completion waits
   more than a few cycles at the port, so the limit is not reached there.

Completion path
~~~~~~~~~~~~~~~

A completion is accepted only for a tag that is outstanding and whose
completion has not yet arrived. Two 256-bit vectors in flops, outstanding and
arrived, are looked up when the header reaches the head of its lane. A header
that fails, or that repeats a header on a lower lane in the same cycle or one
accepted in the cycle before, is dropped with its data flits. Up to four
drops can happen in a cycle, while ``stat_drop`` carries one pulse a cycle,
so drops are counted and paid out one a cycle. A lane holds its header while
16 or more pulses are owed, so no drop is lost. A ``len`` of 0 is taken as 1.

The header's tag is also looked up in the 256 head bits of the tracker,
which mark the tag at the head of every domain. A completion that is next in
its domain reserves a slot of the response queue in that cycle. The queue
has six slots and the response register, seven entries in all, filled and
emptied in the order of reservation. Any other accepted completion, and one
that finds no slot, is written to the reorder buffer and marked done. A
header never waits at its lane head for a slot (its only wait there is the
one cycle of a same-cycle successor, below), and a lane holds a flit only
until it is written to a slot or to the reorder buffer, so L2
back-pressure fills the reorder buffer and not the links.

The seven entries are sized for the arrival envelope of the completion
bound. An entry is reserved in cycle 2 and given up when its completion
moves into the response register, so with four completions at once and one
a cycle after them, each leaving 8 cycles after its header, five slots are
busy in every cycle while a sixth is reserved. A header that had to wait at
its lane head for an entry would stop its lane, and at the full link rate
the band's link buffer would keep that cycle for every later flit on the
link and, since the buffer is shared by the slices, for the other slices
behind it.

Each lane has four entries and the band holds four credits for it. The band
registers the slice's ``rx_credit`` pulse and can use it in the next cycle,
so a credit returned in cycle t allows a flit in cycle t + 2 and the round
trip is four cycles. One lane alone can therefore take one flit a cycle.

A 32-byte read completes with a header and two data flits. A lone one that
is next in its domain moves as follows, with the top's cycles 0 and 1 from
`Link receive`_.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Where the completion is
   * - 0
     - Header flit on ``link_rx_*``, captured in the link input register at
       the band centre.
   * - 1
     - Slice decoded, broadcast along the band, on the slice's ``rx_*``
       pins, captured in a lane entry.
   * - 2
     - Header at the head of its lane. Outstanding, arrived and head bits
       looked up, queue slot reserved.
   * - 3
     - Tag-state read issued for the slot. First data flit written into the
       slot.
   * - 4
     - Tag state from the macro and the second data flit loaded into the
       response register.
   * - 5
     - ``l2_rsp_valid`` high.

The header decision does not wait for the tag-state read. The slot is
reserved in cycle 2 and reads the tag state afterwards, oldest slot first,
so headers on several lanes are never serialized at the lanes. Data halves
that no flit supplies are cleared in the slot. When the queue is empty the
response register builds the completion itself, and otherwise it copies the
oldest slot.

A reserved slot gives its tag back once its tag-state read (or for a
release, its reorder-buffer read) has been issued. The retire goes to the
tracker, which moves the domain head to the next tag two cycles later and
frees the entry with its last request. In that cycle ingress clears the
outstanding bit and the completion unit the arrived bit. A tag is therefore
free about three cycles after its slot is reserved, well before its response
leaves, and can be allocated from the next cycle. It must not retire earlier,
because a reallocated tag has its tag state rewritten. Two things follow:

* A strict domain can be pinned to another link while its older responses
  still wait in the queue. Order at the peer is unaffected, because those
  requests have completed there.
* A tag can be in use again while the response of its previous use is still
  in the queue. A testbench must match responses by ``reqid``, not by tag.

The interface specification defines a completion as next in its domain once
the completions of all older requests of its domain have had their headers on
``link_rx_*`` in earlier cycles (section *Request ordering*). To make that
hold one cycle behind a predecessor, each queue entry keeps the successor of
its completion (the next tag of its domain, when it has one) until it
retires, and an arriving header whose tag is named by an entry or by the
head that the tracker is advancing is taken as next in its domain. A release entry names its successor as well. The tracker looks it up
for the release candidate, whose tag is a register, on a lookup port of its
own beside the four of the lane heads. Tags retire in queue order, so the
tracker always advances the head that it matched.

Two headers of one domain can reach their lane heads in the same cycle,
when they come on two links together or the predecessor waited a cycle
longer in its link buffer. The successor is not yet named by any entry in
that cycle, since its predecessor only asks for a queue slot at the same
time. Each lane head compares its tag with the tracker's successor of every
other lane header that asks for a slot, and a header that matches waits at
its lane head for that cycle. In the next cycle the predecessor's entry
names it, and it takes the slot behind with its data flits from its lane.
Sent to the reorder buffer instead, it would become the chain candidate at
its predecessor's grant and take its slot before its flits were written
there, and the slot would hold the queue until they were (12 cycles for a
store behind it in the search's ``same_cycle_successor`` before this wait).
The compare uses the request, not the grant, so it stays off the grant
path. The wait lasts one cycle: the predecessor either takes a slot in
that cycle or goes to the reorder buffer, and then the successor goes
there too. Nothing waits while the L2 holds the port. The wait stops the
lane for that cycle, like any lane wait (see above); every run of the bench
and the envelope search meets the bound with it except the misses listed
below.

A successor can also be in the reorder buffer. It is next in its domain as
soon as its predecessor holds a slot, and becomes the release candidate at
once, without waiting for the retire that makes it the domain head: in the
cycle of the predecessor's grant, from the tracker's successor read of the
granted lane header or release (five 256-to-1 selects), or in a later cycle
from the entry that names it (one select an entry). The selects look at every
tag in the reorder buffer that has not yet been taken: done, parked with data
flits still to come, or accepted in the cycle before. Such a chain candidate
goes ahead of the domain heads, and takes its slot ahead of the lanes even
when its last data flit is not yet written. Its slot then waits for that flit
before it reads (see `Reorder-buffer pair choice`_). Its own successor, read
by the tracker from the candidate register, is named to the lane heads as
well: a header that follows it takes the slot behind it in the same cycle,
and one in the reorder buffer becomes the next candidate at the grant. A
chain of releases of one domain therefore takes one slot a cycle, where
waiting for each retire and head move took five.

For example, domain A's second and third reads wait done in the reorder
buffer, its first arrives on link 0 in cycle 0 and its fourth on link 1 in
cycle 1. The first takes an entry in cycle 2 and the second is the candidate
in cycle 3, the third in cycle 4. The fourth reaches its lane head in cycle 3,
before anything names it, and goes to the reorder buffer. At the third's
grant in cycle 4 it has just been accepted, so it is the candidate in cycle 5
and takes its slot while its data flits are still being written. Its last
flit goes into the macros in cycle 6 and it reads in cycle 7. The four leave
in cycles 5, 6, 7 and 9, the fourth 8 cycles after its header (envelope case
``e_early``).

A reorder-buffer release starts from a candidate register, which holds a
tag that is next in its domain until it gets a slot: the successor of this
cycle's grant or one named by an entry (a chain candidate), else the lowest
domain head that is done. A new candidate starts at the age of the waiting release
backlog, counting only cycles in which the port was not held, capped at 31.
A domain head reserves a slot after the lanes of the cycle, or ahead of
them once it has waited 32 cycles; a chain candidate always ahead of them.
Once its data flits are written, the slot
reads the tag state and the one or two macro pairs that hold them in one
cycle (see `Reorder-buffer pair choice`_). The read is registered in the
macros, and in the next cycle each half of the slot takes its pair through a
select that was registered at the read, off the path above.

The completion bound
~~~~~~~~~~~~~~~~~~~~

When the four links each bring one next-in-domain completion to the same
slice in cycle 0, the four slots read the tag state over four cycles and the
responses leave in cycles 5 to 8. A slice's port takes one completion a
cycle, while four links can bring it four completions every three cycles, so
no design with a single response port meets a fixed bound for every arrival
pattern. The eight-cycle bound is therefore stated for the traffic that the
port can carry, as the interface specification gives it (section *Completion
bound*): ``l2_rsp_ready`` high, and the completions that become ready to
leave a slice never more than four at once and one a cycle on average (a
token bucket of depth four and rate one). For example, four at cycle 0 and
four more at cycle 3 exceed the envelope, and the last of them leaves after
nine cycles. Beyond the envelope the latency grows with the backlog while
order and data stay correct.

The edge of the envelope is met: four completions at once leave in cycles
5 to 8 and each later one, one a cycle, after exactly 8 cycles
(``test=latency``). The workload's envelope cases give these figures, the
largest latency of the completions that each case names.

.. list-table::
   :header-rows: 1
   :widths: 12 60 10

   * - Case
     - Pattern
     - Cycles
   * - ``a``
     - Fourteen completions at the edge of the envelope on four links. They
       leave one a cycle in arrival order, in cycles 5 to 18.
     - 8
   * - ``b``
     - 32-byte reads back to back on link 0 and three one-flit completions
       on links 1 to 3 every 12 cycles, for 84 completions.
     - 8
   * - ``c``
     - One-flit completions of one slice behind another slice's reads,
       which exceed that slice's own envelope, on the same link.
     - 5
   * - ``d``, ``d_late``
     - R2 done in the reorder buffer, R1 in cycle 0 and R3 in cycle 1 or 2.
       R1, R2 and R3 leave in cycles 5, 6 and 7.
     - 6, 5
   * - ``e``
     - R2 and R3 done in the reorder buffer, R1 in cycle 0 and R4 in cycle
       6.
     - 5
   * - ``e_early``
     - As ``e``, with R4 in cycle 1 on link 1. R4 is taken as the candidate
       before its data flits are written (see `Completion path`_).
     - 8
   * - ``e_parked``
     - As ``e_early``, with two reads of a second domain parking on links 1
       and 2 in cycles 2 and 3, whose flits go into R4's pairs while R4
       waits to read.
     - 8
   * - ``e_forced``
     - A1 and A2 done in the reorder buffer, A0 in cycle 0 and A3 in cycle
       1, and a read of a second domain parking in cycle 0 in A3's row, so
       that the flits of that row can only go into the pairs that A2 reads
       as it becomes the candidate. A2 leaves by cycle 8.
     - 8
   * - ``e_successor``
     - R1 and R2 of one domain together on links 0 and 1 in cycle 0, two
       reads of a second domain parking, and ten stores inside the bucket
       from cycle 0. R2 waits a cycle at its lane head and leaves in cycle
       7; every completion leaves within 8 cycles of becoming next.
     - 8
   * - ``f``
     - R2, R3 and R4 done in the reorder buffer and R1 in cycle 0, so four
       become next in their domain at once. They leave in cycles 5 to 8.
     - 5 (R1)
   * - ``f_early``
     - As ``f``, with R5 on link 1 in cycle 1. R1 to R4 leave by cycle 8.
     - 8
   * - ``single``
     - R2 on link 2 *d* cycles before R1's header (*d* = 1 to 4), R3 on link
       1 in cycle *k* (*k* = 1 to 4), sixteen cases. R2 may still be written
       when R1 takes its slot.
     - 7
   * - ``bank``
     - R2 done in the reorder buffer, R1 in cycle 0 and twelve stores of
       R2's tag-state bank from cycle 0, one a cycle after the first two. R2
       reads its bank in queue order and leaves in cycle 8.
     - 8
   * - ``rate``
     - Links 1 to 3 at the full link rate, two of every three of their
       packets bound for the reorder buffer, one release every three cycles
       and six single reads among them.
     - 8

The workload runs every case, and a case fails the run when a completion
that it names misses the bound.

The envelope search (``make envelope-search``, ``tests/cases/envelope_search``)
runs 3,000 generated arrival patterns in the four-state simulator, each
judged by the bench's reference model: 1,500 of the shape of ``e_parked``
(a domain's releases done in the reorder buffer, its head and last read,
and another domain's reads parking beside them) and 1,500 of two to four
domains with mixed lengths. In 18 of them a completion that is next in its
domain inside the envelope leaves after 9 cycles (``runs/envelope_6.rst``,
RTL of ``919fd8e``). Two were traced. In ``chain1016`` the last read of a
chain has its second data flit in a row whose other slots hold its first
flit and a parked sibling's two, so its only pair is the one that the
release before it reads next; the write register keeps the flit for that
read, and the last read reads a cycle late (the row mapping of
`Reorder-buffer pair choice`_). In ``mixed478`` a successor at the end of a
chain of releases queues behind a completion that came after it, as in
``chain_behind_headers`` below. The other 16 were not traced.

The search also runs named cases. ``same_cycle_successor`` (R1 and R2 of
one domain on links 0 and 1 in cycle 0, stores behind) measures 8 with the
successor's wait of `Completion path`_, and ``successor_one_ahead``,
``chain_behind_headers_late`` and ``e_parked`` 8,
``rows_in_order_three_links`` 7. One misses the bound, and it is listed in
``signoff/pending``:

* ``chain_behind_headers`` (10 cycles, the bench's ``e_chain_headers``,
  run by ``make envelope-listed``). R2, R3 and R4 wait done, R1 comes in
  cycle 0 and its successor R5 in cycle 1, and one store a cycle follows
  from cycle 2. R5 reaches its lane head before anything names it, goes to
  the reorder buffer and becomes the candidate at R4's grant, while the
  stores take the slots behind each cycle's chain release, so R5 leaves 10
  cycles after its header. R2 to R5 take their slots in cycles 3 to 6, one
  a cycle, and from cycle 4 a store takes the slot behind each, so the
  queue holds R1, R2, R3, C0, R4, C1, R5 and C2 in that order. With R5 in
  cycle 2 and the stores from cycle 3 it meets the bound
  (``chain_behind_headers_late``, 8). Holding lane headers while a chain
  runs would meet it, but stops lanes behind the band's shared link
  buffers, which cost other completions a cycle in the bench's random
  runs (``runs/envelope_6.rst``).

The parking order ``pairs`` of `Reorder-buffer pair choice`_ (11 cycles in
the workload) misses as well. It comes from lost writes: a lane that finds
no free pair in its flit's row waits a cycle, and at the full link rate the
band's link buffer keeps that cycle for the flits behind it until the link
pauses.

Stalls and priorities
~~~~~~~~~~~~~~~~~~~~~

These are all the stalls and forwards in the slice's pipelines.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Resource
     - Order
   * - Tag-state bank
     - Reads in reservation order: the header reads of the slots and the
       read of the oldest release, whichever slot is older. A release that
       waits for its flits or for its pairs lets the younger header reads
       go. Then the ingress write. An ingress write that loses holds the
       buffer head.
   * - Reorder-buffer pair, writes
     - One data flit a cycle per pair. Lanes choose in a rotating order that
       moves every cycle, each the eligible pair with the most free slots,
       after the pairs of the releases that are about to read and then
       after the pairs that another lane in a reorder-buffer packet may
       take. A lane that finds no eligible pair waits a cycle, and order is
       not affected.
   * - Reorder-buffer pair, release read
     - One release a cycle, in queue order, once its data flits are written.
       The release expected to read in a cycle goes ahead of the write
       registers of its pairs, which keep their flits for that cycle, and
       the lanes leave those pairs out of that cycle's choice. Any other
       release that write registers hold has its pairs kept out of the
       lanes' choice in the next cycle, so lane writes hold it for two
       cycles at most.
   * - Queue slots in one cycle
     - A chain release or an aged one, lanes 0 to 3, then a domain head's
       release that has not aged.
   * - Lane head
     - A header waits one cycle when its predecessor asks for a slot at
       another lane head in the same cycle, and never for a slot. A data
       flit bound for the reorder buffer waits while no pair is eligible,
       also when a lane before it in the rotating order took the one pair
       that both could take.
   * - Response port
     - Slots in reservation order.
   * - Tracker
     - The domain forward into the decide stage, the re-check of a freed
       entry, and two forwards of an append into the next-tag read of a
       retire (one for this cycle's append, one for the append that waits a
       cycle before it is written).

Top
---

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Job
   * - ``frg_link_tx``
     - A staging FIFO of eight flits above each slice
       (``frg_band_tx_stage``), a descriptor queue of eight per slice
       (``frg_band_tx_queue``) and the allocator (``frg_top_tx_allocator``)
       at the band centre, 8:1 link muxes built as an OR tree on each side of
       the centre, and the link output registers.
   * - ``frg_link_rx``
     - Per link (``frg_band_rx_link``), the link input register, an input
       buffer of eight flits with its head in a register of its own (loaded
       with the entry behind it as the head leaves, so that the broadcast
       starts at a register and a 2:1 choice with the bypass), the credit
       return, the slice decode and the broadcast along the band. The lane
       credits of every slice.
   * - ``frg_xq_pipe``
     - The two pass-through register stages (``frg_band_xq_stage``).
   * - ``frg_apb_regs``
     - The APB bridge in ``pclk`` (``frg_top_apb_bridge``), the register
       file in ``clk`` (``frg_top_register_file``) and the handshake between
       them.
   * - ``frg_top_reset_control``
     - The core reset release and the up flags. With it, one
       ``frg_band_slice_edge`` above each slice registers its reset and its
       link enables.

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``frg_sram_128x64``, ``frg_clock_gate``, ``frg_sync`` and
``frg_reset_sync``.

Link transmit
~~~~~~~~~~~~~

The staging FIFO above each slice writes the slice number into each header.
When a packet's last flit is in, it sends a descriptor (link mask and length,
counted from ``tx_last``) to a queue beside the allocator. The queue is eight
deep, the most packets that the eight-flit FIFO can hold, so it can never
overflow and needs no flow control. It pops on a grant at the allocator
itself, so a slice can win in consecutive cycles. A copy of the head
descriptor sent back from the FIFO could not do that, since it would arrive
two cycles after each grant. Packets longer than two flits are not
supported.

.. list-table:: Transmit path of a one-flit packet
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - What happens
   * - 0
     - Slice drives ``tx_*``. The staging FIFO writes the flit.
   * - 1
     - Descriptor register at the staging FIFO.
   * - 2
     - Descriptor at the band centre.
   * - 3
     - Descriptor at the head of its queue. Earliest allocation, cycle g.
   * - g + 1
     - Grant register at the centre.
   * - g + 2
     - Grant at the staging FIFO, head flit read.
   * - g + 3
     - Launch register drives the OR tree of its side. ``tx_credit`` pulse
       to the slice.
   * - g + 4
     - Link output register, header on ``link_tx_*``.
   * - g + 5
     - Data flit of a two-flit packet on ``link_tx_*``.

The grant-to-data delay is fixed at four cycles, so a packet allocated in
cycle g is on ``link_tx_*`` in cycle g + 4, and a slice's first flit reaches
the link in cycle 7 at the earliest. ``tx_credit`` returns in cycle g + 3 at
the earliest, six cycles after ``tx_valid``, so eight credits let one slice
send a flit every cycle.

The allocator works from registers in one cycle:

* A link is free when it is not in the second cycle of a two-flit packet and
  holds at least two credits.
* A slice asks for link l when its queue head is valid, it is not in the
  second cycle of a two-flit grant, and the head's mask names l.
* A head packet whose mask names one link (every strict packet) asks for
  that link alone, and each such link grants one of them by round robin,
  starting after the slice it last served. The round robin takes the
  lowest request above a priority mask, found as x AND (NOT x + 1), whose
  carry chain synthesis builds as a prefix tree (Digital Building Blocks,
  section 5).
* The free links that no such packet wants go to the relaxed head
  packets, oldest first: counted from a start link that turns each cycle,
  the k-th open link takes the relaxed packet with k older ones waiting.
  The age order is one flop for each pair of slices.
* A relaxed packet that has waited 16 cycles opens every link that it
  names, so strict traffic cannot hold it off.
* No slice is offered two links. The taken link loses one or two credits,
  the queue pops on the registered grant, and for a two-flit packet the
  link and the slice are held for the next cycle. Whether a link is free
  in the next cycle is a register, so the grant only selects.

This rule replaced one in which each link picked a slice by round robin and
each slice took one of the links that picked it. There a link whose pick
took another link idled while other slices wanted it, which caused 95% of
the idle link cycles over 40 workload seeds and held the outbound rate to
0.926. With the new rule it is 1.000 in ``test=workload`` and
``test=loads``. The remaining idle cycles (73 in 320,000 link cycles over
40 seeds) come from cycles in which every free slice's head is strict and
pinned to another link, which the ordering rules allow.

The credit counters are six bits wide and held at zero while ``link_up`` is
low. ``link_tx_credit`` is registered at the port, so a pulse in cycle t can
allow a grant in cycle t + 2. The launch register of each staging FIFO holds
its flit and a one-hot link, zero when idle. Each side (slices 0 to 3 and 4
to 7) ORs its four launch registers into four link buses, and the two sides
are ORed at the centre into the link output registers. An idle link shows a
flit of 0.

Link receive
~~~~~~~~~~~~

.. list-table:: Receive path of a header flit
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Where the header is
   * - 0
     - On ``link_rx_*``, captured in the link input register.
   * - 1
     - Tagged with its slice. If the buffer is empty and the slice's lane
       has a credit, it is on that slice's ``rx_valid`` and ``rx_flit``
       pins. Otherwise it is written into the buffer.
   * - 1 + k
     - Leaves the buffer when it is the head and its lane has a credit.

The input register never stalls. A flit either bypasses the eight-flit
buffer or is written into it, and with eight credits the buffer cannot
overflow. Framing is tracked on arrival: a flit is a header unless a packet
is open, ``len`` comes from bits 1 to 0 of the header (0 taken as 1) and the
slice from bits 18 to 16, kept for the data flits. The head flit is
broadcast to all eight slices, with a ``rx_valid`` of its own for each. The
lane credits are 3-bit counters at the centre.

A counter of credits owed starts at eight on reset, gains one for each flit
that leaves the buffer or bypasses it, and pays one ``link_rx_credit`` pulse
a cycle while ``link_up`` is high. The first pulse comes in the cycle after
``link_up`` rises. ``link_rx_valid`` is sampled with the registered
``link_up``, so a flit offered in a cycle in which ``link_up`` is low is
dropped.

LINK_STATUS and TX_CREDIT
~~~~~~~~~~~~~~~~~~~~~~~~~

Empty bit l of ``LINK_STATUS`` is 1 when, for four cycles in a row, nothing
names link l: no slice's ``stat_link_busy[l]`` as registered at the centre,
no partial packet or descriptor in a staging FIFO, no descriptor at the
centre or in a queue, and no packet granted on l that has not yet left the
link output register. The four-cycle filter covers the gap between a slice's
own busy bit and the band's view of the same packet. ``TX_CREDIT[l]`` is the
allocator's counter. A link enable reaches each slice through one register
above it, one cycle after the register file.

Pass-through bus
~~~~~~~~~~~~~~~~

The bus belongs to the neighbouring quadrants and has no stall, so ``rst_n``
does not touch it. The two stages sit at about a quarter and three quarters
of the die width, on the band's northern tracks, so that the middle segment,
which has a whole period, takes half the wire. Their valid flops load every cycle and
need no reset. Only the 512 data flops of each stage are clock-gated by
valid, because a gated valid flop would never load the 0 that follows a
beat. Each edge segment is about 270 µm long and has 943 − 470 − 30 = 443 ps
after the port budget and the uncertainty, and the middle segment has a full
cycle.

Registers
~~~~~~~~~

The APB bridge runs in ``pclk`` and passes each access to the register file
in ``clk`` by a four-phase request and acknowledge handshake.

.. list-table:: APB handshake
   :header-rows: 1
   :widths: 10 20 70

   * - Step
     - Side
     - What happens
   * - 1
     - bridge
     - In the access phase (``apb_psel`` and ``apb_penable``) the bridge
       latches ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` and raises
       the request. They stay unchanged while the request is high.
   * - 2
     - register file
     - Sees the request through ``frg_sync``, makes the access in one
       ``clk`` cycle, loads the read data and raises the acknowledge. The
       read data stays unchanged while the acknowledge is high.
   * - 3
     - bridge
     - Sees the acknowledge through ``frg_sync``, takes the read data, drops
       the request and raises ``apb_pready`` for one ``pclk`` cycle.
   * - 4
     - register file
     - Sees the request low and drops the acknowledge.
   * - 5
     - bridge
     - Sees the acknowledge low and takes the next access.

A read or a write takes 6 ``pclk`` cycles, setup phase included. The bridge
sees the core's state through a synchronized copy of ``link_up``. An access
that starts while the core is down ends in 3 ``pclk`` cycles with
``apb_pslverr``, and a request still waiting for its acknowledge when the
core goes down ends the same way. An access whose acknowledge was already on
its way ends normally, because it was done. This lasts until 2 or 3
``pclk`` edges after ``link_up`` rises. The read data register has no reset,
so a core reset cannot change it while the bridge samples it. After either
reset the bridge waits for the acknowledge to be low, and the register file
for the request to be low, before a new handshake. Only ``apb_pwdata[3:0]``
is used.

Memories
--------

The block was first planned on 256-word macros, and the new SRAM release
withdraws every 256-word single-port shape. Each slice is therefore rebanked on
``fakeram7_128x64``, behind the wrapper ``frg_sram_128x64``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 45

   * - Memory
     - Size
     - Macros
     - Organization
   * - Tag state
     - 256 × 64 bits
     - 2
     - One macro per bank. Bank is tag bit 0, word is tag bits 7 to 1.
   * - Reorder buffer
     - 256 × 32 bytes
     - 8
     - Four pairs of two macros side by side (128 × 128 bits). Row is tag
       bits 7 to 1, and each row has one slot in every pair for the four
       data flits of its two tags. The pair of each flit is chosen on
       arrival.

That is ten macros a slice and 80 in the block, where the old plan had 40.
The tag state is banked on tag bit 0, because the allocator takes the
lowest free tag and banking on a high bit would put every live tag in one
bank. The next-tag links stay in flops, because the macros have no bit-write
mask and a tail update would cost a read-modify-write. The status and
length of each completion bound for the reorder buffer are kept per tag in
flops, written in the cycle after the header.

The build makes a run-time copy of the ASAP7 platform with every 256-word
single-port shape removed (``fakeram7_256x32``, ``fakeram7_256x34``,
``fakeram7_256x256``, ``fakeram_256x64``, ``fakeram_256x128``), checks that
nothing else differs from the installed kit, and builds only from that copy.
The macros have typical Liberty only, so every timing and power figure that
rests on them is an estimate. IR analysis takes 1.5 mW per macro.

Reorder-buffer pair choice
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reorder buffer is four macro pairs, each two ``fakeram7_128x64`` side by
side (128 rows of 128 bits). The row of a flit is fixed by its tag (tag bits
7 to 1), so row r holds the data flits of tags 2r and 2r + 1, one slot in
each pair. The pair is chosen for each data flit as it arrives and kept for
the release read. Until this change the buffer was banked statically on tag
bit 0, so completions whose tags shared a bank had two write ports between
them while four links can bring 2.67 data flits a cycle, and a
next-in-domain completion behind them on the same link left after 11 to 24
cycles (review finding S5).

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - State
     - Size
     - Use
   * - Slot busy
     - 512 bits
     - One bit per row and pair. Set as the flit is written, cleared in the
       cycle after its release read.
   * - Free-slot counters
     - 4 × 8 bits
     - Free slots of each pair, and the pair ranking registered from them.
   * - Write registers
     - 4 × 139 bits
     - Per pair: data flit, row, tag bit 0, flit number, last flit and
       valid. The macros are written from them.
   * - Flit pairs
     - 1,024 bits
     - Two bits per data flit (tag and flit number), beside the status and
       length of each tag. Written with the macro.
   * - Slot pairs
     - 4 bits per queue slot
     - The pairs of a release, copied from the flit pairs with its status
       and filled in from the write registers while its flits are written.
   * - Written
     - 1 bit per queue slot
     - The release's data flits are all in the macros.
   * - Parked
     - 256 bits
     - One bit per tag: accepted into the reorder buffer, data flits still
       to come, not yet taken as candidate.
   * - Read first
     - 4 bits
     - The pairs of the release expected to read in this cycle whose write
       registers hold a flit. Those registers keep their flits, and the
       lanes leave the pairs out of this cycle's choice.
   * - Read reservation
     - 4 bits
     - The pairs of the oldest release after write registers held it.
   * - Read preference
     - 4 bits
     - The pairs of the releases expected to read two cycles on, which the
       lanes choose last.

Writes.
   In the cycle a lane's head is a data flit of a completion bound for the
   reorder buffer, a pair is eligible for it when its slot in the flit's
   row is free, it is not reserved for a release read and no lane ahead of
   it in the rotating order has taken it, and its write register is not
   kept for a release that reads first. The order starts from a lane that
   moves every cycle. Among the eligible pairs the one with the most free
   slots wins, ties to the lower pair, and the pairs of the read preference
   rank after all others. The ranking is
   registered from the counters, so it does not yet count the choices of
   the cycle before. A lane with an eligible pair pops in that cycle, so its
   credit loop stays at four cycles. The flit, its row, tag bit 0 and flit
   number go into the pair's write register, and the macros are written
   from it in the next cycle. A lane with no eligible pair waits a cycle.
   Each lane takes the best pair left by the lanes before it. So that a
   lane whose row leaves it one pair does not find it taken by an earlier
   lane that had others, each lane ranks the pairs that another lane may
   take after its other pairs, below the read preference: a pair counts as
   contested for a lane when another lane is inside a reorder-buffer packet
   and the pair is free in that lane's row and not reserved or kept for a
   read. The other lane counts whether or not its next flit is at its head
   yet, so the ranking comes from flops, beside the eligibility, and the
   path from the lane heads through the grant to the pop keeps its length.
   Two lanes whose rows leave each the same one pair still meet, and one
   waits.

Busy slots.
   The chooser looks up the busy slots of each lane's row one cycle ahead,
   for the row that the lane will hold, so the choice starts from flops.
   The flits in the write registers, also those kept for a release that
   reads first, and the choices of that cycle are added by row compares. A slot freed by a release read counts as busy for
   one cycle more. A flit therefore never takes the pair that holds its
   tag's other flit, because that slot is busy from the cycle after the
   first flit's choice, and a release reads all of its flits in one cycle. A
   row has exactly as many slots as its two tags have flits, so a flit
   always has a free slot in its row and waits only for pairs that are taken
   or reserved. At the full link rate on three links two flits of different
   rows can each have one free slot, in the same pair. One of their lanes
   then waits, and the band's link buffer keeps that cycle for the flits
   behind it; this is the lane wait of the remaining pattern below (up to 14
   cycles for a completion behind it). The ``rate`` case meets the bound
   (6 cycles) with two of every three packets parking on rows whose other
   tag is not parked.

Done bit.
   The done bit, the arrived bit, the status and length and the drop path
   keep their timing. The done bit of a completion is set at the same clock
   edge that writes its last flit into the macro, so its release read comes
   at least a cycle after the write. The event comes from the write
   register that writes the last flit. When a register still keeps an
   earlier flit of the same tag for a release that reads first, the last
   flit's mark passes to that register and the event comes with its write,
   so a completion is never done before all of its flits are in the
   macros. A completion that was taken as the
   candidate before its last flit was written is not marked done. The
   candidate or its slot compares the tag of each last-flit event with its
   own, takes the event as its written flag and keeps it out of the done
   bits, so the tag is never taken twice.

Release reads.
   The candidate's two pair numbers are read from the flit pairs with its
   status, together with the write registers' flits of its tag in that
   cycle, and a slot keeps them with the release. A release whose flits are
   still being written takes the pairs of the rest from the write
   registers in the same way. Releases read one at a time, oldest first,
   once their flits are written. A release reads when no older header read
   waits for its tag-state bank and no write register writes its pairs, and
   it takes the tag-state bank and its one or two pairs, all at the row of
   its tag.

   At the end of each cycle the queue names the pairs of the release
   expected to read in the next one: the oldest release that waits and
   will not read in this cycle, once its flits are written, or with none
   waiting the candidate that takes a slot in this cycle once its flits are
   written. The write registers of those pairs that will hold a flit in the
   next cycle are marked read first. In that cycle they keep their flits
   and do not write, the release finds its pairs free and reads, and the
   lanes leave those pairs out of their choice, so the registers are free
   when they write in the cycle after. A write is thereby put off by a
   cycle, and the lanes lose those pairs for a cycle, also when the release
   is then held by its tag-state bank. This covers the release whose last
   flits were still being written when it took its slot and the one whose
   pairs the lanes had to fill, since the flits of its row had no other
   free slot (envelope cases ``e_parked`` and ``e_forced``).

   A release that write registers still hold, such as one that was not
   expected, has its pairs registered as the read reservation and the
   lanes leave them out of the next cycle's choice, so the writes of the
   cycle after leave them free and a release is held by lane writes for two
   cycles at most. The read preference keeps most writes off
   the pairs of a release in the first place: at the end of each cycle it
   takes the pairs of the waiting releases behind the oldest and of the
   candidate, and with no release waiting those of the next candidates (the
   successors of the candidate and of the lowest lane header, read from the
   flit pairs of done tags). When that is all four pairs, a candidate that
   goes ahead of the lanes in the cycle is left out, as it reads in the
   next one. The candidate's age still ranks an aged release ahead for a
   queue slot.

Read data and free slots.
   The read data is registered in the macros. In the next cycle each half
   of the slot takes the 128 bits of its pair through one-hot selects that
   were registered at the read (``flight_first_pair`` and
   ``flight_second_pair`` with ``release_flight``), so no tag is decoded
   on this path. The read clears its slots in the next cycle, and the
   counters take them back then.

For example, a lone 32-byte read that is not next in its domain arrives on
an idle slice. Its first data flit takes pair 0, the lowest of four equal
pairs. Its second flit, one cycle later, finds the slot of pair 0 in its row
taken and takes pair 1. Once the completion is done and next in its
domain, the release reads pairs 0 and 1 at its row in one cycle.

Cost.
   Slice synthesis of the change gives 72,005 cells, 14,204 registers and
   13,765 µm² with the macros, against 60,358 cells, 12,041 registers and
   12,114 µm² before, so 11,647 cells, 2,163 registers and 1,651 µm² more.
   Scan flops for the new registers (2,163 × 0.073 µm²) and repair at the
   measured 6.5% bring that to about 1,920 µm² more as placed, inside the
   3,100 µm² that the slice outline allows for the change. The slice was
   then placed with it on an outline of 105.732 × 291.6 µm, where its cells
   took 50% of the core (``slice_place_3``). Synthesis estimates the 943 ps
   clock met after layout with no time to spare, against 1 ps before the
   change. By ideal clocks before repair the worst path now runs from a lane
   head through the pair choice into the lane's pop and misses by 37 ps,
   where the worst before the change missed by 18 ps on another path.

Remaining pattern.
   The row is fixed by the tag, so the two tags of a row share its four
   slots, and once one of them has parked both flits in two pairs its
   sibling can only be written to the other two. The choice balances the
   pairs over the whole buffer, not per row. 32-byte reads that park one at
   a time into an idle buffer, a packet every three cycles, take pairs 0
   and 1, then 2 and 3, then 0 and 1 again, and so on. If the siblings of
   the tags that took pairs 0 and 1 (every second parked tag) then return
   together on four links, every one of their flits has only pairs 2 and 3
   to write to. That is two flits
   a cycle against up to 2.67 arriving, as in S5 before the change. With 16
   such siblings in groups of four, three cycles apart, a next-in-domain
   completion behind them on the same link is expected to leave after 11
   cycles instead of eight, and each further group of four adds a cycle.
   Siblings that return in row order, a group of four at a time and no
   faster than the link rate, meet pairs 0 and 1 and pairs 2 and 3 in turn
   and are not slowed, as long as at most two of them have their data flits
   at the lane heads in one cycle. Whenever both tags of rows park close
   together while the links run at or near their full rate, two lanes can
   meet on the one free pair of their rows, and one waits. 32-byte reads in
   tag order back to back on three links, so that both tags of each of 30
   rows park three cycles apart on one link, left a next-in-domain
   completion behind them 10 cycles after its header while earlier lanes
   in the rotation took such pairs freely, and 7 with the contested ranking
   (``rows_in_order_three_links`` of ``make envelope-search``,
   ``runs/envelope_6.rst``). Order and data are not affected in any case. The bench's ``pairs`` case (``test=reorder`` and the
   workload) drives this order and measures 11 cycles, the listed miss of
   review finding F9. The same case with 4 to 56 siblings
   (``tests/cases/pairs_growth``, ``runs/pairs_growth_1.rst``) measures 8
   cycles for one group and one more for each further group up to 14
   cycles at 32 siblings, and 14 from there on: the lanes' four entries and
   the band's credits are then full, and the rest of the backlog waits on
   the links before the headers' cycle 0.

Structures that were costed and not built.
   A fix must take the siblings' flits off the lanes faster than two a
   cycle, or give them more than two pairs.

   * A write buffer between the lanes and the pairs, so that a lane pops a
     flit that finds no eligible pair. The pattern leaves two flits behind
     for each group of four siblings, and one tag of each of the 128 rows
     can park first, so up to 64 siblings find only pairs 2 and 3: 32
     entries of the write register's 138 bits, 4,416 scan flops or about
     1,610 µm² before the selects into the four write registers and the
     release read's forward from the buffer. The slice's outline has about
     900 µm² of cells left under its 32,500 µm² goal at 54% utilization
     (30,831 µm² now). A smaller buffer moves only the number of siblings
     at which the bound is missed.
   * A fifth pair, so that a row has five slots for its four flits: two
     more macros a slice, 96 in the block against the 80 of the
     requirements.
   * Rows chosen on arrival as well as pairs: a 9-bit pointer per flit,
     about 29,000 cells (review R15), and with a slot for every flit and
     none spare a tag's second flit could find the only free slots of its
     rows in the pair that holds its first.

Completions behind a release.
   A successor in the reorder buffer becomes the candidate at its
   predecessor's grant, done or not, and the chain candidate takes its slot
   ahead of the lanes and names its own successor to them (see `Completion
   path`_), so a chain of releases of one domain leaves one a cycle and a
   successor that arrives while its predecessor is the candidate or holds
   an entry is taken from its lane (``reads``: 5 cycles; envelope ``d``:
   6). A successor that arrives just before its predecessor becomes the
   candidate goes to the reorder buffer and is taken at that grant, while
   its flits are written (``e_early``: 8). A successor whose header
   reaches its lane head with its predecessor's waits there a cycle and is
   taken from its lane (``e_successor``: 8). The seven named tags and the
   successors of the five grants are looked up in the tags that are done,
   parked or accepted in the cycle before, twelve 256-to-1 selects. Eight
   more read the candidate's done bit and the done bits, lengths and pairs
   of the two next candidates of the read preference.

Resets, crossings and test
--------------------------

``rst_n`` enters at the north edge centre and goes to ``frg_reset_sync``
there, which asserts asynchronously and releases after two ``clk`` edges.
The release then passes a delay counter in ``frg_top_reset_control``, while
the assertion bypasses it. Both leave the control from registers: the
assertion through a register at the root (``root_reset_n``), so the tree's
source ``release_n`` changes only at clock edges. One register stage
follows, one register in the band above each slice (``u_edge0`` to
``u_edge7``) and one for the band, whose outputs are the slices' ``rst_n`` and the band's reset. ``l2_up`` and
``link_up`` are registered from the band's reset. They are two registers
with the same input, because their pins are on opposite edges, and
synthesis must keep both, as it must keep the nine tree registers.

.. list-table:: Core reset sequence
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycle
   * - ``rst_n`` falls during cycle 0, synchronizer output low at once
     - 0
   * - Root register low, ``release_n`` low
     - 1
   * - Tree registers low, slices and band in reset
     - 2
   * - Every core register reset, ports quiet, ``l2_up`` and ``link_up`` low
     - 3
   * - ``rst_n`` rises during cycle 0
     - 0
   * - Synchronizer output high
     - 2
   * - Delay counter starts
     - 3
   * - Delay counter done
     - 9
   * - Tree registers high, slices and band out of reset
     - 10
   * - ``l2_up`` and ``link_up`` high
     - 11
   * - ``link_rx_credit`` pulses on each link, eight in a row
     - 12 to 19

``l2_up`` rises 11 cycles after ``rst_n`` rises, or 12 if the synchronizer
misses the first edge, inside the 8 to 16 of the interface specification.
The slices leave reset one cycle before it, because a slice has no ``l2_up``
input and would otherwise raise ``l2_req_ready`` before ``l2_up``. Slices,
band and register file leave reset at the same edge. ``l2_up`` falls three
cycles after ``rst_n`` falls, together with the ports. A transfer in the
two or three cycles before that can still be accepted and is then lost to
the reset, which is why the interface specification counts from the fall of
``l2_up``.

The nine tree registers lie up to 440 µm from the root, so the tree is
driven from a register and timed like any other ``clk`` path. Driven
straight from the synchronizer's asynchronous fall, a slice register could
catch a fall close to a clock edge one edge later than the band's, and that
slice's ``l2_req_ready`` would still be high in the first cycle with
``l2_up`` low. From the root register all nine take the fall at
the same edge once setup is met, and the top's path report lists the tree's
worst path (``reset_tree``): +315.8 ps of setup at SS on the routed top
with estimated wires, 382 µm from the root to ``u_edge7``
(``runs/own_checks_2.rst``). The register adds one cycle to the fall.
``tb/frg_reset_tree_tb.sv`` drops ``rst_n`` inside the clock cycle and
checks that ``release_n`` changes only at clock edges and that no slice
shows ``l2_req_ready`` or ``l2_rsp_valid`` high while ``l2_up`` is low.

Every functional register uses synchronous reset, because the scan flop
(``SDFHx*``) has no asynchronous reset. Only the two reset synchronizers
assert asynchronously. The macros are not cleared. Every piece of state that
says whether their contents are valid (the outstanding, arrived and done
bits, the head bits and the entry valid bits) is in flops and is cleared.
Payload registers guarded by a valid bit are not reset, so ``tx_flit``,
``l2_rsp_header`` and ``l2_rsp_data`` are unknown until first used. A
four-state simulation of the slice showed no unknown control output after
the first reset edge.

Each reset alone
~~~~~~~~~~~~~~~~

A core reset clears every ``clk`` register except the pass-through stages.
It ends every outstanding request without a response. The L2 learns this
from the fall of ``l2_up`` and the fabric from the fall of ``link_up``. The
fabric then drops the credits it holds and ends the block's transactions, and
both link directions start again from zero credits. The register file
returns to its reset values. The APB bridge sees the core down through a
synchronizer and ends every access with ``apb_pslverr`` until it sees the
core up again.

An APB reset clears the bridge only. ``apb_pready`` is gated by the
synchronizer's output, so it drops at once. The register file sees
``presetn`` through a synchronizer, abandons a half-done handshake and
clears its acknowledge within three ``clk`` cycles. The L2, the links and
the registers are not affected.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The core side of the block clears itself quickly. The synchronizer, the
delay counter and the tree hold every ``clk`` register in reset for at least
ten cycles after any fall of ``rst_n``, and the pipelines need no flushing,
since all their registers clear at the same edge. What takes longest is the
APB handshake, because the ``pclk`` side is ten times slower and learns of
the core reset only through a synchronizer. If the bridge missed the reset,
it would wait for an acknowledge that the cleared register file never sends,
while the register file waited for the request to fall, and the APB port
would hang. We therefore want the bridge to have seen the core down, ended
its access and dropped its request, and the register file to have seen the
request low, all before the core leaves reset. The first access after the
reset then starts at once.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step after ``rst_n`` falls, worst case
     - ``clk`` cycles
   * - ``link_up`` low at the bridge's synchronizer
     - 3
   * - Synchronized into ``pclk`` (one period to align, two flops)
     - 32
   * - Bridge ends the access and drops its request (one ``pclk`` cycle)
     - 11
   * - Request low through the register file's synchronizer
     - 3
   * - Total
     - 49
   * - Less the time the register file stays in reset after ``rst_n``
       rises
     - −10
   * - Shortest ``rst_n`` that covers it
     - 39

The interface specification sets 64 ``clk`` cycles, which leaves 25 cycles,
more than two ``pclk`` periods, for the crossing to come out late. At 64
cycles ``l2_up`` and ``link_up`` are low for at least 64 − 3 + 11 = 72
cycles, which is ample for the L2 and the fabric to see them. The fabric must
also have delivered or discarded, within that time, every flit and credit
pulse that it sent before it saw ``link_up`` fall.

``presetn`` has a minimum of 4 ``pclk`` cycles. The bridge is cleared and
drops its request at the first ``pclk`` edge of the reset. The register file
drops its acknowledge within three ``clk`` cycles, well inside that ``pclk``
cycle, and the next two ``pclk`` edges carry the low acknowledge through the
bridge's synchronizer. The handshake is therefore idle on both sides three
``pclk`` edges after ``presetn`` falls, so the first access after the reset
starts at once. The fourth cycle covers the first edge being missed inside
its setup window, and the synchronizer's two-edge release adds more margin.

Both resets may start from any state, including a random state after
power-up, and both clocks must run while their resets are asserted.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Signal
     - From
     - To
     - Treatment
   * - ``rst_n``
     - pin
     - ``clk``
     - ``frg_reset_sync``
   * - ``presetn``
     - pin
     - ``pclk``
     - ``frg_reset_sync``
   * - APB reset state
     - ``pclk``
     - ``clk``
     - ``frg_sync`` (``u_apb_up_sync``)
   * - Core up (``link_up``)
     - ``clk``
     - ``pclk``
     - ``frg_sync`` (``u_core_up_sync``)
   * - Request
     - ``pclk``
     - ``clk``
     - ``frg_sync`` (``u_request_sync``)
   * - Acknowledge
     - ``clk``
     - ``pclk``
     - ``frg_sync`` (``u_acknowledge_sync``)
   * - Address, direction, write data
     - ``pclk``
     - ``clk``
     - Held stable while the request is high
   * - Read data
     - ``clk``
     - ``pclk``
     - Held stable while the acknowledge is high

There are no other crossings. Every slice port and every link port is in
the ``clk`` domain. ``apb_pready`` is gated by the APB reset synchronizer's
output, which makes a path from reset to output.

Scan and test
~~~~~~~~~~~~~

Every flop except the synchronizers is on a scan chain. Each slice has
eight chains, each ended by a lockup latch inside the slice ahead of its
``scan_out`` (open while ``clk`` is low), because the next slice's or the
top's clock arrival differs by the top's skew. Top chain k (0 to 7) runs
from ``scan_in[k]`` through slices 0 to 7 in turn, joined as the RTL joins
them, and then through the top's own ``clk`` segment to ``scan_out[k]``. Chain 8 holds the ``pclk`` flops. In ``shift`` both clocks run
at 10 ns with ``scan_en`` and ``test_mode`` high. ``test_mode`` holds the SRAM enables
off. The reset synchronizers have no test bypass, so each reset input
reaches only its synchronizer's first stage, and scan holds both resets
high. Clock gates are
``ICGx*`` cells behind ``frg_clock_gate``, with ``scan_en`` on the test
enable, 33 in each slice and 102 in the top. The macros are not tested by
scan. ``scan_out`` is 0 in the RTL. The layout swaps every flop for its scan
flop after the floorplan and stitches the chains by location after global
placement (``flow/common/scan_stitch.tcl``): eight chains of about 1,780
flops and a lockup latch in each slice, and at the top a segment of about
2,190 band flops behind each chain's eight slice segments. The band's
segments are cut across the band and each runs west from the east end, next
to ``u_slice7``, whose lockup latches give the first hop only half a period
in ``func``. The top adds no latch of its own, and chain 8 holds the 53
``pclk`` flops. The synchronizers' flops were never swapped,
so no chain ends on a synchronizer's first stage.

Floorplan and clocking
----------------------

The die is 891.756 × 388.8 µm (2.29:1). The eight slices stand in one row
along the south edge, all at R0, 111.888 µm apart with 6.156 µm channels
between them (the limit is 12 µm), and a 12.96 µm strip of rows under them
holds the L2 port buffers (``flow/top/README.rst``, ``top_signoff_2``). The
shared logic fills a band along the north edge. In the band, each staging
FIFO and slice edge register sits above its slice, the allocator, the
descriptor queues, the link input buffers and the link output registers sit
at the centre below the link pins, the pass-through stages sit at a quarter
and three quarters of the width, and the APB bridge and the register file sit at the
west end. The layout holds these places with placement guides.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - South
     - The L2 request and response ports, each slice's group directly below
       it, in slice order. ``l2_up`` at the foot of the channel between
       ``u_slice3`` and ``u_slice4``.
   * - North
     - The link ports, ``link_up``, ``clk`` and ``rst_n``, at the centre.
   * - West
     - The pass-through input (in the band), APB and scan.
   * - East
     - The pass-through output (in the band).

In a slice the eight reorder-buffer macros form two columns of four, pairs 0
and 1 in the west column and pairs 2 and 3 in the east, with pairs 0 and 2
at the bottom. The west column is mirrored so that both columns turn their
pins to a 37.152 µm channel between them. The two tag-state macros stand in
a third column on the east edge with their pins facing west, across a
16.26 µm channel. The macros start 45.36 µm above the slice's south edge,
and the strip below them is left for ingress, the response queue and the
response register next to the L2 pins (``flow/slice/macro_place.tcl``,
positions in ``slice_signoff_3``). The slice's L2 pins are on its south edge
and all others on its north edge. The plan put the lanes, the packetizer and
the tracker in the north part next to the band. In the first placement the
placer left the lanes and the packetizer in the south half, so the band
ports cross the slice, and they are the first paths to watch once the clock
tree is in.

Slices route signals on M1 to M6 and bring their supply up to M7 straps.
The top routes on M1 to M7 and carries power on an M8 and M9 mesh, fed from
a bump grid of 50 µm per rail. The drops of the two levels add, so the
static IR-drop limit of 3% per rail is shared out as 1% in the slice and 2%
at the top.

Band tracks
~~~~~~~~~~~

The band's height is set by its horizontal tracks, not by its cells. Its
busiest vertical cut, at the centre, carries about 1,700 wires.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Wires across the centre
     - Count
   * - Towards the link transmit muxes, 4 × 134
     - 536
   * - Broadcast receive flits, 4 × 133
     - 532
   * - Pass-through
     - 513
   * - Control, about
     - 100
   * - Total
     - 1,681

In the band's 79.92 µm, M4 (48 nm pitch) gives 1,665 tracks and M6 (64 nm
pitch) 1,248, of which the M6 supply straps take about 7%. That is about
2,820 tracks, so the cut is 60% full. The pass-through bus takes the
northern tracks and the crossbars the southern ones. The band's cells fill
20.2% of its rows on the routed top of ``top_signoff_2`` (15.5% at the first
placement, on the narrower die of ``top_place_1``).

Clock tree
~~~~~~~~~~

``clk`` enters at the north edge centre. The top's tree runs along the band
to the band's flops and to each slice's clock pin, at the middle of the
slice's north edge, and each slice has its own tree inside it. The top
balances to the slice pins using each slice's insertion delay from its
timing view. Skew at the port registers counts against the port budgets, so
the L2 port registers in every slice and the link registers at the centre
are balanced to the same arrival. ``pclk`` enters at the west edge and drives
only the bridge.

In the slice the memories' clock pins are taken off before the tree is
built, so that the tree builder does not give them a tree of their own, and
each is then driven by a copy of the nearest register leaf buffer of its own
clock (``flow/common/cts_pre.tcl``, ``cts_post.tcl``). The slice's insertion
delay is about 315 ps at SS and 188 ps at FF at its latest registers
(hand-off Liberty of ``slice_signoff_3``, ideal input edge), and
its registers clock on average about 285 ps after the pin at SS. The top's
tree balances every register of its own, with no useful skew. After the
tree, each slice's pin is set from the port reference (the top's register
nearest the mean arrival): a pin more than half a buffer earlier than the
reference less 265 ps gets delay buffers, since the tree builder's own
balance left the pins 25 ps apart and the earliest slices' L2 inputs short
(``flow/common/cts_post.tcl``). The two delays do not scale alike between
corners: balanced at SS, the slices' registers clock up to about 40 ps after
the band's at FF, so the slice holds its inputs 30 ps before its own mean
arrival and the top's L2 wires, which have no row for a hold buffer, are
left to the slice.

Sizes
-----

The plan estimated 21,000 cells a slice and 16,000 of the top's own. The
table gives what synthesis and placement measured instead, each with the
run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 34 18 22 26

   * - Item
     - Plan
     - Measured
     - Run
   * - Slice cells
     - 21,000
     - 75,338
     - synthesis of the RTL at ``f12b66e`` (the pair choice and the F7 wait)
   * - Slice registers
     - 9,500
     - 14,230
     - the same synthesis
   * - Slice cell and macro area
     - 5,300 µm² of cells with scan and repair
     - 14,205 µm² with the macros, before scan and repair
     - the same synthesis
   * - Slice cells as placed
     -
     - 87,742 instances with taps and macros, 54.2% utilization
     - placement of the layout at ``82df347``
   * - Slice cells as routed
     -
     - 93,713 and 4,560 taps
     - the final slice of ``f7_timing_1`` (``82df347``)
   * - Slice macro area
     - 3,611 µm²
     - 3,612 µm²
     - macro abstract
   * - Slice outline
     - 79 × 210 µm
     - 105.732 × 291.6 µm (30,831 µm², goal 32,500), 97.848 × 270.0 µm
       before the pair choice
     - ``slice_place_3``
   * - Top's own cells
     - 16,000
     - 35,141, of them 17,617 registers
     - synthesis of the top at ``f12b66e``
   * - Top's own cells as routed
     -
     - 106,834 and 21,776 taps, with the L2 port and hold buffers
     - the final top of ``f7_timing_1`` (``82df347``)
   * - Channels
     - 6 µm
     - 6.156 µm
     - ``flow/top/README.rst``
   * - Band
     - 80 µm
     - 79.92 µm
     - ``top_place_2``
   * - Die
     - 680 × 295 µm, 2.3:1
     - 891.756 × 388.800 µm (346,715 µm², goal 350,000), 2.29:1, with a
       12.96 µm strip of rows under the slices for the L2 port buffers
     - ``flow/top/README.rst``

The first synthesis (see `Slice`_) came before two RTL changes: a timing
restructure, which removed the tracker's per-entry counts (432 flops) and
started the long paths from flops (51,624 cells), and the completion-bound
fixes, whose successor lookups added about 8,700 cells. The outline grew
with the second change to keep 54% utilization.

Neither of the plan's estimates could hold, for these reasons:

* The registers alone are 14,230 in a slice at ``f12b66e`` (11,631 before
  the pair choice), against the 9,500 planned, and 17,617 in the top, more
  than the 16,000 cells planned for all of it.
* The kit's flop (``DFFHQN``) gives only an inverted output, so most flops
  carry an inverter. The restructured slice has about 9,970 inverters, and
  the placed one had inverters behind 7,074 of its 11,386 registers.
* The tracker is the largest unit: 48 entries with their comparators, the
  2,048 flops of next-tag links with their write and read logic, and the
  head bits. It held 4,353 registers in the placed netlist.
* The per-tag status and length store, with four write ports, took about
  9,700 cells at 64 domains, and the per-tag outstanding, arrived, done and
  head vectors add their lookups.
* In the top, storage alone is 13,600 flops (staging FIFOs 8,256, link input
  buffers 4,192, pass-through 1,024). Placement then adds buffers for the
  band's long wires, and 24,223 of the top's 53,351 placed cells are buffers
  and inverters.

The slice outline was sized from its synthesis for 54% utilization, macros
and taps included. The seven-entry response queue added about 1,300 µm² of
cells, so the placed slice now fills 57.7% of its core, above the 3 points
that the floorplan check allows (listed in ``signoff/pending``). The
outline is kept: at 54% the die would be about 32,900 µm², past the
32,500 µm² goal, and the top would exceed its own area goal.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - µm²
   * - Synthesized cells
     - 7,660
   * - Scan flops in place of ``DFFHQN`` (11,386 × 0.073)
     - 831
   * - Repair and port buffers at placement, measured (6.5%)
     - 555
   * - Taps and endcaps
     - 113
   * - Ten ``fakeram7_128x64`` (16.72 × 21.6 µm)
     - 3,612
   * - Total
     - 12,771

At 54% that needs 23,650 µm² of core. We chose the width that keeps the top
near 2.3:1, giving a core of 92.124 × 257.04 µm (53.9%) inside a slice of
94.284 × 259.2 µm. The restructured netlist is smaller (7,567 µm² against
7,660), so the outline still holds for it. The completion-bound fixes grew
the slice to 97.848 × 270.0 µm and the pair choice to 105.732 × 291.6 µm,
each time keeping the aspect ratio and the 2.16 µm macro grid
(``slice_place_3``).

The top's die follows from the slice. The slice pitch is the slice plus the
planned 6 µm channel, rounded up to a 0.432 µm grid that both the site and
the M5 pitch divide, which gives 111.888 µm and 6.156 µm channels. Eight
slices and seven channels make 888.948 µm, and 1.296 µm at the west end and
1.512 µm at the east end give 891.756 µm. The height is 2.16 µm of south
margin, the 12.96 µm strip for the L2 port buffers, the slice, a 1.08 µm
halo, the 79.92 µm band and a 1.08 µm top margin, 388.8 µm in all
(``flow/top/README.rst``).

With eight routed slices (93,713 cells each) and the routed top (106,834),
the final layouts of ``f7_timing_1`` hold about 856,000 standard cells and
80 macros, without taps, fill and decap cells. The requirement's figure
was about 184,000; the locked cell limits (130,000 a slice, 66,000 for the
top) count synthesized cells, 75,338 and 35,141.

Verification figures
--------------------

The top-level workload run prints these lines, and the top's limits hold
them. The last column is from the four-state simulator's workload run with
the bench of ``6f146bd`` on the RTL of ``919fd8e``, whose workload drives
the reorder and envelope cases as well.

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 18

   * - Line
     - Meaning
     - Bound
     - Latest run
   * - ``FIGURE link_tx_rate``
     - Outbound flits per link per cycle on the slowest link, over the
       steady-state window
     - at least 1.0
     - 1.000
   * - ``FIGURE link_rx_rate``
     - Inbound flits, likewise
     - at least 1.0
     - 1.000
   * - ``FIGURE completion_latency_max``
     - Cycles from the header on ``link_rx_*`` to ``l2_rsp_valid``, over
       next-in-domain completions inside the arrival envelope
     - at most 8
     - 11, from the reorder case ``pairs`` (review F9, open); 8 at most
       in every other case
   * - ``FIGURE pass_latency_min``, ``pass_latency_max``
     - Cycles from ``xq_in_*`` to ``xq_out_*``
     - exactly 2
     - 2 and 2

``test=loads`` also measures 1.000 flits per link per cycle for loads alone.
Before the allocator rule of review finding F6 (see `Link transmit`_) the
workload gave 0.926 and the loads run 0.824. Under saturated relaxed
traffic the transmit side gave 1.0 on every link in the top's own unit
bench, and all-strict traffic 0.78 to 0.81, because strict packets block
their slice's queue behind them.

Ordering models
---------------

The ordering rules were model-checked in Murphi with two models, which
``make model`` runs outside CI.

The message model covers one slice with four tags, two domains, two tracker
entries (and one, in a second configuration), two links with three credits
each, and one-deep ingress and staging. A message that a state does not
expect is an error. It checks that a tag has one owner and is held until its
response, that strays and duplicates are dropped without changing the slice,
that strict requests of a domain stay on one link and do not pass older
ones, that no flit goes without a credit, that responses of a domain leave
in acceptance order with their own data, and that every request can
complete.

The pipeline model covers the tracker and completion pipeline cycle by
cycle, with the stalls and forwards of `Stalls and priorities`_, two lanes,
a queue of two entries, four tags and two domains. The age limit stands for
the 32 cycles as 2, scaled with the queue, so that four tags can fill the
queue and starve a release. It checks order, the data and zero fill of every
response, queue overflow, the domain head and count, that a lone completion
is valid in cycle 5, that no release waits while the L2 takes more than
three responses, and that every request can complete. A second configuration
adds one-flit completions with three tags, which the full size cannot
afford.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Configuration
     - States
     - Rules fired
     - Time
   * - Messages, two entries
     - 2,673,647
     - 17,308,146
     - 135 s
   * - Messages, one entry
     - 395,075
     - 2,465,226
     - 21 s
   * - Pipeline
     - 329,115
     - 1,448,461
     - 131 s
   * - Pipeline with one-flit completions
     - 66,762
     - 259,135
     - 18 s

Every configuration ends with no error found, so on the rules as this
document gives them the models found no counterexample. Each rule was then
replaced, one at a time, by the simpler choice that a designer might make,
and every such copy failed. The traces are kept in ``tests/cases/model/``,
one file per case, cycle by cycle for the pipeline model. The last column
names the bench run that drives the nearest case. The runs were matched by
what they drive, and the traces have not been replayed in the bench.

.. list-table::
   :header-rows: 1
   :widths: 26 30 26 18

   * - Case
     - Rule replaced
     - Counterexample
     - Nearest run
   * - ``strict_after_relaxed``
     - A strict request waits until its relaxed entry is empty
     - The strict request joins an entry with no pinned link
     - ``test=ordering``
   * - ``disabled_pinned_link``
     - A strict domain on a disabled link waits before it is pinned again
     - A later request leaves on the new link and passes an older one
     - ``test=links``
   * - ``one_credit_start``
     - Two credits to start a packet
     - A two-flit store starts with one credit
     - ``test=ordering``
   * - ``release_ahead_of_queue_messages``
     - A release joins the queue behind the completions in it
     - A release overtakes an older response of its domain
     - ``test=ordering``
   * - ``release_ahead_of_queue``
     - The same, for an aged release
     - An aged release goes straight to the response register and leaves
       first
     - ``test=ordering``
   * - ``release_without_age_limit``
     - Age limit of a waiting release
     - Queued completions of another domain take every free entry first
     - ``test=ordering``
   * - ``aged_release_tie``
     - Round robin between aged releases
     - The arbiter keeps picking one domain and the other waits
     - none
   * - ``duplicate_on_two_lanes``
     - Duplicate filter across lanes in one cycle
     - Both copies are accepted and the tag is released twice
     - ``test=stray``
   * - ``head_on_append``
     - Head forward when a domain's last waiting request commits as a new
       one is appended
     - The domain is left without a head and the new request never becomes
       next
     - ``test=random``
   * - ``header_before_ingress``
     - Header tag-state reads before the ingress write
     - A lone completion loses the bank and misses five cycles
     - ``test=latency``
   * - ``short_completion_zero_fill``
     - Zero fill of halves that no flit wrote
     - A one-flit completion released with stale data
     - every run

In writing the models we had to settle these points, which this document
now states:

* A release joins the response queue behind the completions already in it,
  never ahead of them.
* An aged release ranks first and reserves its slot ahead of that cycle's
  headers.
* A header bound for the reorder buffer reads its tag state only at release.
* In the scaled model a release waits while the L2 takes at most three
  responses. A bound of two fails, so three is the least that holds.

The models leave out the following:

* Both free a tag and lower the domain's count when the response leaves the
  port. The RTL frees the tag about three cycles after its slot is reserved,
  so the early retire is not covered. It is the place where the slice's
  random run found a wrong ``reqid`` during design.
* The pipeline model picks between releases of equal rank by round robin.
  The RTL takes the lowest tag that is done, so a release starved by a
  stream of lower tags is not covered.
* The message model leaves the rotating pointer free, so a new pin may go to
  any enabled link.
* The pipeline model has no link side and no link choice, and two lanes
  instead of four. Its reorder buffer has the four macro pairs of the RTL,
  with a pair chosen for each data flit.
* The pipeline model has no successor of a release entry and no hold of
  that successor at its lane head. There the successor goes to the reorder
  buffer, as the RTL did before.
* Neither has resets, ``LINK_STATUS`` or timing beyond the completion
  pipeline.

RTL freeze
----------

The RTL was frozen at commit ``9ef9be8``. The first pass of layout and
sign-off at both levels asked for no RTL change: the one tried, a register
on the receive broadcast, lengthened the lane credit loop and broke the
completion bound in the testbench, and was not kept. From there an RTL
change needs a reason from a report, a review finding or a failing test,
given in its commit message.

The RTL changed after the freeze for review finding S5, at commit
``836af5e``: the reorder-buffer pair choice (see `Reorder-buffer pair choice`_).
It changes the completion unit and the response queue and adds the pair
chooser (``frg_pair_chooser``). At ``993937b`` a release names its
successor, for the bench's ``reorder`` run (``reads`` case, 13 cycles
against 8), which adds two lookup ports to the tracker. At ``27d0b45`` the
top ties the reserved response header bits itself and the APB reset
synchronizer lost its test bypass, for the top's crossings and constrained
checks. The slice ports are as they were.

The receive broadcast to the outer slices then missed setup at SS by about
300 ps on the top's layout (the launch was the link buffer's read pointer,
through the 8:1 read of the buffer and the whole band's wire). The link
buffer's head now stands in a register of its own, loaded with the entry
behind it as the head leaves (``frg_band_rx_link``). No cycle changes:
every flit reaches the slice pins in the same cycle as before, and the
testbench's runs give the same figures.
