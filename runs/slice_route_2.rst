Slice layouts on the contested pair ranking
===========================================

``make synth-slice slice-finish slice-views`` at eight threads, each from
synthesis. The ECO lines are those of ``5_2_route_eco.log``, in the ECO's
own extraction.

.. list-table::
   :header-rows: 1

   * - RTL
     - ECO before
     - ECO after
   * - ``4cd9087`` (the same-cycle successor's wait)
     - setup +0.7 ps, hold +7.3 ps
     - setup +10.2 ps, hold +9.6 ps
   * - ``52e8eb5`` (contested ranking from the other lanes' eligibility)
     - setup -35.9 ps (339 ends), hold +0.8 ps
     - setup -15.7 ps (96 ends), hold +1.4 ps
   * - ``919fd8e`` (contested ranking from flops)
     - setup -11.8 ps (19 ends), hold +3.1 ps
     - setup +8.4 ps, hold +7.9 ps

On the layout of ``52e8eb5`` our own timing of the final database at SS
(``6_final.spef``, a scratch script outside the tree) put the worst ends
at the lanes' ``tag_copy`` registers, from three sides:

* ``rx_flit[8]`` to ``g_lane[0].u_lane.tag_copy[0]``: -30.3 ps. The
  register's clock arrived at 299 ps against the 359 ps of the port
  budget's reference register, and the ECO could not give it a later clock
  buffer, since
* ``tag_copy`` to ``candidate_tag`` (the tracker's successor read, the
  releasable select and the grant-chain pick): -3.9 ps, and
* ``g_lane[0].u_lane.occupied[0]`` through the lane head's valid bit, the
  pair choice and the grant into the pop that selects ``tag_copy``'s next
  value: -3.5 ps.

The ranking of ``52e8eb5`` waited for the other lanes' eligibility, which
waits for their heads' valid bits, so it lay on the third path. ``919fd8e``
forms it from flops beside the eligibility, with the same envelope-search
figures (``runs/envelope_6.rst``), and its layout meets timing after the
ECO. That layout is the one signed off in ``slice_signoff_15``:
synthesis 88,087 cells, placed utilization 60.5% of the core
(``make check-floorplan-slice``), 59.0% of the core less macros
(``make report-utilization``).
