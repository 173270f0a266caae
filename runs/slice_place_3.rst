Slice with the reorder pair choice, placement to routing
========================================================

The first layout of ``frg_slice`` after the reorder buffer's pair choice
(commit ``836af5e``), built by ``make synth-slice slice-finish slice-views``
on 8 threads.

Synthesis gave 71,995 cells (60,358 before), 14,204 registers and 3.1%
SLVT. We grew the outline from 97.848 x 270.0 µm to 105.732 x 291.6 µm
(30,831 µm², against the specification's goal of 32,500 µm²), keeping the
aspect ratio and the 2.16 µm macro grid. The placer reported 15,106 µm² of
cells, 50% of the core.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS (ps)
     - Note
   * - Placement, ideal clocks
     - -7.7 (26 endpoints)
     - -27.8 SS, -33.7 FF
     - worst: ``rx_flit[395]`` into lane 3's register, the port budget
   * - Routed, before the timing ECO
     - +13.0
     - -22.9 (30 endpoints)
     - both corners in one session, extracted
   * - Routed, after the timing ECO
     - +2.9
     - +5.1
     - the figures that the ECO prints; sign-off's are in the slice's
       sign-off record

The release read's pair select, which the specification keeps off the
latency path, starts at the one-hot registers ``flight_first_pair`` and
``flight_second_pair`` loaded at the read. At placement it has +266 ps at
SS (``flight_second_pair[3]`` through 38-load buffers into
``g_slot[1].g_half[1].data[2]``), and the macros' read data into the
response slots +446 ps. Both figures rest on the macros' typical-only
model and are estimates.

The floorplan check (``make check-floorplan-slice``) passes on the placed
slice, including the supply connections of the scan-out latches and
buffers that the stitch now joins with ``global_connect``.
