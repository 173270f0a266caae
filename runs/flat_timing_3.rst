Flat timing of the layouts with the F7 wait
===========================================

``make report-flat-timing FLAT_SIGNOFF=build/signoff_f7c`` read the netlists
and SPEF that the sign-off command exported and extracted in the timing
group runs of ``f7_timing_1`` (``f7c_slice_timing`` and ``f7c_top_timing``,
written at 10:23 and 10:34 on the layouts of commit ``82df347``; the build
folder ``build/signoff_f7c`` links the two runs under the level names). All
eight slice copies carry their own parasitics; one corner a session in the
place-and-route tool, 64 s and 4.3 GB a corner. Port budgets count from the
top's register nearest the mean clock arrival of its 17,558 registers
(``u_link_rx.u_link3.gen_entry[4].stored[3]``, 580.3 ps at SS).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - SS
     - +49.5
     - +16.7
     - 0
   * - FF
     - +217.1
     - +8.6
     - 0

Tightest classes:

* SS setup: inside a slice (+49.5 ps, ``u_slice1`` lane ``tag_copy`` to a
  lane header), ``port to slice`` (+59.6 ps, ``l2_rsp_ready[2]`` into a
  queue slot's clock gate enable) and ``port to band`` (+62.4 ps).
* SS hold: ``port to slice`` (+16.7 ps, ``l2_rsp_ready[0]`` to
  ``u_slice0/u_completion.port_held``).
* FF hold: ``band to band`` (+8.6 ps, a pass-through scan hop), inside a
  slice (+9.8 ps) and ``port to slice`` (+10.8 ps).

The slices alone (``f7_timing_1``) read +24.4 ps setup at SS and +9.8 ps
hold at FF; flat, the slice's own paths read +49.5 and +9.8. The setup
difference is the port budgets: alone, a slice's port paths carry the
budget of the specification's port model, while flat they see the top's
real buffers and wires.

The scan inputs of the copies (64 pins) reach only SI pins of scan flops
whose SE the case analysis holds at 0 in ``func``; the run's bad-input case
(scan enable left free) is in ``flat_timing_2.rst`` and
``make report-flat-timing-test``.

The runs' reports: ``build/reports/flat/SS.txt`` and ``FF.txt``.
Not covered: the typical corner, and the shift mode, which the sign-off
runs time at each level by the views.
