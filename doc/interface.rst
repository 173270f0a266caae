Trinidad-FRG interface
======================

This document gives everything that can be seen at the ports and registers of
``frg_top`` and of the slice partition ``frg_slice``. A testbench can be written
from it alone. Numbers that verification needs are stated here once.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 0.943 ns (1.06 GHz). Every port except the APB group is
       sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low. Assertion is asynchronous, release is
       synchronized to ``clk``. Minimum pulse: 64 ``clk`` cycles.
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low. Assertion is asynchronous, release is
       synchronized to ``pclk``. Minimum pulse: 4 ``pclk`` cycles.
   * - ``test_mode``
     - in
     - 0 in functional use. 1 during scan test (SRAM enables held off).
       Both resets are held high during scan test.
   * - ``scan_en``
     - in
     - 0 in functional use. 1 shifts the scan chains.
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - Scan chains. Chains 0 to 7 run through the top's ``clk`` flops and
       then slices 0 to 7. Chain 8 holds the ``pclk`` flops. ``scan_out`` is
       0 in the RTL; the layout stitches the chains.

Each reset alone
~~~~~~~~~~~~~~~~

``rst_n`` clears every core register except the pass-through stages.
``l2_up`` and ``link_up`` fall within 4 cycles of ``rst_n`` falling and
rise 8 to 16 cycles after it rises. From the cycle in which they are low
until they are high again, ``l2_req_ready``, ``l2_rsp_valid``,
``link_tx_valid`` and ``link_rx_credit`` are low and ``link_tx_credit`` and
``link_rx_valid`` are ignored. The fall of ``l2_up`` ends every outstanding request
of the L2 without a response; the fall of ``link_up`` ends every
transaction of the block at the fabric (see `Link protocol`_). The
register file returns to its reset values. The pass-through bus keeps
running with its latency of two cycles.

``presetn`` clears the APB bridge only. A transfer in progress is
abandoned (the L2 and links are not affected), ``apb_pready`` is low while
``presetn`` is low, and the core side finishes any half-done handshake
within 8 ``clk`` cycles after ``presetn`` falls. A write whose access phase
had not completed may or may not have reached the register.

When both resets are low together the effects above apply at once. Both
resets may start from any state, including a random start state after
power-up.

Modes
~~~~~

``func``: ``clk`` at 0.943 ns, ``pclk`` at 10 ns, ``scan_en`` = 0,
``test_mode`` = 0. ``shift``: both clocks at 10 ns, ``scan_en`` = 1,
``test_mode`` = 1.

L2 request port (south edge, one per slice)
-------------------------------------------

Slice ``s`` (0 to 7) owns bits ``[s]`` of the one-bit signals and the
``s``-th field of each bus.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width per slice
     - Description
   * - ``l2_req_valid[7:0]``
     - in
     - 1
     - Request offered. May fall or change before the request is accepted.
   * - ``l2_req_ready[7:0]``
     - out
     - 1
     - Request accepted in a cycle where valid and ready are both high.
       Registered. Low while ``l2_up`` is low.
   * - ``l2_req_header[511:0]``
     - in
     - 64
     - Request header, below.
   * - ``l2_req_data[1023:0]``
     - in
     - 128
     - Store or atomic operand, bytes 0 to 15 (byte ``b`` in bits
       ``[8b+7:8b]``). Ignored for loads.
   * - ``l2_req_mask[127:0]``
     - in
     - 16
     - Byte enables of a store. Ignored for loads and atomics.
   * - ``l2_up``
     - out
     - 1 (one for all slices)
     - High while the core is out of reset. Registered.

Request header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[35:0]``
     - ``addr``
     - Byte address at the peer.
   * - ``[45:36]``
     - ``reqid``
     - The L2's request id, returned in the response.
   * - ``[55:46]``
     - ``domain``
     - Ordering domain.
   * - ``[56]``
     - ``strict``
     - 1 for a strictly ordered request, 0 for a relaxed one.
   * - ``[59:57]``
     - ``size``
     - Access size, ``2**size`` bytes (0 to 5, 1 to 32 bytes).
   * - ``[61:60]``
     - ``opcode``
     - 0 load, 1 store, 2 atomic with return, 3 atomic without return.
   * - ``[63:62]``
     - reserved
     - Ignored.

