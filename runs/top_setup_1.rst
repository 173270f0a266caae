Top setup at SS: pass-through stages and the receive broadcast
==============================================================

``top_signoff_1`` missed setup at SS by 5.8 ps on nine pass-through inputs
(``xq_in_data`` into ``u_xq_pipe.u_stage1``), with the two stages at a
third and two thirds of the width.

Pass-through stages
-------------------

The input and output segments have the period less the 470 ps outside
budget, about 440 ps after uncertainty, and the middle one a whole period,
so the middle segment should take about half the wire. The guides now put
the stages at a quarter and three quarters of the core width.

At placement of the first strip trial the three segments had +216, +292 and
+100 ps at SS. After routing the input segment still missed by up to 5.5 ps.
Reading the path showed why: 13 hold buffers (240 ps at SS) sat on
``xq_in_data[506]``, whose hold at FF, extracted, has 107 ps to spare. They
were put there by hold repair before routing, on estimated wires. The
routed ECO now takes such buffers out while hold at FF keeps 10 ps; on a
copy of that layout the pass-through inputs went from -5.5 to -0.4 ps.

Receive broadcast
-----------------

The next path is the receive broadcast from the link input buffers at the
band's centre to the lane registers of the outer slices. On the first strip
trial (the slice of the first pass) ``u_slice7/rx_flit[393]`` had -15 ps
after the ECO. On the layout with the slice of this pass it reads -163 ps
(``u_link_rx.u_link0.read_pointer[1]`` to ``u_slice7/rx_flit[5]``), on
about 1,500 endpoints of the outer slices:

.. list-table::
   :header-rows: 1

   * - At SS
     - Slice of the first pass
     - Slice with the pair choice
   * - Launch clock at ``u_link_rx``
     - 531 ps
     - 657 ps
   * - Clock at ``u_slice7/clk``
     - 201 ps
     - 260 ps
   * - Slice setup arc at ``rx_flit``
     - -79 ps
     - -87 ps
   * - Data path, launch to pin
     - 599 ps
     - 776 ps

The slice's own clock insertion grew by about 70 ps (14,230 registers over
a 30,831 um2 outline against 12,041 over 26,420), the top's tree delays the
band to match, and the die is 62 um wider, so the wire to ``u_slice7`` is
longer. The setup arc itself hardly moved. Recovering 165 ps needs a
register stage on the broadcast near each half of the band (one more cycle
of completion latency, which the bound has room for only if the lane credit
loop is lengthened with it, as the first pass found) or a shallower clock
tree in the slice. Neither was made in this pass; the miss is listed in
``signoff/pending``.
