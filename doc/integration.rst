Trinidad-FRG integration notes
==============================

Trinidad-FRG sits between one L2 quadrant and four fabric links, so the GPU
carries four instances and 16 links. The block is delivered as a hardened
top, ``frg_top``, that contains eight placed copies of the hardened slice
``frg_slice``, each with ten SRAM macros. Each figure below names its run.
The figures are those of the layouts of the RTL of ``919fd8e``: the
sign-off runs ``slice_signoff_15`` and ``top_signoff_12``, the hand-off
views and their check (``handoff_9``) and the clock arrival at three
corners (``clock_arrival_4``).
The ports, formats and registers are defined in the interface
specification, and the design in the specification. These notes cover what
chip integration receives and what it must provide.

Hand-off
--------

``make handoff`` collects the views under ``build/handoff/`` and lists them
with their checksums, run and layout commit in ``runs/handoff/MANIFEST.txt``
(30 files). ``make handoff-check`` compared them with the routed layouts
(``handoff_9``).

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - View
     - Contents
     - Check in ``handoff_9``
   * - GDS
     - The routed slice, and the routed top merged with its eight slices.
     - equal to the GDS that the sign-off runs read
   * - LEF abstracts
     - The slice (105.732 × 291.6 µm) and the top (891.756 × 388.8 µm).
     - outline equal to the GDS top cell, every signal pin a netlist port
   * - Netlists
     - Both levels after routing and the timing ECO, with the scan chains
       stitched.
     - ports match the LEF pins
   * - Liberty
     - Both levels at the slow, typical and fast corners.
     - every port arc of the top within 1.8 ps of the routed layout, and
       of the slice within 0.9 ps, against the tolerance of 15 ps
   * - SPEF, DEF
     - The extraction of each level (one extraction serves all three
       corners on this kit, so the three SPEF files are the same), and the
       routed DEF.
     - DEF equal to the one that the sign-off runs read
   * - SDC
     - The effective constraints of each level in modes ``func`` and
       ``shift``, written from ``constraints/frg_slice.sdc`` and
       ``constraints/frg_top.sdc``.
     - present, checksum only
   * - Pin order files
     - ``pins/*.txt`` of each level, copied from ``flow/top/pins/`` and
       ``flow/slice/pins/``.
     - present, checksum only

The macro placement note is the section `Floorplan and macros`_ below.
The memory check found no 256-word macro in the routed DEF, netlist and GDS
of both levels or in the slice's LEF and slow Liberty
(``doc/known_risks.rst``, *Memory release*).
The SRAM macros have typical Liberty only, so timing through them and every
power and IR figure that includes them are estimates.

The top's Liberty views leave out the timing exceptions written with
``-through`` or ``-to``, because the timing model writer cannot express
them, so they can be tighter than the layout on those paths. ``handoff_9``
did not compare ports whose worst path is a path-delay bound or
unconstrained (``rst_n``, and ``scan_out`` in ``func``).

Floorplan and macros
--------------------

The die is 891.756 × 388.8 µm (2.29:1). The eight slices stand in one row,
all at R0 with their origins at y = 15.12 µm, 111.888 µm apart, so the
channels between them are 6.156 µm wide. Under the slices a 12.96 µm strip of
rows holds the L2 port buffers. The band holds the top's own logic and runs
along the north edge from the slices' top edge (y = 306.72 µm) to the core's
north edge. The positions are from the top's hand-off DEF (``handoff_9``).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Instance
     - Origin x (µm)
     - Orientation
   * - ``u_slice0`` to ``u_slice3``
     - 1.296, 113.184, 225.072, 336.960
     - R0
   * - ``u_slice4`` to ``u_slice7``
     - 448.848, 560.736, 672.624, 784.512
     - R0

Each slice holds ten ``fakeram7_128x64`` (16.72 × 21.6 µm), placed by
``flow/slice/macro_place.tcl`` in three columns above a strip along the
slice's south edge that is left for ingress and the response queue. The
reorder-buffer pair ``p`` is ``u_rob_ram(2p)`` with ``u_rob_ram(2p+1)``. The
positions are the lower left corners in the slice's hand-off DEF
(``handoff_9``). On the die, add the slice's origin.

.. list-table::
   :header-rows: 1
   :widths: 34 14 24 12 16

   * - Macros (``u_completion.``)
     - x (µm)
     - y (µm), first to last
     - Orientation
     - Pins face
   * - ``u_rob_ram0`` to ``u_rob_ram3`` (pairs 0 and 1)
     - 1.080
     - 45.36, 69.12, 92.88, 116.64
     - MY
     - east
   * - ``u_rob_ram4`` to ``u_rob_ram7`` (pairs 2 and 3)
     - 54.952
     - 45.36, 69.12, 92.88, 116.64
     - R0
     - west
   * - ``u_tag_ram0``, ``u_tag_ram1`` (tag state, banks 0 and 1)
     - 87.932
     - 45.36, 69.12
     - R0
     - west

Pins
----

The top's signal pins lie on M5 along the south and north edges and on M4
along the west and east edges. Each group below is listed in the order of
its pin file, from the end named in the table, and every bus runs from
bit 0 upwards. The full lists are ``flow/top/pins/*.txt``. The positions are
pin centres in the top's hand-off LEF (``handoff_9``).

.. list-table::
   :header-rows: 1
   :widths: 10 12 50 28

   * - Edge
     - Pins
     - Groups, in order
     - Position (µm)
   * - South, from the west
     - 4,001
     - Eight groups of 500, one per slice in slice order, each directly
       under its slice: ``l2_rsp_valid``, ``l2_rsp_ready``,
       ``l2_rsp_header``, ``l2_rsp_data``, ``l2_req_valid``,
       ``l2_req_ready``, ``l2_req_header``, ``l2_req_mask``,
       ``l2_req_data``. ``l2_up`` stands alone at the foot of the channel
       between ``u_slice3`` and ``u_slice4``.
     - Slice ``s`` from its origin + 1.21 to + 104.51. ``l2_up`` at
       x = 445.788.
   * - North, from the west
     - 1,043
     - Link 0, link 1, then ``link_up``, ``clk`` and ``rst_n``, then links
       2 and 3. Each link is ``link_rx_valid``, ``link_rx_credit``,
       ``link_rx_flit``, ``link_tx_valid``, ``link_tx_credit``,
       ``link_tx_flit`` (260 pins). The pins are three M5 tracks
       (0.144 µm) apart.
     - x = 370.860 to 520.908. ``clk`` at 445.884.
   * - West, from the south
     - 616
     - ``test_mode``, ``scan_en``, ``scan_in[0:8]``, ``scan_out[0:8]``,
       ``pclk``, ``presetn``, the APB port, ``xq_in_valid``,
       ``xq_in_data``. The pins are two M4 tracks (0.096 µm) apart.
     - Scan y = 325.500 to 327.324, APB 327.420 to 335.292, pass-through
       335.388 to 384.540.
   * - East, from the south
     - 513
     - ``xq_out_valid``, ``xq_out_data``, two M4 tracks apart.
     - y = 335.388 to 384.540.

The slice's own pins are in ``flow/slice/pins/north.txt`` and
``south.txt``. The L2 pins of the top follow the slice's south pins, so
each top L2 pin is straight below the slice pin that it feeds.

Pass-through bus between instances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The east edge carries the bus out at the same heights at which the west
edge takes it in. We compared the two edges in the top's hand-off LEF: each
of the 513 pins ``xq_out_valid`` and ``xq_out_data[i]`` has exactly the y of
``xq_in_valid`` and ``xq_in_data[i]`` (from 335.388 to 384.540 µm, all on
M4). The pin script packs both edges down from the same M4 track below the
top of the core, and the 103 scan and APB pins of the west edge stand below
the bus, so the two buses start on the same track.

Two instances placed side by side, unmirrored and at the same y, therefore
join each ``xq_out`` pin of the western instance to the ``xq_in`` pin of
the eastern one with a straight M4 wire. For timing, the western
instance's outputs settle at most 943 − 470 − 30 = 443 ps after its port
reference, while the eastern instance assumes its inputs 470 ps after its
own. A direct joint thus leaves about 27 ps for the wire and for any
difference in clock arrival between the two instances.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Pin
     - Edge
     - Requirement
   * - ``clk``
     - north, centre
     - 0.943 ns in ``func``, 10 ns in ``shift``.
   * - ``pclk``
     - west
     - 10 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - north, centre
     - Low for at least 64 ``clk`` cycles. Assertion may be asynchronous.
   * - ``presetn``
     - west
     - Low for at least 4 ``pclk`` cycles. Assertion may be asynchronous.

Both clocks must run while their resets are asserted, because every
functional register resets synchronously. Either reset can be used alone.

The insertion delay of each clock pin comes from the top's hand-off Liberty
of ``handoff_9`` (``min_clock_tree_path`` and ``max_clock_tree_path``,
rising edge, with an ideal input edge). The earliest registers are the
band's and the latest are the slices'. The spread of the top's own
registers is from ``make report-skew`` at each corner on the same layout
(``clock_arrival_4``), where the registers that capture an input directly
are within 27.8 ps of each other at SS and 18.2 ps at FF, and those that
launch an output within 12.4 and 14.4 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (ps)
     - ``pclk`` insertion (ps)
     - Spread of the top's 17,558 ``clk`` registers (ps)
   * - SS
     - 545 to 699
     - 54 to 58
     - 40.6
   * - TT
     - 421 to 531
     - 41 to 45
     - 30.5
   * - FF
     - 346 to 435
     - 33 to 37
     - 29.5

The core reset asserts at once and is released through a synchronizer, a
delay counter and a register tree in the band. The design values below
are in the specification (section *Resets, crossings and test*), and the
interface specification gives the bounds that the chip can rely on.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Event, in ``clk`` cycles from the edge of ``rst_n``
     - Design
     - Interface bound
   * - ``rst_n`` falls
     - 0
     -
   * - ``l2_up`` and ``link_up`` low, every port quiet
     - 2
     - at most 4
   * - ``rst_n`` rises
     - 0
     -
   * - Slices and band leave reset
     - 10
     -
   * - ``l2_up`` and ``link_up`` high
     - 11, or 12 if the synchronizer misses the first edge
     - 8 to 16
   * - Eight ``link_rx_credit`` pulses on every link
     - 12 to 19
     -

With ``rst_n`` low for its minimum of 64 cycles, ``l2_up`` and ``link_up``
stay low for at least 72 cycles. An APB access ends with ``apb_pslverr``
and no effect from the fall of ``rst_n`` until up to 4 ``pclk`` cycles after
``link_up`` rises, unless its acknowledge was already on its way when
``rst_n`` fell. ``presetn`` clears the APB bridge only, and
``apb_pready`` stays low while it is low.

Port budgets
------------

The top's SDC gives the part of the cycle outside the block below, with a
``BUFx4_ASAP7_75t_L`` driver and a 10 fF load at every pin. The budgets
count from the port reference, which is the mean clock arrival at the top's
registers, not from the clock pin. On the candidate layout that mean is
566.4 ps after ``clk`` at SS, 433.2 ps at TT and 357.1 ps at FF
(``clock_arrival_4``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Input and output delay outside the block
   * - L2 request and response, ``l2_up``
     - 375 ps
   * - Link transmit and receive, ``link_up``
     - 425 ps
   * - Pass-through bus
     - 470 ps
   * - APB
     - 4.5 ns
   * - Scan, and every port in ``shift``
     - 45% of the period of the port's clock

``rst_n`` and ``presetn`` have a bound of one period of their own clock to
the synchronizer and no hold check.

L2 side
-------

Each slice has its own request and response port on the south edge, in slice
order, and the L2 must treat them as eight independent ports. ``l2_up`` is
one output for all of them. When it falls, every request that the block has
accepted and not answered is ended without a response, and the L2 must free
their request ids. No request is accepted while it is low. A request
accepted in the one or two cycles between the fall of ``rst_n`` and the
fall of ``l2_up`` is also ended, so the L2 should not offer requests once
it has asserted ``rst_n``.

``l2_rsp_header`` and ``l2_rsp_data`` are not reset and are unknown until a
slice's first response, so they must be qualified by ``l2_rsp_valid``.

The completion bound is the one that the interface specification defines
(section *Completion bound*). A completion that is next in its domain
leaves the response port at most eight cycles after its header flit is on
``link_rx_*``, as long as the L2 holds ``l2_rsp_ready`` high and the
completions that become next in their domain at a slice are never more than
four at once and one a cycle on average (a token bucket of depth four and
rate one). A lone completion leaves after five cycles. Beyond that envelope
the latency grows with the backlog, and the order and data rules still
hold. The bound also assumes that each peer sends the data flits of a
packet in consecutive cycles after its header.

Fabric side
-----------

The link ports sit at the centre of the north edge. The fabric must:

* Return one ``link_tx_credit`` pulse per freed buffer entry, and hold at
  most 32 credits of each link for the block. The block starts a packet only
  while it holds at least two credits of the link.
* Send on ``link_rx_*`` only while it holds a credit. The block has eight
  entries a link and returns eight credits after ``link_up`` rises.
* Keep the flits of one packet together on one link, in order. The protocol
  allows gaps inside a packet, but the completion bound assumes that a
  completion's data flits follow its header in consecutive cycles. The
  block takes a completion's length from its ``len`` field and does not
  check it against the request.
* While ``link_up`` is low, send nothing, drop the credits it holds for the
  block and end every transaction of the block without a completion. Start
  again from zero credits when ``link_up`` rises.
* Deliver or discard every flit and credit pulse that it sent before it saw
  ``link_up`` fall, before ``link_up`` rises again (at least 72 ``clk``
  cycles later).

The timing of the peers' completions sets the arrival envelope of the
completion bound. When it is idle, the block sends a request's header 11
cycles after the L2 port accepts it for a load and 12 for a store or an
atomic, figures added up from the pipeline tables of the specification and
not measured by themselves. The transmit and receive
rates are one flit per link per cycle in the workload run, and the transmit
rate also with loads alone (bench of ``top_signoff_3``).

Pass-through bus
----------------

The 512-bit cross-quadrant bus belongs to the two neighbouring L2 quadrants.
The western quadrant drives ``xq_in_valid`` and ``xq_in_data`` at the west
edge, and the eastern quadrant receives ``xq_out_valid`` and ``xq_out_data``
at the east edge. Every beat arrives exactly two cycles later, with no
stall and no reset, and ``rst_n`` does not affect the bus. ``xq_out_valid``
is defined from the third ``clk`` cycle after power-up. ``xq_out_data``
holds the last beat while ``xq_out_valid`` is low and is unknown before the
first beat. In scan test the stages are on the chains and the bus carries
no traffic.

APB registers
-------------

The APB port is APB3 in the ``pclk`` domain on the west edge. An access
takes about 4 to 8 ``pclk`` cycles, because it crosses into the ``clk``
domain. An unlisted address, or one with ``apb_paddr[1:0]`` not 0, reads 0
and ignores writes without an error. The interface specification defines
the fields and reset values.

.. list-table::
   :header-rows: 1
   :widths: 15 20 10 55

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - Block identifier, 0x46524701.
   * - 0x004
     - ``LINK_ENABLE``
     - RW
     - Links that new requests may use (bits ``[3:0]``).
   * - 0x008
     - ``LINK_STATUS``
     - RO
     - Link ``l`` has nothing queued or in transfer (bits ``[3:0]``), and
       ``link_up`` (bit 4).
   * - 0x010 + 4s
     - ``DROP_COUNT[s]``
     - RO
     - Stray and duplicate completions dropped by slice ``s``, saturating.
   * - 0x030 + 4l
     - ``TX_CREDIT[l]``
     - RO
     - Transmit credits of link ``l`` that the block holds.

Power
-----

The top's supply pins are its M9 straps, 36 for VDD and 36 for VSS, each
1.6 µm wide and running the full height of the die (y = 2.151 to
387.729 µm). Each rail's straps are 25 µm apart, from x = 9.88 µm for VDD
and x = 6.28 µm for VSS, so each VSS strap lies 2 µm west of its VDD
strap, edge to edge. Under them, M8 straps of 1.2 µm run east to west,
21.6 µm apart for each rail, and take up the band's M7 straps and the M7
straps of every slice.

The mesh is meant to be fed from a bump grid of 50 µm per rail, with each
bump landing on an M9 strap of its own net. The sign-off IR analysis of
``top_signoff_3`` modelled it as VSS bumps offset half a pitch from the VDD
bumps in both directions, each bump column moved onto the nearest strap of
its net and each bump feeding its strap over a 16 µm pad
(``scripts/power_sources.py``). That gives 144 VDD and 119 VSS bumps over the
die, which the IR analysis of ``top_signoff_3`` takes as 1,296 VDD and
1,071 VSS source points.

The current per rail below is the total power that the IR logs report,
divided by the 0.7 V supply. The power analysis used the activity of the
bench's workload run and gave each macro 4.48 mW, three times the
requirements' 1.5 mW estimate. As a check, the currents of the M7 to M8
vias in ``top_signoff_3``'s ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``
add up to 1.009 A and 1.011 A.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current per rail (mA)
     - Run, file
   * - Whole block
     - 717.2
     - 1,025
     - ``top_signoff_12``, ``power_mw``
   * - Each slice
     - 81.1
     - 115.9
     - ``slice_signoff_15``, ``power_mw`` (the top's run takes the same
       figure)
   * - The ten macros of a slice
     - 44.8
     - 64.1
     - ``slice_signoff_15``, ``macro_power_mw``
   * - Band and channels
     - 68.2
     - 97.5
     - ``top_signoff_12``, the block less eight slices

The drops of the two levels add, so the 3% static IR-drop limit per rail is
shared out as 1% in the slice and 2% at the top. The sums below add the two
worst nodes, which lie at different places, so they are upper bounds.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - VDD
     - VSS
     - Share
   * - ``frg_slice``
     - ``slice_signoff_15``
     - 4.85 mV (0.69%)
     - 4.76 mV (0.68%)
     - 1%
   * - ``frg_top``
     - ``top_signoff_12``
     - 11.6 mV (1.66%)
     - 12.0 mV (1.72%)
     - 2%
   * - Sum
     -
     - 2.36%
     - 2.40%
     - 3%

Scan
----

The scan pins are on the west edge. In ``shift`` both clocks run at 10 ns
with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` holds the SRAM
enables off, and both resets must be held high, because the reset
synchronizers have no test bypass. In functional use ``scan_en`` and
``test_mode`` are 0.

Every flop except the synchronizers is on a chain. Chain ``k`` (0 to 7)
runs from ``scan_in[k]`` through ``u_slice0`` to ``u_slice7`` in turn and
then through a segment of the band's flops to ``scan_out[k]``. Each slice
segment ends on a ``DLLx1`` lockup latch inside the slice, open while
``clk`` is low, and the top adds no latch of its own. The band's segments
start next to ``u_slice7`` and run west. A lockup latch takes no shift
cycle, so a full load of the longest chain takes 17,570 cycles, or
175.7 µs at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops in each slice
     - Flops in the band
     - Flops in all
     - Lockup latches
   * - 0
     - ``clk``
     - 1,921
     - 2,194
     - 17,562
     - 8
   * - 1 to 7
     - ``clk``
     - 1,922
     - 2,194
     - 17,570
     - 8
   * - 8
     - ``pclk``
     -
     - 53
     - 53
     - 0

The lengths are those that ``make scan-shift-slice`` and ``make
scan-shift-top`` found on the layouts of ``919fd8e``. ``make
scan-shift-top`` shifted a pattern through every chain of the routed top
with its eight slices, and ``make scan-shift-slice`` through the slice's
eight segments (PASS, ``runs/own_checks_7.rst``). Chains 0 to 7 return the
bits shifted in, and chain 8 returns their complement. In ``shift``, the
top has +4.49 ns of setup at SS and +8.9 ps of hold at FF
(``top_signoff_12``). The SRAM macros are not covered by
scan, the block has no memory test logic, and test patterns are not part of
the hand-off.

Known limitations
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - What integration sees
     - Where it is stated
   * - A peer pauses between the data flits of a completion
     - Completions queued behind it in the same slice wait for those flits,
       since the queue empties in order. The bench reports them apart from
       the bound, up to 10 cycles (``test=random`` seed 3).
     - Interface specification, *Completion bound*; review F8
   * - Both tags of reorder-buffer rows parked close together at or near the
       full link rate
     - The second tag of a row to park can write only the two macro pairs
       that the first left. A lane whose data flit meets another lane's on
       the one free pair waits a cycle, and at the full link rate the band's
       link buffer keeps that cycle until the link pauses. A next-in-domain
       completion behind them leaves after up to 14 cycles: 11 with 16 row
       siblings returning four at once after parking one at a time (the
       bench's ``pairs``), 14 with 32 to 56 (``runs/pairs_growth_1.rst``).
       The last read of a chain of releases whose row is full of a parked
       sibling's flits leaves after 9 (``runs/envelope_6.rst``). Order and
       data are kept.
     - Interface specification, *Completion bound*; specification,
       *Reorder-buffer pair choice*; review R13 and F9
   * - A successor one cycle behind its predecessor at the end of a chain of
       releases, with other domains' completions behind it
     - It goes through the reorder buffer and queues behind completions that
       arrived after it: 10 cycles (``chain_behind_headers``, the bench's
       ``e_chain_headers``).
     - Specification, *The completion bound*; review F19
   * - Generated envelope patterns
     - Of 3,000 patterns of ``make envelope-search``, 18 saw a
       next-in-domain completion leave after 9 cycles
       (``runs/envelope_6.rst``); the two traced are the two cases above.
     - Specification, *The completion bound*
   * - A stray or duplicate completion for an allocated tag
     - A duplicate that arrives after its tag has been allocated again, or
       a stray for a tag whose request has not yet left, is taken as that
       request's completion.
     - Interface specification, *Inbound completion flits*
   * - All-strict traffic
     - The transmit rate was 0.78 to 0.81 flits per link per cycle in the
       top's unit bench, because a strict packet holds its slice's queue.
       A link also idles while it holds exactly one credit.
     - Specification, *Ordering rules* and *Verification figures*
   * - SRAM models
     - Typical Liberty only, so the reorder-buffer read (+240.3 ps of slack
       at SS, ``known_risks_5``), the power and the IR figures are
       estimates. The macros are not cleared by reset.
     - Specification, *Memories*
   * - Top DRC
     - The sign-off command checked 702 of the die's 3,510 windows. The
       357,250 markers that it found lie in 17 rules that stock blocks
       break too.
     - ``top_signoff_12``
   * - Mutant survivors
     - One of 30 at the slice, one entry's fill of a late second flit's
       pair (most likely the response register's, which no release reaches
       before its flits are written), and one of 30 at the top, a bit of
       the reset release counter, which no port shows. Of the control
       mutants two at the slice show at no port, and one at the top only
       moves an aged release's latency. The slice's whole run had two more
       survivors in the same-cycle successor's compare, which the bench's
       ``e_successor_pairs`` catches. The sign-off command could not try
       any survivor for equivalence.
     - ``slice_signoff_15``, ``slice_mutants_16``, ``top_signoff_12``,
       ``tb/README.rst``
