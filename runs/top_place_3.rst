Top placement, third run
========================

The top was placed again after the allocator change (single-link packets
first, relaxed packets oldest first on the remaining links), on the slice
views of ``slice_place_2``. Commands: ``make synth-top top-place
top-timing``, SS with 5% OCV and 30 ps setup uncertainty, ideal clocks.

.. list-table::
   :header-rows: 1

   * - Item
     - top_place_2
     - This run
   * - Setup WNS / TNS
     - +51.4 ps / 0
     - +8.4 ps / 0
   * - Allocator paths
     - +125.9 ps
     - +131.1 ps
   * - Receive broadcast
     - +51.4 ps
     - +28.7 ps
   * - ``l2_up`` to its pin
     - +105.0 ps
     - +8.4 ps

The allocator no longer limits the top. The worst path is now the
``l2_up`` register to its pin at the foot of the channel between
``u_slice3`` and ``u_slice4``, which moved with the placement of the
centre logic, and then the receive broadcast. Both met, with little
margin, and are the first paths to watch after the clock tree.

The bench on this RTL: all twelve runs pass, ``link_tx_rate`` 1.0000 and
``link_rx_rate`` 1.0000. Over 40 workload seeds in a scratch build, 34
give 1.0000 and 6 give 0.9990 to 0.9995, from cycles in which every free
slice's head is strict and pinned to another link, which the ordering
rules allow. No route, hold with a real tree or DRC was run.
