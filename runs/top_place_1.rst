Top placement, run 1
====================

This is the first placement of ``frg_top`` at full size, with the eight
slices as hard macros. It decided the placement guides and the setup repair
before the clock tree that ``flow/top`` now uses.

What ran
--------

``make top-place top-timing top-floorplan-report top-grid top-picture`` on
the synthesized top netlist (32,871 cells, 16,933 registers) and the slice
views written from the placed slice. The slices are timed by their Liberty
view at the slow corner (SS, 0.63 V, 100 °C), with 5% OCV and 30 ps of setup
uncertainty from the constraints. The clocks are ideal, so hold is not
meaningful yet. The slice views rest on a placed slice and on the SRAM's
typical-only model, so every figure here that crosses a slice pin is an
estimate.

.. image:: img/frg_top_place.png

The staging FIFOs sit in the band above their slices, the link buffers and
the allocator under the link pins at the centre, the two pass-through
stages at one and two thirds of the width, and the APB logic at the west
end.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 801.468 x 343.440 µm (2.33 : 1), 275,256 µm²
   * - Slices
     - 94.284 x 259.2 µm at R0, pitch 100.656 µm, from x = 1.296 µm
   * - Channels
     - 6.372 µm, all seven
   * - Band
     - 79.92 µm, 15.5% of its rows used
   * - Standard cells
     - 53,351 (16,933 flops, 24,223 buffers and inverters), 9,897 µm²,
       and 18,856 taps
   * - Cells below the band
     - 283, all buffers, in the channels
   * - SLVT
     - 23.7% of the cells (limit 32%)
   * - Pins
     - south 4,001, north 1,043, west 616, east 513
   * - Setup
     - WNS +28.2 ps, TNS 0, no failing endpoint
   * - Hold (ideal clocks)
     - WNS -10.1 ps, TNS -2,406.8 ps, 550 endpoints
   * - Global placement overflow
     - 0.095
   * - Placement check
     - no violation
   * - Static drop, estimate
     - VDD 1.04%, VSS 1.01% (top's share 2%)

The setup slack of each kind of band connection, with the cells on the
worst path (buffers among them), the wire along it and the distance from
start to end:

.. list-table::
   :header-rows: 1

   * - Kind
     - Slack (ps)
     - Cells
     - Buffers
     - Wire (µm)
     - Span (µm)
     - Worst path
   * - Receive broadcast
     - 28.2
     - 15
     - 10
     - 461
     - 453
     - ``u_link_rx.u_link0.read_pointer[0]`` to ``u_slice7/rx_flit[4]``
   * - Slice to staging FIFO
     - 283.7
     - 6
     - 6
     - 317
     - 42
     - ``u_slice3/tx_flit[99]`` to ``u_link_tx.u_stage3.gen_entry[1].stored[99]``
   * - Descriptor to the centre
     - 487.2
     - 5
     - 5
     - 351
     - 352
     - ``u_link_tx.u_stage7.descriptor_links[0]`` to ``u_link_tx.received_links[28]``
   * - Allocator
     - 120.1
     - 20
     - 4
     - 100
     - 2
     - ``u_allocator.gen_link[0].credit[5]`` to ``u_allocator.gen_link[0].credit[3]``
   * - Grant to staging FIFO
     - 453.0
     - 7
     - 7
     - 315
     - 316
     - ``u_allocator.grant_link[14]`` to ``u_link_tx.u_stage7.granted_link[0]``
   * - Staging FIFO to link mux
     - 211.1
     - 12
     - 9
     - 424
     - 195
     - ``u_link_tx.u_stage0.launch_links[3]`` to ``u_link_tx.link_tx_flit[502]``
   * - Lane credit
     - 191.6
     - 7
     - 6
     - 405
     - 406
     - ``u_slice0/rx_credit[3]`` to ``u_link_rx.returned[3]``
   * - Slice status
     - 210.6
     - 5
     - 5
     - 405
     - 405
     - ``u_slice7/stat_drop`` to ``u_apb_regs.u_register_file.drop_pulse[7]``
   * - Slice reset and enables
     - 307.9
     - 4
     - 4
     - 44
     - 36
     - ``u_edge4.slice_reset_n`` to ``u_slice4/rst_n``
   * - Link inputs
     - 273.6
     - 3
     - 2
     - 182
     - 180
     - ``link_tx_credit[3]`` to ``u_allocator.credit_return[3]``
   * - Link outputs
     - 239.9
     - 3
     - 3
     - 100
     - 111
     - ``u_link_tx.link_tx_flit[503]`` to ``link_tx_flit[503]``
   * - Pass-through in
     - 132.4
     - 4
     - 4
     - 280
     - 280
     - ``xq_in_data[23]`` to ``u_xq_pipe.u_stage1.out_data[23]``
   * - Pass-through stage to stage
     - 352.2
     - 12
     - 12
     - 292
     - 280
     - ``u_stage1.out_data[410]`` to ``u_stage2.out_data[410]``
   * - Pass-through out
     - 90.3
     - 5
     - 5
     - 270
     - 272
     - ``u_xq_pipe.u_stage2.out_data[362]`` to ``xq_out_data[362]``
   * - ``l2_up``
     - 87.8
     - 11
     - 11
     - 256
     - 286
     - ``u_reset_control.l2_up`` to ``l2_up``

The receive broadcast is the worst path of the block. From the buffer's
read pointer it takes about 290 ps through the read mux, and then 7
repeaters carry the flit 453 µm to ``u_slice7``::

      43.1 ^ u_link_rx.u_link0.read_pointer[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
     145.4 ^ rebuffer21612/Y (BUFx3_ASAP7_75t_SL)          fanout 23
     286.6 v _34416_/Y (AO21x2_ASAP7_75t_SL)               last mux level
     691.1 v max_length29302/Y (BUFx3_ASAP7_75t_SL)
     704.1 v u_slice7/rx_flit[4] (frg_slice)
             913.0 - 180.6 library setup time = 732.4 data required time
              28.2 slack (MET)

Decisions
---------

We ran the same floorplan four more ways to settle the guides and the
repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Guides
     - Launch registers
     - Setup repair
     - WNS (ps)
     - Failing
     - SLVT
   * - A
     - none
     - free
     - yes
     - +30.2
     - 0
     - 23.9%
   * - B
     - yes
     - in the FIFO guide
     - yes
     - +24.8
     - 0
     - 24.9%
   * - D
     - yes
     - free
     - no
     - -362.1
     - 1,295
     - 21.3%
   * - E
     - yes
     - free
     - yes, giving slack back for power
     - +9.8
     - 0
     - 20.9%
   * - Kept
     - yes
     - free
     - yes
     - +28.2
     - 0
     - 23.7%

Without guides (A) the timing is about the same, but the units leave the
places that the specification gives them. The staging FIFOs drift towards
the centre, up to 296 µm from their slice, the slice reset registers end
up 346 µm from their slice, and the first pass-through stage sits 351 µm
from the west edge instead of at one third of the width (267 µm). We keep
the guides.

With the launch registers inside the FIFO guide (B), the link muxes at the
centre have to fetch every launch select across the band, and the worst
FIFO-to-link-mux path drops from +211.1 to +112.7 ps. We leave them free.

Without the setup repair (D), the broadcast keeps the small buffers of slew
repair and misses by 362.1 ps. We keep the repair. Giving slack back for
power (E) lowers SLVT from 23.7% to 20.9% at the cost of 18 ps. Both meet
their limits, and we keep the slack for the clock tree.

Three fixes came out of the first tries. The ``l2_up`` register first sat
in the centre guide and missed by 36 ps, because the repeaters of its run
down the channel were legalized back into the band and the last one drove
the whole channel alone. It is now free, and a buffer on top of a slice
goes to the nearer of the band and the nearest channel. Global placement
also left a few logic cells on the top edge of the slices, which
legalization dropped into the channels. They are now lifted into the band
first, and during legalization the channels take buffers only. Finally, with
the register file's capture of the drop pulses at the west end, the pulse
of ``u_slice7`` missed by 95.8 ps over 791 µm. The capture registers are now
free and stand about half way.

Not checked, or open
--------------------

- No global or detailed route is part of this run. A trial global route of
  the placed design, outside the flow, left 4 tracks over the derated
  capacity on 4 gcell edges and none short of real tracks. With its
  parasitics, though, setup WNS is -78.2 ps and TNS -1,184.7 ps, all of it
  on the receive broadcast from the link buffers to ``u_slice0`` and
  ``u_slice7``. That path is the one to watch after the clock tree.
- No DRC was run. The via arrays of the grid above M6 (V6, V7, V8) keep the
  cut spacing, but the kit's DRC deck also asks each cut to be exactly as
  wide as the wire above it, which no via array under a wide strap meets.
  A stock block has no grid above M6, so these may count as a new class
  of error.
- 32 endpoints are unconstrained: the reserved response header bits 15,
  30 and 31 of every slice, which the slice drives constant, and
  ``scan_out[7:0]``. The slice view has no timing on its scan pins, so no
  scan path of the top is timed.
- The output ports have no slew limit. Repair leaves 2,551 of them without
  a buffer, the slowest at 247 ps after slew repair (``link_tx_flit[381]``).
- The setup repair also put in 88 hold buffers, which the ideal clocks do
  not justify yet.
- The static drop is an estimate. Each slice is taken at 38 mW, there is no
  clock tree, and the bumps are an even 50 µm grid.
- The scan flops are swapped but the chains are not stitched.
- Rebuilding the flops for scan drops the constraint exceptions that name
  their pins. The constraints are read again after the swap, but the
  floorplan log keeps four warnings about the dropped originals.
- The die is 801.5 x 343.4 µm, not the 680 x 295 µm of the specification's
  first estimate (section Sizes), because the slice came out 47% larger in
  area than estimated.
