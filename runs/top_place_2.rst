Top placement, second run
=========================

The top was placed again on the views of the second slice placement
(``slice_place_2``), whose outline grew to 97.848 x 270.0 um. The die
follows the derivation in ``flow/top/README.rst``: a slice pitch of
104.112 um (241 steps of the 0.432 um grid), channels of 6.264 um, and a
die of 829.224 x 354.240 um (2.34:1). Guides, pins, grid and repair are
those of ``top_place_1``.

Commands: ``make synth-top top-place top-timing top-floorplan-report
top-picture``. Timing is at SS with 5% OCV and 30 ps of setup
uncertainty, ideal clocks, the slices by their slow Liberty view.

.. image:: img/frg_top_place.png

.. list-table::
   :header-rows: 1

   * - Item
     - top_place_1
     - This run
   * - Die
     - 801.468 x 343.440 um (2.33:1)
     - 829.224 x 354.240 um (2.34:1)
   * - Channels
     - 6.372 um
     - 6.264 um
   * - Standard cells (flops, buffers and inverters)
     - 53,351 (16,933, 24,223)
     - 52,846 (16,933, 23,694)
   * - Cells in the channels
     - 283 buffers
     - 231 buffers and one inverter
   * - Band rows used
     - 15.5%
     - 14.8%
   * - Setup WNS / TNS
     - +28.2 ps / 0
     - +51.4 ps / 0
   * - Hold WNS (ideal clocks)
     - -10.1 ps
     - -9.9 ps, 550 endpoints

Worst slack of each kind of band connection in this run:

.. list-table::
   :header-rows: 1

   * - Kind
     - Slack (ps)
   * - Receive broadcast to the slices
     - +51.4
   * - Pass-through, stage 2 to ``xq_out``
     - +75.5
   * - ``l2_up``
     - +105.0
   * - Pass-through, ``xq_in`` to stage 1
     - +124.4
   * - Allocator
     - +125.9
   * - Slice status pulses
     - +165.7
   * - Link transmit ports
     - +226.8
   * - Staging FIFO to link mux
     - +236.8

The receive broadcast stays the worst path. From the link buffer's read
pointer it runs through the head decode and the lane credit check, then
about 450 um of repeated wire to ``u_slice0`` or ``u_slice7``.

Open, as in ``top_place_1``: hold has ideal clocks only, the scan chains
are not stitched, output ports have no slew limit, 33 endpoints are
unconstrained (the reserved response-header bits, which the slice drives
constant, and ``scan_out``), and no route or DRC was run.
