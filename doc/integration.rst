Trinidad-FRG integration notes
==============================

Trinidad-FRG sits between one L2 quadrant and four fabric links, so the GPU
carries four instances and 16 links. The block is delivered as a hardened
top, ``frg_top``, that contains eight placed copies of the hardened slice
``frg_slice``, each with ten SRAM macros. The ports, formats and registers
are defined in the interface specification, and the design in the
specification. These notes cover what chip integration receives and what it
must provide.

No hand-off view has been built yet. The figures below are the
specification's targets and estimates until the views and their sign-off
results replace them.

Hand-off
--------

The project's Makefile builds every view below, and a script checks that
no netlist, abstract or GDS contains a 256-word macro.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - The routed slice, and the routed top merged with its eight slices.
   * - LEF abstracts
     - The slice, as the top places it, and the top, for placement in the
       quadrant.
   * - Netlists
     - The slice and the top after routing, with scan chains stitched.
   * - Liberty
     - Timing views of the slice and the top at the slow and fast corners.
   * - SPEF
     - Extracted parasitics of the slice and the top.
   * - SDC
     - Constraints of both levels for the modes ``func`` and ``shift``.
   * - Pin order files
     - The order of the pins along each edge, for the slice and the top.
   * - Macro placement note
     - The position and orientation of the ten macros in the slice, and of
       the eight slices in the top.

The SRAM macros have typical Liberty only, so timing through them, and the
1.5 mW per macro used for IR analysis, are estimates.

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
``l2_up`` is low for at least 69 ``clk`` cycles.

A completion that is next in its domain reaches the response port within
eight cycles of its header on the link only while the L2 holds
``l2_rsp_ready`` high and the completions that become ready to leave a slice
stay within the arrival envelope (at most four at once, one a cycle on
average). One pattern inside the envelope is known to take longer (the
specification, section *Reorder-buffer bank conflicts*). Outside these
conditions the order and the data are still correct.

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
  ``link_up`` fall, before ``link_up`` rises again (at least 69 ``clk``
  cycles later).

Whether the completion bound holds also depends on the peers, since the
timing of their completions sets the arrival envelope.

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
50 µm per rail. Each slice brings its supply up to M7 straps, where the top's
mesh connects. Static IR drop is held within 3% per rail from the mesh to
the cells, 1% in the slice and 2% at the top. The
macros are taken at 1.5 mW each (120 mW for the 80). The block's total
power, from the activity of the workload run, is to be measured.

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
     - 1 throughout scan test. Bypasses the reset synchronizers and holds
       the SRAM enables off.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Chains in ``clk``, each through the top's own flops and then slices
       0 to 7, with lockup latches between.
   * - ``scan_in[8]``, ``scan_out[8]``
     - The chain of ``pclk`` flops.

Shift runs both clocks at 10 ns. Chain lengths are to be measured after
stitching. The SRAM macros are not covered by scan, the block has no memory
test logic, and test patterns are not part of the hand-off.
