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
     - Request port, header checks, free-tag allocator over 256 tags,
       tag-state write.
   * - ``frg_domain_tracker``
     - ``DOMAINS`` entries matched on domain id, each with an outstanding
       count, a strict bit, a pinned link and head and tail tags. Next-tag
       links for the 256 tags.
   * - ``frg_packetizer``
     - Builds the flits and sends whole packets, with their link mask, to the
       staging FIFO in the band.
   * - ``frg_completion``
     - Four inbound lanes, one per link, the outstanding check, the
       head-of-domain match, the response queue, the reorder buffer and the
       in-order release to the response port.

``DOMAINS`` is 64, as the interface specification fixes it. The first
synthesis may move it within 48 to 72 to bring the slice nearest its size
estimate (see `Sizes`_), and the interface specification would change with
it.

Request path
~~~~~~~~~~~~

Ingress takes one request a cycle while it holds a free tag, applies the
header checks of the interface specification (section *Request header*) and
allocates the lowest free tag. The allocator is a two-level priority encoder.
Sixteen encoders each find the lowest free tag in their group of 16, and a
seventeenth picks the lowest group that has one (Digital Building Blocks,
section 3, priority encoders). The request fields that the response header
returns are written to the tag state at the new tag.

The tracker compares the request's domain with every entry at once, using
10-bit equality comparators (Digital Building Blocks, section 4). It works
in two stages, match and update, at one request a cycle. The update stage
writes the entry (count, tail, pinned link) and links the new tag behind the
old tail. A request of the same domain as the one in the update stage takes
that entry by a forward, so back-to-back requests of one domain do not stall.
The completion unit's count decrements and head advances are merged into the
same write. An entry is freed when its count returns to zero, and a request
of a new domain waits while all entries are in use.

Each request leaves the tracker with a link mask:

* A strict domain with requests outstanding has a one-hot mask, its pinned
  link. A strict domain with none outstanding is pinned when its first
  request leaves, to the enabled link that the slice's rotating pointer names.
* A relaxed request carries every enabled link.

The packetizer turns each request into a header flit, and a data flit for a
store or an atomic, and sends the whole packet to the staging FIFO above the
slice. The slice holds one credit per staging FIFO entry (eight after reset).
``tx_links`` carries the mask on the header flit and ``tx_last`` marks the
last flit. The band writes the slice number into the header on the way out
and routes completions back by it.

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
   until the entry's count is zero, and holds every later request of the
   slice. It then starts a new entry with its own strict bit. Following the
   request's bit would use a pinned link that was never set, and following
   the entry's bit would spray strict requests.

No link enabled.
   While ``link_enable`` is 0000, every request waits in the tracker,
   uncounted and unpinned, before it is given a mask. A mask of 0000 stored
   in a descriptor would never be granted and would block its slice's
   staging FIFO until a core reset.

Link disabled under a pinned domain.
   Clearing a bit of ``link_enable`` drains that link. Packets already queued
   for it still leave on it and relaxed requests stop naming it. A strict
   domain pinned to it holds its new requests, uncounted, until its count
   reaches zero, and is then pinned to an enabled link. ``LINK_STATUS``
   reports when the link has nothing queued.

Aged reorder-buffer release.
   A reorder-buffer release that has waited 32 cycles goes ahead of the
   response queue, and its tag-state and reorder-buffer reads take priority
   over those of arriving headers. Without the limit, a steady trickle of
   queued completions (for example from 50 domains polling a flag through a
   slow L2) keeps a finished completion in the reorder buffer forever, and
   the system can hang if the pollers wait on it. Inside the arrival envelope
   below, no completion waits more than a few cycles at the port, so the
   limit is never reached there and does not disturb the bound.

Completion path
~~~~~~~~~~~~~~~

A completion is accepted only for a tag that is outstanding and whose
completion has not yet arrived. Two 256-bit vectors in flops, outstanding and
arrived, are checked at the lane. Any other completion is dropped whole and
reported on ``stat_drop``. The header's tag is compared with the head tag of
every domain, so a completion that is next in its domain is known one cycle
after its header reaches the lane.

