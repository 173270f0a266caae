Top L2 ports: a south strip for port and hold buffers
=====================================================

``top_signoff_1`` failed electrical (4,022 L2 ports meeting slice pins
directly) and hold at FF (-19.7 ps on 483 L2 inputs into the slices). Both
came from the floorplan: the slices stood 2.16 um above the die edge, with
no row between the L2 pins and the slice pins, and the layout kept those
wires untouched (``DONT_BUFFER_PORTS``).

Strip and port buffers
----------------------

The slices now stand on a strip of rows along the south edge, and
``place_guides.tcl`` gives each L2 port a ``BUFx4`` there at its pin's x,
in the strip's rows by turns. The buffers are fixed through global
placement and freed after it (``place_port_buffers.tcl``).

.. list-table::
   :header-rows: 1

   * - Trial (slice of the first pass)
     - Strip
     - Repair buffers at placement
     - Global route
   * - the flow's own port buffering
     - 4.32 um
     - 31,720 in 11,163 nets: the buffers were placed on the slices and the
       L2 wires rebuffered through the band (a ``l2_req_data[0]`` chain ran
       to y 312 um and back)
     - not reached
   * - buffers fixed in the strip
     - 4.32 um
     - 6,630
     - overflow 50,056: 2,965 nets cross the strip's top edge where the
       router counts 1,937 tracks
   * - buffers fixed in the strip
     - 10.8 um
     - 7,247
     - overflow 8, routed

So the strip is 10.8 um (36 rows), and the die grew to 386.64 um.

Hold and the clocks of both levels
----------------------------------

With extracted wires, timed at FF alone (``l2_rsp_ready[0]`` into
``u_slice0``, layout of the first strip trial with the new slice): the band's
mean clock arrival, which the L2 ports count from, is 294.5 ps, the slice's
clock pin 196.9 ps, and the slice's hold requirement at that pin 92.0 ps,
so the slice's L2 registers capture about 6 ps ahead of the band's mean at
FF. The tree that balances at SS with the slices' slow views is therefore
balanced at FF within a few ps, and the L2 hold at FF rests on a port
buffer and at most a few hold buffers, not on one corner.

The hold repair before routing, on estimated wires, put more delay than
that on some inputs: three hold buffers on ``l2_rsp_ready[0]`` (+33 ps of
hold at FF once extracted, and -18.3 ps of setup at SS), and 13 on a
pass-through input (+107 ps of hold). The routed timing ECO now takes such
buffers out again while the fast-corner hold keeps 10 ps
(``flow/common/eco_hold.tcl``). The slice also keeps 25 ps of its L2
budget for the top's port buffer (``constraints/frg_slice.sdc``).

Figures on the final layout are in the top's sign-off record.