Header checks. A load with ``size`` 6 or 7 is sent as 32 bytes (size 5). A
store or atomic with ``size`` above 4 is sent as 16 bytes (size 4), the
most that one data flit carries. Every other header is sent as given.

Request ordering
~~~~~~~~~~~~~~~~

A slice accepts at most one request a cycle and sends its requests to the
links in acceptance order, subject to these rules.

* Each slice has 256 tags and a request buffer of two entries in front of
  the tag allocator. With every tag in use it accepts two more requests,
  which wait in the buffer, and then holds ``l2_req_ready`` low until a tag
  is freed. Tags are allocated lowest first. A tag is freed two cycles
  after its completion's tag-state or reorder-buffer read, and at the
  latest in the cycle in which its response becomes valid, and can be
  allocated again from the next cycle.
* A domain's outstanding count falls in that same cycle for a completion of
  the domain. A strict request of the domain decided until then still goes
  to the pinned link. A completion is next in its domain when the
  completions of all older requests of its domain in the slice had their
  header flits on ``link_rx_*`` in earlier cycles.
* Each slice tracks ``DOMAINS`` = 48 ordering domains at once. A domain
  has an entry while it has requests outstanding. A request of a domain
  that has no entry waits while all 48 entries are in use, and holds every
  later request of its slice.
* A strict domain is pinned to one link from its first outstanding request
  until its outstanding count returns to zero. All of its requests leave on
  that link, in acceptance order. The link is chosen by the slice's
  rotating pointer, which names the next enabled link after the one last
  chosen.
* A relaxed request may leave on any enabled link. Relaxed requests of
  one domain may reach the peer in any order.
* A request whose ``strict`` bit differs from that of its domain's entry
  waits, uncounted, until the entry's count is zero, and holds every later
  request of its slice. It then starts a new entry with its own ``strict``
  bit.
* While ``link_enable`` is 0000 every request waits, uncounted and
  unpinned, before it is given a link.
* A request of a strict domain pinned to a link whose enable is 0 waits,
  uncounted, until the domain's count is zero, and is then pinned to an
  enabled link. Packets already queued for the disabled link still leave
  on it.

Completion ordering
~~~~~~~~~~~~~~~~~~~

Responses of one domain of one slice leave in acceptance order, whatever
order their completions arrive in and whether the domain is strict or
relaxed. Responses of different domains, and of different slices, have no
order between them.

L2 response port (south edge, one per slice)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width per slice
     - Description
   * - ``l2_rsp_valid[7:0]``
     - out
     - 1
     - Response offered. Registered. Holds, with its header and data,
       until ready.
   * - ``l2_rsp_ready[7:0]``
     - in
     - 1
     - The L2 takes the response.
   * - ``l2_rsp_header[255:0]``
     - out
     - 32
     - Response header, below.
   * - ``l2_rsp_data[2047:0]``
     - out
     - 256
     - The completion's data flits, the first in ``[127:0]`` and the second
       in ``[255:128]``. Bits that no data flit supplied are 0.

Response header
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[9:0]``
     - ``reqid``
     - From the request.
   * - ``[11:10]``
     - ``opcode``
     - From the request.
   * - ``[14:12]``
     - ``size``
     - As sent (after the header checks).
   * - ``[15]``
     - reserved
     - 0.
   * - ``[19:16]``
     - ``status``
     - From the completion header.
   * - ``[29:20]``
     - ``domain``
     - From the request.
   * - ``[31:30]``
     - reserved
     - 0.

Completion bound
~~~~~~~~~~~~~~~~