A next-in-domain completion goes to the response queue, which holds such
completions until the port takes them (three entries and the response
register, four in all). Any other completion, and one that finds the queue
full, is written to the reorder buffer and marked done. When its
predecessors have left it is read back and released. A lane holds a flit
only until it is written to the queue or the reorder buffer, never while a
completion waits for the port, so L2 back-pressure fills the reorder buffer
and not the links.

Each lane has four entries and the band holds four credits for it. That
covers the credit round trip of four cycles. A flit is captured in the
lane, written out the next cycle, its credit is registered back to the band
in the cycle after, and the band can send again one cycle later.

A 32-byte read completes with a header and two data flits, and a lone one
that is next in its domain moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Where the completion is
   * - 0
     - Header flit on ``link_rx_*``, captured in the link input register at
       the band centre.
   * - 1
     - Slice decoded, broadcast along the band, captured in the slice's lane
       register.
   * - 2
     - Tag checked against the outstanding and arrived vectors and compared
       with the domain heads. Tag-state read issued.
   * - 3
     - First data flit in the lane register. Tag state at the macro outputs.
   * - 4
     - Second data flit in the lane register. Tag state registered. The
       response register, or the response queue if the register is busy,
       loads at the end of the cycle.
   * - 5
     - ``l2_rsp_valid`` high.

A reorder-buffer release is read from the macros in one cycle, registered at
the macros, and selects its bank in the next, off the path above.

When the four links each bring one next-in-domain completion to the same
slice in cycle 0, the four tag-state reads take at most four cycles of one
bank and the responses leave in cycles 5 to 8. A slice's port takes one completion a
cycle, while four links can bring it four completions every three cycles, so
no design with a single response port meets a fixed bound for every arrival
pattern. The eight-cycle bound is therefore stated for the traffic that the
port can carry, as the interface specification gives it (section *Completion
bound*): ``l2_rsp_ready`` high, and the completions that become ready to
leave a slice never more than four at once and one a cycle on average (a
token bucket of depth four and rate one). For example, four at cycle 0 and
four more at cycle 3 exceed the envelope, and the last of them leaves after
nine cycles. Beyond the envelope the latency grows with the backlog while
order and data stay correct. One pattern inside the envelope still misses the
bound (see `Reorder-buffer bank conflicts`_).

Stalls and priorities
~~~~~~~~~~~~~~~~~~~~~

These are all the stalls and forwards in the slice's pipelines.

* Tag-state macros: an aged release first, then arriving completion headers,
  then other releases, then ingress writes. An ingress write that loses
  waits, and ingress stops taking requests while it waits.
* Reorder-buffer macros: release reads before lane writes. A lane that
  loses a write waits a cycle, and order is not affected.
* Response port: the response queue before reorder-buffer releases, except
  an aged release.
* Tracker: the same-domain forward from the update stage to the match stage.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Job
   * - ``frg_link_tx``
     - A staging FIFO of eight flits above each slice, a descriptor queue per
       slice and the allocator at the band centre, 8:1 link muxes built as a
       tree on each side of the centre, and the link output registers.
   * - ``frg_link_rx``
     - The link input registers and an input buffer of eight flits per link,
       the credit return, the slice decode, the broadcast along the band and
       the lane credits of every slice.
   * - ``frg_xq_pipe``
     - The two pass-through register stages.
   * - ``frg_apb_regs``
     - The APB bridge in ``pclk``, the register file in ``clk`` and the
       handshake between them.

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``frg_sram_128x64``, ``frg_clock_gate``, ``frg_sync`` and
``frg_reset_sync``.

Link transmit
~~~~~~~~~~~~~

Each staging FIFO sends a descriptor (link mask and length) to a queue
beside the allocator once a whole packet is in. The queue holds as many
descriptors as the FIFO holds packets, so it needs no flow control, and it
pops on a grant at the allocator itself. A slice can therefore win in
consecutive cycles, which a copy of the head descriptor sent back from the
FIFO could not do, since it would arrive two cycles after each grant.

