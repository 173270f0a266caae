Trinidad-FRG integration notes
==============================

Trinidad-FRG sits between one L2 quadrant and four fabric links, so the GPU
carries four instances and 16 links. The block is delivered as a hardened
top, ``frg_top``, that contains eight placed copies of the hardened slice
``frg_slice``, each with ten SRAM macros. The ports, formats and registers
are defined in the interface specification, and the design in the
specification. These notes cover what chip integration receives and what it
must provide.

The slice has been placed and has its first views. The top has been placed
with the eight slices as hard macros. Neither level has a clock tree or
routing yet, so GDS, routed netlists and SPEF are not built, and the figures
below are targets or estimates until those views and their sign-off results
replace them.

Hand-off
--------

The project's Makefile is to build every view below, and a script checks
that no netlist, abstract or GDS contains a 256-word macro. Paths are in the
build tree of a checkout (``build/``).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Contents
     - State
   * - GDS
     - The routed slice, and the routed top merged with its eight slices.
     - built by ``make handoff`` from the signed-off layouts
   * - LEF abstracts
     - The slice, as the top places it (105.732 × 291.6 µm), and the top
       (891.756 × 386.64 µm), for placement in the quadrant.
     - built, checked against the GDS outlines and netlist ports
   * - Netlists
     - The slice and the top after routing, with scan chains stitched.
     - built
   * - Liberty
     - Timing views of the slice and of the top at the slow, typical and
       fast corners, each written in a session of its own.
     - built, each within 15 ps of the routed layout at its corner on every
       port arc (``runs/handoff_1.rst``)
   * - SPEF
     - Extracted parasitics of the slice and the top (one extraction serves
       all three corners on this kit).
     - built
   * - SDC
     - Constraints of both levels for the modes ``func`` and ``shift``
       (``constraints/frg_slice.sdc``, ``constraints/frg_top.sdc``, and the
       effective SDC of each mode in the hand-off folder).
     - written
   * - Pin order files
     - The order of the pins along each edge, in ``flow/slice/pins/``
       (``north.txt``, ``south.txt``) and ``flow/top/pins/`` (``north.txt``,
       ``south.txt``, ``west.txt``, ``east.txt``).
     - written, used by both placements
   * - Macro placement note
     - The position and orientation of the ten macros in the slice, and of
       the eight slices in the top (below).
     - from the placed layouts

The views come from the routed layouts of the sign-off runs
``slice_signoff_3`` and ``top_signoff_2`` and are listed, with their
checksums, in ``runs/handoff/MANIFEST.txt``. The SRAM macros have typical
Liberty only, so timing through them, and the 1.5 mW per macro used for IR
analysis, are estimates.

Macro placement
~~~~~~~~~~~~~~~

The slice's macros are placed by ``flow/slice/macro_place.tcl``, which finds
them by master and name and works their positions out from the core. Every
macro's bottom edge sits on a 2.16 µm grid, so its pins land on M4 tracks.

.. list-table::
   :header-rows: 1
   :widths: 40 14 20 12 14

   * - Macros
     - x (µm)
     - y (µm)
     - Orientation
     - Pins face
   * - ``u_rob_ram0`` to ``u_rob_ram3`` (bank 0, word 0 lowest)
     - 1.080
     - 41.04 to 105.84
     - MY
     - east
   * - ``u_rob_ram4`` to ``u_rob_ram7`` (bank 1)
     - 43.504
     - 41.04 to 105.84
     - R0
     - west
   * - ``u_tag_ram0``, ``u_tag_ram1``
     - 76.484
     - 41.04, 62.64
     - R0
     - west

The top places ``u_slice0`` to ``u_slice7`` at R0 in one row, at a pitch of
100.656 µm from x = 1.296 µm and at y = 2.16 µm, which leaves channels of
6.372 µm. The die is 801.468 × 343.440 µm (2.33:1), with the 79.92 µm band
along its north edge.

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
       ``l2_up`` and ``link_up`` fall 2 cycles after it falls and rise 11
       cycles after it rises.
   * - ``presetn``
     - west
     - Low for at least 4 ``pclk`` cycles. Assertion may be asynchronous.