A completion that is next in its domain, alone, leaves five cycles after
its header flit is on ``link_rx_*``: header in cycle 0, ``l2_rsp_valid``
high in cycle 5. The bound is eight cycles for traffic that the response
port can carry: ``l2_rsp_ready`` is high, and the completions that become
next in their domain at a slice are never more than four at once and one a
cycle on average (a token bucket of depth four and rate one). The bound
also assumes that the peer sends the data flits of a completion in the
cycles right after its header. A gap between them delays that completion
and every completion of its slice that arrives while it waits for its
response. Beyond that envelope the latency grows with the backlog, and the
order and data rules still hold.

Patterns inside the envelope that miss the bound are known limitations of
the design. They are counted in ``completion_latency_max`` and listed as
misses; the listing repairs none of them.

* Both tags of reorder-buffer rows parked close together while the links
  run at or near their full rate. Two tags share a row, and the second to
  park can write only the two macro pairs that the first left. A lane whose
  data flit meets another lane's on the one free pair waits a cycle, the
  band's link buffer keeps that cycle for the flits behind it, and a
  next-in-domain completion behind them leaves after up to 14 cycles. This
  happens when many 32-byte reads that are not next in their domain park one
  at a time and their siblings return four at once on every link (11 cycles
  with 16 siblings, 14 with 32 or more, the testbench's ``pairs`` case).
  The same row limit makes the last read of a chain of releases leave after
  9 cycles when its row's other slots hold a parked sibling's flits and the
  only pair left is the one that the release before it reads next.
* A successor whose header comes one cycle after its predecessor's, while
  the predecessor is a reorder-buffer release behind others of the chain,
  queues behind completions of other domains that arrived after it: 10
  cycles (``chain_behind_headers``).
* Of 3,000 generated patterns of two to four domains, 18 leave a
  next-in-domain completion 9 cycles after its header (two traced, one to
  each of the cases above).

A successor whose header comes in the same cycle as its predecessor's waits
a cycle at its lane head and is then taken behind its predecessor, within
the bound.

Link ports (north edge, centre)
-------------------------------

Link ``l`` (0 to 3) owns bits ``[l]`` and flit bits ``[128l+127:128l]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``link_tx_valid[3:0]``
     - out
     - A flit to the fabric. Registered.
   * - ``link_tx_flit[511:0]``
     - out
     - Flit data.
   * - ``link_tx_credit[3:0]``
     - in
     - One pulse returns one flit credit of that link.
   * - ``link_rx_valid[3:0]``
     - in
     - A flit from the fabric.
   * - ``link_rx_flit[511:0]``
     - in
     - Flit data.
   * - ``link_rx_credit[3:0]``
     - out
     - One pulse returns one entry of the link input buffer. Registered.
   * - ``link_up``
     - out
     - High while the core is out of reset. Registered. The same value as
       ``l2_up``.

Link protocol
~~~~~~~~~~~~~

Both directions are credit based, one credit for one flit. A packet is a
header flit and the data flits that its ``len`` field counts, sent on one
link in consecutive valid cycles or with gaps, with no flit of another
packet between them.

* Transmit. The block sends a flit on link ``l`` only while it holds a
  credit of ``l``. It starts a packet only when it holds at least two
  credits of that link, the length of its longest packet, so a one-flit
  load can never take the last credit that a two-flit store waits for. The
  fabric holds at most 32 credits of each link for the block.
* Receive. The link input buffer holds 8 flits a link. After ``link_up``
  rises the block pulses ``link_rx_credit[l]`` 8 times, and then once for
  every flit that leaves the buffer. The fabric sends a flit only while it
  holds a credit.
* ``link_up``. While it is low the fabric sends nothing, drops the credits
  that it holds for the block, and ends every transaction of the block
  without a completion. Flits and credit pulses in flight when it falls are
  discarded by their receiver. After it rises both sides start from zero
  credits.

Outbound header flit
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[1:0]``
     - ``len``
     - Flits in the packet: 1 for a load, 2 for a store or atomic.
   * - ``[3:2]``
     - ``opcode``
     - From the request.
   * - ``[6:4]``
     - ``size``
     - After the header checks.
   * - ``[7]``
     - ``strict``
     - From the request.
   * - ``[15:8]``
     - ``tag``
     - The slice's tag.
   * - ``[18:16]``
     - ``slice``
     - The slice number.
   * - ``[19]``
     - reserved
     - 0.
   * - ``[55:20]``
     - ``addr``
     - From the request.
   * - ``[71:56]``
     - ``mask``
     - Byte enables of a store, 0 otherwise.
   * - ``[127:72]``
     - reserved
     - 0.

The data flit of a store or atomic is ``l2_req_data`` of the request.

Inbound completion flits
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[1:0]``
     - ``len``
     - Flits in the packet, 1 to 3.
   * - ``[15:8]``
     - ``tag``
     - Tag of the request.
   * - ``[18:16]``
     - ``slice``
     - Slice of the request.
   * - ``[23:20]``
     - ``status``
     - Returned in the response header.
   * - other
     - ignored
     -

The peer completes a load of up to 16 bytes with 2 flits, a load of 32
bytes with 3, an atomic with return with 2, and a store or an atomic
without return with 1. The block takes the length from ``len`` and does not
check it against the request.

A completion is accepted only for a tag that is outstanding and whose
completion has not yet arrived. Any other (a stray or duplicate
completion) is dropped whole and counted in ``DROP_COUNT``. A duplicate
that arrives after its tag has been freed and allocated to a new request,
or a stray for a tag that is allocated but whose request has not yet left,
cannot be told apart from that request's completion and is taken as it.

Pass-through bus
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Description
   * - ``xq_in_valid``, ``xq_in_data[511:0]``
     - in
     - west
     - A beat from the western quadrant, every cycle that valid is high.
   * - ``xq_out_valid``, ``xq_out_data[511:0]``
     - out
     - east
     - The same beat, exactly two cycles later.

The bus has no stall and no reset. ``xq_out_valid`` equals ``xq_in_valid``
of two cycles before, from the third cycle after power-up. ``xq_out_data``
carries the beat while ``xq_out_valid`` is high and holds the last beat
while it is low. ``rst_n`` does not affect the bus.

APB port (west edge)
--------------------

APB3 in the ``pclk`` domain: ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``. Registers are 32 bits
wide at word addresses. Each access crosses to the ``clk`` domain by a
request and acknowledge handshake, so it takes about 4 to 8 ``pclk``
cycles. An access to an address that is not listed, or with ``apb_paddr[1:0]``
not 0, reads 0, ignores writes and ends without error.

An access while the core is in reset ends with ``apb_pslverr`` = 1 and
no effect. An access whose acknowledge is already on its way when
``rst_n`` falls may still end without error. This holds from ``rst_n`` falling until up to 4 ``pclk`` cycles
after ``link_up`` rises. A read that ends with ``apb_pslverr`` = 0 returns
the register's value, and a write that ends so has taken effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x46524701
     - Block identifier.
   * - 0x004
     - ``LINK_ENABLE``
     - RW
     - 0xF
     - Bits ``[3:0]`` enable links 0 to 3 for new requests. A change
       applies to requests that the slices give a link from the third
       ``clk`` cycle after the register is written.
   * - 0x008
     - ``LINK_STATUS``
     - RO
     - 0x1F after reset
     - Bits ``[3:0]``: link ``l`` has no packet queued for it or in
       transfer. Bit 4: ``link_up``.
   * - 0x010 + 4s
     - ``DROP_COUNT[s]``
     - RO
     - 0
     - Completions dropped by slice ``s`` (0 to 7), bits ``[15:0]``,
       saturating at 0xFFFF.
   * - 0x030 + 4l
     - ``TX_CREDIT[l]``
     - RO
     - 0
     - Credits of link ``l`` (0 to 3) that the block holds, bits ``[5:0]``.

Slice partition ``frg_slice``
-----------------------------

The eight instances ``u_slice0`` to ``u_slice7`` are identical. All ports
are in the ``clk`` domain. The L2 ports are on the south edge, the rest on
the north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - ``rst_n`` is synchronous, from the top's reset tree.
   * - ``l2_req_valid``, ``l2_req_ready``, ``l2_req_header[63:0]``,
       ``l2_req_data[127:0]``, ``l2_req_mask[15:0]``
     - in/out
     - The slice's request port.
   * - ``l2_rsp_valid``, ``l2_rsp_ready``, ``l2_rsp_header[31:0]``,
       ``l2_rsp_data[255:0]``
     - out/in
     - The slice's response port.
   * - ``tx_valid``, ``tx_flit[127:0]``, ``tx_links[3:0]``, ``tx_last``
     - out
     - One flit a cycle to the band's staging FIFO, registered.
       ``tx_links`` is the packet's link mask, on every flit of the packet,
       and ``tx_last`` marks its last flit. The slice field of the header
       is 0.
   * - ``tx_credit``
     - in
     - One pulse for each flit that leaves the staging FIFO. The slice holds
       8 credits after reset.
   * - ``rx_valid[3:0]``, ``rx_flit[511:0]``
     - in
     - One flit a cycle for each lane (lane ``l`` takes link ``l``).
   * - ``rx_credit[3:0]``
     - out
     - One pulse for each lane entry freed, registered. The band holds 4
       credits of each lane after reset.
   * - ``link_enable[3:0]``
     - in
     - From ``LINK_ENABLE``, registered in the band.
   * - ``stat_drop``
     - out
     - One pulse for each dropped completion, registered.
   * - ``stat_link_busy[3:0]``
     - out
     - A packet in the slice past the tracker names link ``l``, registered.
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - Scan. ``scan_out`` is 0 in the RTL.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests of one domain
     - Responses in acceptance order. Strict: also on one link, in order.
       Relaxed: any links, any order at the peer.
   * - Completions of one domain on several links at once
     - Each is accepted. The one next in its domain goes to the response
       queue, the others to the reorder buffer, and all leave in order.
   * - One slice, completions on all four links in one cycle
     - All are taken, one lane each. Responses of different domains leave
       in an order that the design chooses. Next-in-domain completions go
       ahead of reorder-buffer releases, except that a release that has
       waited 32 cycles in which the L2 did not hold the port (a release
       behind older waiting ones starts at their age) takes the next free
       response-queue entry ahead of arriving completions. It never passes a response already queued.
   * - Same tag twice (duplicate completion)
     - The first is used, the second dropped and counted, while the tag is
       outstanding.
   * - A tag freed and allocated in one cycle
     - Cannot happen: a freed tag is free from the next cycle.
   * - Two slices want one link in one cycle
     - A head packet that names only that link (every strict packet) goes
       first, by the link's round robin. Links that no such packet wants go
       to the relaxed head packets, oldest first. A relaxed packet that has
       waited 16 cycles opens every link that it names. A granted packet
       keeps the link until its last flit.
   * - One slice granted by two links in one cycle
     - Cannot happen: each slice's head packet is offered one link at most.
   * - Same SRAM bank (tag state or reorder buffer) in one cycle
     - Tag-state reads of arriving completion headers and of
       reorder-buffer releases go in the order of their response-queue
       entries, so an older release reads before younger headers of its
       bank. Ingress writes come last and wait. The reorder-buffer release
       expected to read in a cycle reads ahead of the data flits waiting to
       be written into its pairs, which are written a cycle later. A lane
       that finds no free reorder-buffer pair for a data flit waits a
       cycle, and order is unaffected.
   * - Same address from two requests
     - The block does not look at addresses. Same-domain strict requests
       reach the peer in order; anything else is the peer's ordering.
   * - APB access during a core reset
     - Ends with ``apb_pslverr`` and no effect.
   * - APB access during ``presetn``
     - Not answered (``apb_pready`` low) until ``presetn`` is released.