In one cycle the allocator ANDs every slice's head mask with the set of
links that hold at least two credits, lets each free link pick one slice by
round robin, lets each slice accept the lowest link that picked it, and takes
the packet's length off that link's counter. The round robin is a prefix OR
from the link's pointer (Digital Building Blocks, section 5, prefix-tree
adders). A granted packet keeps its link until its last flit, and its flits
follow the grant through the link mux with a fixed delay.

Link receive
~~~~~~~~~~~~

The link input register feeds an eight-flit buffer per link at the band
centre. After ``link_up`` rises the band returns eight credits per link and
then one for every flit that leaves the buffer. Each flit is tagged with its
slice from the header that opened its packet, and the head flit of each link
is broadcast along the band and leaves when that slice's lane has a credit.
With the buffer empty the input register bypasses it, which gives the
one-cycle step from cycle 0 to cycle 1 in the completion table.

Pass-through bus
~~~~~~~~~~~~~~~~

The bus belongs to the neighbouring quadrants and has no stall, so ``rst_n``
does not touch it. The two stages sit at about one and two thirds of the die
width, on the band's northern tracks. Their valid flops load every cycle and
need no reset. Only the 512 data flops of each stage are clock-gated by
valid, because a gated valid flop would never load the 0 that follows a
beat. Each edge segment is about 230 µm long and has 943 − 470 − 30 = 443 ps
after the port budget and the uncertainty, and the middle segment has a full
cycle.

Registers
~~~~~~~~~

The APB bridge runs in ``pclk`` and passes each access to the register file
in ``clk`` by a four-phase request and acknowledge handshake. The address,
direction and write data are held while the request is high, and the read
data while the acknowledge is high. The bridge ends an access with
``apb_pslverr`` at once while it sees the core down, and also ends a request
that is still waiting when the core goes down. After either reset each side
waits for the other's signal to be low before it starts a new handshake.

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
     - Two banks of four macros (256 bits), bank on tag bit 0. Each half of
       a bank is two macros and takes one data flit, written as it arrives.

That is ten macros a slice and 80 in the block, where the old plan had 40.
Both memories are banked on tag bit 0, because the allocator takes the
lowest free tag and banking on a high bit would put every live tag in one
bank. The next-tag links stay in flops, because the macros have no bit-write
mask and a tail update would cost a read-modify-write.

The build makes a run-time copy of the ASAP7 platform with every 256-word
single-port shape removed (``fakeram7_256x32``, ``fakeram7_256x34``,
``fakeram7_256x256``, ``fakeram_256x64``, ``fakeram_256x128``), checks that
nothing else differs from the installed kit, and builds only from that copy.
The macros have typical Liberty only, so every timing and power figure that
rests on them is an estimate. IR analysis takes 1.5 mW per macro.

Reorder-buffer bank conflicts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is a known limitation of this version. With banking on tag bit 0, one
bank takes at most two data flits a cycle, one in each half. Four links
delivering 32-byte completions bring up to 2.67 data flits a cycle, so when
all of them target one bank the lanes back up, and a next-in-domain
completion queued behind them in a lane is late.

The pattern needs all outstanding tags of one parity. For example, the L2
alternates requests between domains A and B, so A gets the even tags. A's
head is slow, and 16 later 32-byte reads of A come back first, with headers
on all four links in cycles 0, 3, 6 and 9. Every group of four needs four
cycles of bank 0 but arrives in three, and the last lane finishes writing in
cycle 19. B's next completion enters one of those links in cycle 12. It
reaches the tag check in cycle 20 instead of 14 and leaves in cycle 23,
which is 11 cycles instead of eight. Only one completion was ready to leave,
so the envelope holds. Each further group adds a cycle.

We have not fixed this. No static map of flits to macro pairs avoids it,
because the L2 and the peer together can make any four tags collide. The fix
is to choose each reorder slot on arrival, in the less loaded bank, and keep
its slot number per flit, which costs about 4,600 flops a slice. The
testbench has a directed case that drives this pattern and reports the
longer latency.

Resets, crossings and test
--------------------------