The top's view gives ``clk`` an insertion delay from the pin to the
registers of 456 to 601 ps at SS, 347 to 458 ps at TT and 285 to 379 ps at
FF (the latest are the slices' registers). Inside the top the registers
behind the ports clock within 35 ps of each other at SS and 30 ps at FF.

Both clocks must run while their resets are asserted, because the block's
registers reset synchronously. Either reset can be used alone. The pins'
timing budgets are in the top's SDC, each taking the stated part of the
cycle outside the block, with a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load
at every pin.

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

L2 side
-------

Each slice has its own request and response port on the south edge, in slice
order, and the L2 must treat them as eight independent ports. ``l2_up`` is
one output for all of them, placed at the foot of the channel between slices
3 and 4. When it falls, every request that the block has accepted and not
answered is ended without a response, and the L2 must free their request
ids. No request is accepted while it is low. With ``rst_n`` at its minimum,
``l2_up`` is low for at least 73 ``clk`` cycles. A request accepted in the
one or two cycles between the fall of ``rst_n`` and the fall of ``l2_up`` is
also ended. When ``rst_n`` falls close to a clock edge, one slice can still
show ``l2_req_ready`` high in the first cycle in which ``l2_up`` is low (the
specification, section *Resets, crossings and test*), so the L2 should not
offer requests once it has asserted ``rst_n``.

A completion that is next in its domain reaches the response port within
eight cycles of its header on the link only while the L2 holds
``l2_rsp_ready`` high and the completions that become ready to leave a slice
stay within the arrival envelope (at most four at once, one a cycle on
average). Outside these conditions the order and the data are still
correct. One pattern inside the envelope is known to take longer: a
completion that follows the previous one of its domain by one cycle on
another link, while that link's input buffer holds a flit, can leave after
10 or 11 cycles (review finding F7, open).

Fabric side
-----------

The link ports sit at the centre of the north edge. The fabric must:

* Return one ``link_tx_credit`` pulse per freed buffer entry, and hold at
  most 32 credits of each link for the block. The block starts a packet only
  while it holds at least two credits of the link.
* Send on ``link_rx_*`` only while it holds a credit. The block has eight
  entries a link and returns eight credits after ``link_up`` rises.
* Keep the flits of one packet together on one link, in order.
* While ``link_up`` is low, send nothing, drop the credits it holds for the
  block and end every transaction of the block without a completion. Start
  again from zero credits when ``link_up`` rises.
* Deliver or discard every flit and credit pulse that it sent before it saw
  ``link_up`` fall, before ``link_up`` rises again (at least 73 ``clk``
  cycles later).

Whether the completion bound holds also depends on the peers, since the
timing of their completions sets the arrival envelope. The block sends a
request's header 11 cycles after the L2 port accepts it when it is idle. The
transmit rate is one flit per link per cycle in the bench's workload run and
with loads alone.

Pass-through bus
----------------

The 512-bit cross-quadrant bus belongs to the two neighbouring L2 quadrants.
The western quadrant drives ``xq_in_valid`` and ``xq_in_data`` at the west
edge, and the eastern quadrant receives ``xq_out_valid`` and ``xq_out_data``
at the east edge. Both sets of pins lie in the band, at the north end of
their edge. Every beat
arrives exactly two cycles later, with no stall and no reset, and
``rst_n`` does not affect the bus. ``xq_out_valid`` is defined from the third
``clk`` cycle after power-up and ``xq_out_data`` holds the last beat while
it is low. In scan test the stages are on the chains and the bus carries no
traffic.

Power
-----

The top carries power on an M8 and M9 mesh, to be fed from a bump grid of
50 µm per rail. The M9 straps are the top's supply pins. Each slice brings its supply up to M7 straps, where the top's
mesh connects. Static IR drop is held within 3% per rail from the mesh to
the cells, 1% in the slice and 2% at the top. The
macros are taken at 1.5 mW each (120 mW for the 80). The first estimate of
the top's static drop, with each slice taken at 38 mW and no clock tree, is
1.04% on VDD and 1.01% on VSS against the top's 2%. The slice's own drop has
not been analysed. The block's total power, from the activity of the
workload run, is to be measured.

Scan
----

The scan pins are on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Use
   * - ``scan_en``
     - 1 while shifting.
   * - ``test_mode``
     - 1 throughout scan test. Holds the SRAM enables off.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Chains in ``clk``, each through slices 0 to 7 and then the top's own
       flops. Each slice ends its chains on a lockup latch.
   * - ``scan_in[8]``, ``scan_out[8]``
     - The chain of ``pclk`` flops.

Shift runs both clocks at 10 ns. Chains 0 to 7 each hold 16,426 elements
(eight slice segments of about 1,780 flops, each ending on a lockup latch,
then about 2,190 band flops), and chain 8 holds the 53 ``pclk`` flops. A
full load of the longest chain takes 16,426 shift cycles. ``make
scan-shift-top`` shifts a pattern through every chain of the routed
netlist. The SRAM macros are not covered by scan, the block has no memory
test logic, and test patterns are not part of the hand-off.