``rst_n`` enters at the north edge centre and goes to ``frg_reset_sync``
there, which asserts asynchronously and releases after two ``clk`` edges. A
short release delay follows, and then one register stage, one register in
the band above each slice and one for the band, whose outputs are the
slices' ``rst_n`` and the band's reset. ``l2_up`` and ``link_up`` are
registered from that stage, so they fall at the same edge as the port
registers of the slices and the band, normally the second edge after
``rst_n`` falls. Assertion bypasses the release delay. On release, every
tree register lets go at the same edge and the up flags follow, inside the
window that the interface specification gives.

Every functional register uses synchronous reset, because the scan flop
(``SDFHx*``) has no asynchronous reset. Only the two reset synchronizers
assert asynchronously. The macros are not cleared. Every piece of state that
says whether their contents are valid (the outstanding, arrived and done
bits) is in flops and is cleared.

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

An APB reset clears the bridge only. The register file sees ``presetn``
through a synchronizer, abandons a half-done handshake and clears its
acknowledge. The L2, the links and the registers are not affected.

The interface specification gives the port behaviour of each (section *Each
reset alone*). One detail of the tree needs care. The nine tree registers
sample the synchronizer's output, whose fall is asynchronous and reaches
them over wires of different length. When ``rst_n`` falls close to a clock
edge, some of them catch it one edge later than others. If ``l2_up`` then
fell with the band's register, a late slice could still accept a request in
the cycle where ``l2_up`` is first low. ``l2_up`` and ``link_up`` therefore
fall only once all nine tree registers show reset. In that case the fall
comes up to three cycles after ``rst_n`` falls, one more than the interface
specification allows.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The core side of the block clears itself quickly. The synchronizer, the
release delay and the tree hold every ``clk`` register in reset for at least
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
     - −9
   * - Shortest ``rst_n`` that covers it
     - 40

The interface specification sets 64 ``clk`` cycles, which leaves 24 cycles,
more than two ``pclk`` periods, for the crossing to come out late. At 64
cycles ``l2_up`` and ``link_up`` are low for at least 64 − 3 + 8 = 69
cycles, which is ample for the L2 and the fabric to see them. The fabric must
also have delivered or discarded, within that time, every flit and credit
pulse that it sent before it saw ``link_up`` fall.

``presetn`` has a minimum of 4 ``pclk`` cycles. The bridge is cleared and
drops its request at the first ``pclk`` edge of the reset. The register file
sees ``presetn`` through its synchronizer and drops its acknowledge within
four ``clk`` cycles, well inside that ``pclk`` cycle, and the next two ``pclk`` edges carry the low
acknowledge through the bridge's synchronizer. The handshake is therefore
idle on both sides three ``pclk`` edges after ``presetn`` falls, so the first
access after the reset starts at once. The fourth cycle covers the first
edge being missed inside its setup window, and the synchronizer's two-edge
release adds more margin.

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
     - ``frg_sync``
   * - Core up (``link_up``)
     - ``clk``
     - ``pclk``
     - ``frg_sync``
   * - Request
     - ``pclk``
     - ``clk``
     - ``frg_sync``
   * - Acknowledge
     - ``clk``
     - ``pclk``
     - ``frg_sync``
   * - Address, direction, write data
     - ``pclk``
     - ``clk``
     - Held stable while the request is high
   * - Read data
     - ``clk``
     - ``pclk``
     - Held stable while the acknowledge is high

There are no other crossings. Every slice port and every link port is in
the ``clk`` domain.

Scan and test
~~~~~~~~~~~~~

Every flop except the synchronizers is on a scan chain. Each slice has
eight chains. Top chain k (0 to 7) runs through the top's own ``clk``
segment and then through slices 0 to 7 in turn, with a lockup latch in the
band at each boundary, because the slices' clock arrival differs by the
top's skew. Chain 8 holds the ``pclk`` flops. In ``shift`` both clocks run
at 10 ns with ``scan_en`` and ``test_mode`` high. ``test_mode`` bypasses the
reset synchronizers and holds the SRAM enables off. Clock gates are
``ICGx*`` cells behind ``frg_clock_gate``, with ``scan_en`` on the test
enable. The macros are not tested by scan.

Floorplan and clocking
----------------------

The eight slices stand in one row along the south edge, with 6 µm channels
between them (the limit is 12 µm). The shared logic fills a band along the
north edge. In the band, each staging FIFO sits above its slice, the
allocator, the descriptor queues, the link input buffers and the last stage
of the link muxes sit at the centre below the link pins, the pass-through
stages sit at one and two thirds of the width, and the APB bridge and the
register file sit at the west end.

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

In a slice the eight reorder-buffer macros form two columns of four, one per
bank. The west column is mirrored so that both columns turn their pins to a
channel between them. The two tag-state macros stand in a third column on
the east edge with their pins facing west. A strip along the south edge holds
ingress, the response queue and the response register next to the L2 pins,
and the lanes, packetizer and tracker fill the north part next to the band.
The slice's L2 pins are on its south edge and all others on its north edge.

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

M4 (48 nm pitch) and M6 (64 nm pitch) give 1,667 + 1,250 = 2,917 tracks in
80 µm, so the band is about 58% full on them. The pass-through bus takes the
northern tracks and the crossbars the southern ones. The band's cells fill
only a small part of its area.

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

Sizes
-----

The figures here are first estimates. They are recomputed from the first
synthesis at 54% slice utilization, and the right-hand column holds only
what that run reports.

A slice holds about 21,000 cells, about 9,500 of them flops (the lanes, the
response queue, the next-tag links and the domain table are most of them),
or about 5,300 µm² with scan and repair. Its ten macros take 10 × 16.72 ×
21.6 = 3,611 µm². At 54% utilization that needs (5,300 + 3,611) / 0.54 ≈
16,500 µm², which we lay out as 79 × 210 µm. The width holds the three macro
columns with their pin channels, and the height leaves logic rows above and
below the 86 µm reorder-buffer columns. Eight slices and seven 6 µm channels
make 674 µm, and the band adds 80 µm above the slices. With small margins at
the edges the die is about 680 × 295 µm, or 2.3:1.

.. list-table:: Sizes, estimate and first synthesis
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Estimate
     - First synthesis
   * - Slice cells
     - 21,000
     - to be measured
   * - Slice flops
     - 9,500
     - to be measured
   * - Slice cell area with scan and repair
     - 5,300 µm²
     - to be measured
   * - Slice macro area
     - 3,611 µm²
     - 3,611 µm² (macro abstract)
   * - Slice outline at 54%
     - 79 × 210 µm
     - to be measured
   * - Top's own cells
     - 16,000
     - to be measured
   * - Block cells as placed
     - 184,000
     - to be measured
   * - Die
     - 680 × 295 µm
     - to be measured

The top's estimate looks low. The buffers that the interface fixes already
hold about 14,700 flops in the top: 8 × 8 × 133 in the staging FIFOs, 4 × 8
× 128 in the link input buffers, 2 × 513 in the pass-through and 8 × 129 in
the link registers. The read muxes and crossbars come on top of that. The
band's height does not depend on it, since tracks set it.

Verification figures
--------------------

The top-level workload run prints these lines, and the top's limits hold
them.

.. list-table::
   :header-rows: 1
   :widths: 35 50 15

   * - Line
     - Meaning
     - Bound
   * - ``FIGURE link_tx_rate``
     - Outbound flits per link per cycle on the slowest link, over the
       steady-state window
     - at least 1.0
   * - ``FIGURE link_rx_rate``
     - Inbound flits, likewise
     - at least 1.0
   * - ``FIGURE completion_latency_max``
     - Cycles from the header on ``link_rx_*`` to ``l2_rsp_valid``, over
       next-in-domain completions inside the arrival envelope
     - at most 8
   * - ``FIGURE pass_latency_min``, ``pass_latency_max``
     - Cycles from ``xq_in_*`` to ``xq_out_*``
     - exactly 2

Ordering models
---------------

The ordering rules are model-checked in Murphi before the tracker and
completion RTL are written. One model covers the messages, with two domains,
two links and four tags, and treats any message that a state does not expect
as an error. The other covers the tracker and completion pipeline cycle by
cycle, with the stalls and forwards listed in `Stalls and priorities`_. Both
check ownership, data, order and deadlock. Neither has been run yet, so no
findings are recorded here.
